source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1

# Release 1.3 is a change list on release 1.2's routed database. The round
# reads the extracted wires that release 1.2's round wrote for every net it
# does not change, places the new cells in free sites with every start cell
# locked, and routes only the changed nets. It writes to build/csr_eco and
# leaves build/eco as release 1.2 built it.
set start $root/build/eco
set eco $root/build/csr_eco
set changes $root/eco/csr/ifu_csr_changes.tcl
file mkdir $eco

# the route of the round, and its later tries
# As in the release rounds, DRT-1231 on a pin whose nets the round did not
# touch takes the wires of every net on that cell out, and the route runs
# again from the written database in a session of its own.
proc route_round {try} {
    global eco route_log
    set block [ord::get_db_block]
    set_thread_count 14
    if {[catch {
        tee -variable route_log [list detailed_route -droute_end_iter 30 \
            -output_drc $eco/route_drc.rpt -verbose 1]
    } message]} {
        set blocked [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have} $route_log]
        if {$blocked eq "" || $try == 3} {
            error "detailed route failed on try $try: $message"
        }
        foreach {line name} $blocked {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "router names $name, which is not a cell"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    puts "wires of [$net getName] on $name taken out for routing again"
                }
            }
        }
        write_db $eco/route_try[expr {$try + 1}].odb
        puts "the route goes on from route_try[expr {$try + 1}].odb in a session of its own"
        exit
    }
    global_connect
    check_placement -verbose

    # database, DEF and netlist of release 1.3
    write_db $eco/6_final.odb
    write_def $eco/6_final.def
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco/6_final.v

    # the round's own figures on its extracted wires
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $eco/6_final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $eco/6_final.spef
    }
    report_design_area
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
}

if {[info exists ::env(ECO_ROUTE_TRY)]} {
    set try $::env(ECO_ROUTE_TRY)
    read_db $eco/route_try$try.odb
    read_sdc $sdc_func
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_propagated_clock [all_clocks]
    route_round $try
    file delete $eco/route_try$try.odb
    exit
}

read_db $start/6_final.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $start/6_final.spef
}
puts "release 1.2 on its extracted wires"
report_worst_slack -max
report_worst_slack -min

# each net's pins and their places, to find the nets that the round touches
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[[$inst getMaster] getName]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# start cells
# Fill and decaps are spacers that come out here and go back into every gap
# after placement, so only the gaps where new cells go change.
remove_fillers
set before [net_shapes]
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# change list
# A new cell goes near its point (in um) and is legalised below into free
# sites, where every start cell is locked.
proc eco_add_cell {name master x y} {
    set block [ord::get_db_block]
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "change list: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "change list: cell $name exists"
    }
    set inst [odb::dbInst_create $block $library_master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc eco_add_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "change list: net $name exists"
    }
    odb::dbNet_create $block $name
}

proc eco_connect {cell pin net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "change list: no net $net_name"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "change list: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change list: $cell has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    if {[dict exists $::masters $cell]} {
        lappend ::reconnected $net_name
    }
}

set reconnected {}
source $changes
puts "change list: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added"

# extracted wires for unchanged nets and estimates for the rest
# These procedures are those of release 1.2's round in flow/frozen_eco.tcl,
# which stays as release 1.2 built it, here on the start's SPEF. OpenSTA
# replaces a corner's parasitics on each read_spef, estimates included, so
# the sections of the changed nets in the estimator's own SPEF go into the
# copy of the extracted one, in its units. Nets in the extracted SPEF are
# mostly index references into its name map, and both files escape dots and
# brackets, so names are compared without backslashes.
proc spef_units {file} {
    set scale {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 OHM 1.0 KOHM 1e3}
    set units {}
    set input [open $file r]
    while {[gets $input line] >= 0 && ![string match {[*]PORTS*} $line] && ![string match {[*]NAME_MAP*} $line]} {
        if {[regexp {^\*([CR])_UNIT (\S+) (\S+)} $line -> kind value unit]} {
            dict set units $kind [expr {$value * [dict get $scale $unit]}]
        }
    }
    close $input
    return $units
}

