source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1

# last repair, on the port-clock stage's extracted wires
# The clock nets that 5_5_port_clocks changed had only placement estimates
# while it repaired, and once routed they put some of the moved registers'
# clocks 30 ps from where the estimates had them. This round repairs setup
# and hold on the extracted wires, with estimates for the nets it changes.
set input 5_5_port_clocks
set output 5_6_close
read_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# port nets under their ports' names
# 5_5_port_clocks moved 49 input ports whose hold buffers it took out onto
# nets of new names, and write_verilog then leaves those ports unconnected,
# so S7 found 104 registers that differ from the RTL. Renaming keeps every
# wire.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
        puts "net [$net getName] renamed [$bterm getName]"
        $net rename [$bterm getName]
    }
}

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

remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# extracted wires over placement estimates, so that new nets keep an estimate
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
repair_timing -setup -setup_margin 5 -max_passes 5
repair_hold 8 2

# only new and resized cells move
set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "$rerouted nets to route again"
global_route -end_incremental

# fill and route
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# pins the router finds no access to, as in flow/eco.tcl
set_thread_count 14
for {set try 1} {1} {incr try} {
    set failed [catch {
        tee -variable route_log [list detailed_route -droute_end_iter 30 \
            -output_drc $build/${output}_drc.rpt -verbose 1]
    } message]
    if {!$failed} {
        break
    }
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
}
global_connect

write_stage $output
write_def $build/$output.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$output.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