proc write_round_spef {extracted estimated target left_out} {
    set names {}
    foreach name $left_out {
        dict set names [string map {\\ {}} $name] 1
    }

    # sections of the changed nets from the estimates
    set from [spef_units $estimated]
    set to [spef_units $extracted]
    set cap_scale [expr {[dict get $from C] / [dict get $to C]}]
    set res_scale [expr {[dict get $from R] / [dict get $to R]}]
    set sections {}
    set estimates 0
    set part ""
    set input [open $estimated r]
    while {[gets $input line] >= 0} {
        if {[string match {[*]D_NET *} $line]} {
            lassign [split $line " "] keyword net total
            if {[dict exists $names [string map {\\ {}} $net]]} {
                lappend sections "$keyword $net [format %.6g [expr {$total * $cap_scale}]]"
                set part CONN
                incr estimates
            }
            continue
        }
        if {$part eq ""} {
            continue
        }
        if {$line in {*CONN *CAP *RES}} {
            set part [string range $line 1 end]
        } elseif {$line eq "*END"} {
            set part ""
        } elseif {$part ne "CONN" && $line ne ""} {
            set fields [split $line " "]
            set value [lindex $fields end]
            set value [expr {$value * ($part eq "CAP" ? $cap_scale : $res_scale)}]
            set line [join [lreplace $fields end end [format %.6g $value]] " "]
        }
        lappend sections $line
    }
    close $input

    # the extracted wires without the changed nets
    set indices {}
    set in_map 0
    set skipping 0
    set left 0
    set input [open $extracted r]
    set output [open $target w]
    while {[gets $input line] >= 0} {
        if {$skipping} {
            if {[string match {[*]END*} $line]} {
                set skipping 0
            }
            continue
        }
        if {[string match {[*]D_NET *} $line]} {
            set net [lindex [split $line " "] 1]
            if {[string match {[*][0-9]*} $net]} {
                set skipping [dict exists $indices $net]
            } else {
                set skipping [dict exists $names [string map {\\ {}} $net]]
            }
            if {$skipping} {
                incr left
                continue
            }
        } elseif {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            if {[dict exists $names [string map {\\ {}} $name]]} {
                dict set indices $index 1
            }
        } elseif {$in_map && $line ne ""} {
            set in_map 0
        }
        puts $output $line
    }
    close $input
    puts $output ""
    puts $output [join $sections \n]
    close $output
    return [list $left $estimates]
}


proc round_parasitics {label} {
    global before block start eco
    set edited [net_shapes]
    set left_out {}
    dict for {name pins} $edited {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend left_out $name
        }
    }
    estimate_parasitics -placement -spef_file $eco/estimate.spef
    foreach corner {slow fast} {
        set estimate $eco/estimate_$corner.spef
        set round_spef $eco/round_$corner.spef
        lassign [write_round_spef $start/6_final.spef $estimate $round_spef $left_out] left estimated
        puts "$label, $corner: [llength $left_out] nets changed, $left left out of the extracted wires, $estimated estimated"
        read_spef -corner $corner $round_spef
        file delete $estimate $round_spef
    }
    report_worst_slack -max
    report_worst_slack -min
}
round_parasitics "after the change list"

# setup
# Every start cell keeps its place and its size, so setup, if the change list
# breaks it, is repaired by threshold-voltage and pin swaps alone, which keep
# a cell's footprint.
if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 5 -max_passes 5 -sequence "swap" -match_cell_footprint \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    round_parasitics "after setup repair"
}

# hold on the extracted wires
# The start met hold at sign-off, so only the start pins that the change list
# reconnects are repaired, found by the nets that they were given. Each one
# under the margin gets a delay cell in front of its pin, and the round reads
# its wires again. A pin with less than 100 ps of setup slack is left for the
# report.
set hold_margin 8.0
set hold_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells $hold_cell]
set hold_count 0
set hold_pins [get_pins -of_objects [get_nets $reconnected] -filter "direction == input"]
for {set pass 1} {$pass <= 3} {incr pass} {
    set short {}
    foreach end [find_timing_paths -path_delay min -to $hold_pins -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
        lappend short [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    if {![llength $short]} {
        break
    }
    foreach item $short {
        lassign $item name slack
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < 100.0} {
            puts [format "hold: %s at %.2f ps left, with %.1f ps of setup slack" $name $slack $setup]
            continue
        }
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_ -net_name eco_hold_net_
        incr hold_count
        puts [format "hold: %s at %.2f ps gets a delay cell" $name $slack]
    }
    round_parasitics "after hold pass $pass"
}
set_dont_use [get_lib_cells $hold_cell]
puts "$hold_count delay cells for hold"
foreach pin $hold_pins {
    puts [format "reconnected %s: setup %.2f ps, hold %.2f ps" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

# legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# every start cell where it was
# A round that moved, removed or resized a start cell other than by a
# threshold-voltage swap stops here, before routing.
set moved {}
set removed {}
set swapped 0
dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    if {[$inst getLocation] ne $location} {
        lappend moved $name
    }
    set was [dict get $masters $name]
    set now [[$inst getMaster] getName]
    if {$now ne $was} {
        regsub {_ASAP7_75t_[A-Z]+$} $was {} was_cell
        regsub {_ASAP7_75t_[A-Z]+$} $now {} now_cell
        if {$was_cell ne $now_cell} {
            lappend moved "$name ($was to $now)"
        } else {
            incr swapped
        }
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $locations] + [llength $removed]}]
puts "start cells: [dict size $locations] kept in place, $swapped swapped to another threshold voltage; $added cells added"
if {[llength $moved] || [llength $removed]} {
    error "start cells moved or resized: $moved; removed: $removed"
}

# nets whose pins changed lose their wires and are routed again
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "$rerouted nets to route again"
global_route -end_incremental

# fill back into every gap
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
route_round 1
