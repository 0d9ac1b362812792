set root [file normalize [file join [file dirname [info script]] ..]]
set platform $root/build/platform/asap7
set views $root/build/views
source $root/flow/view_libs.tcl

# corner, model and output folder
# MODEL_LIB and MODEL_OUT point the check at a bad input of tests/cases.
set corner $::env(MODEL_CORNER)
set model_lib $views/ifu_$corner.lib
if {[info exists ::env(MODEL_LIB)]} {
    set model_lib [file normalize $::env(MODEL_LIB)]
}

# the early library
# The model's clock-to-output arcs of the earliest paths are in a library of
# their own beside it (flow/views.tcl), read with read_liberty -min. The
# delivered views must have it. A model given by MODEL_LIB without one beside
# it, as release 1.0's, is read alone for both sides.
set early_lib [file rootname $model_lib]_early.lib
if {[info exists ::env(MODEL_ROLE)] && $::env(MODEL_ROLE) eq "wrapper"} {
    set early_lib $::env(MODEL_EARLY_LIB)
} elseif {![file exists $early_lib]} {
    if {![info exists ::env(MODEL_LIB)]} {
        error "[file tail $early_lib] is missing beside [file tail $model_lib]"
    }
    set early_lib ""
}
set out $root/build/checks/timing_model
set out_shown build/checks/timing_model
if {[info exists ::env(MODEL_OUT)]} {
    set out [file normalize $::env(MODEL_OUT)]
    set out_shown $::env(MODEL_OUT)
}
file mkdir $out

# tolerances
# Setup may differ by 10% of the port's path plus 5 ps. The 5 ps cover the
# model's driver into a lumped pin load against the block's driver into the
# routed wire, and a port within them needs no path traced. A model of
# another corner or database is off by a fifth or more of each path.
# A model that reads more hold slack than the block may be 3 ps out and no
# more, because its early side carries the block's own derated paths
# (flow/views.tcl) and that much slack at a neighbour is all it may lose.
# Less hold slack than the block costs margin but hides no miss, so that side
# keeps the setup tolerance.
set tolerance_fraction 0.10
set tolerance_ps 5.0
set hold_tolerance_ps 3.0

# A port that reaches no pin has no required time, and the timer then reports
# its arrival against zero as slack, so such a port counts as unconstrained.
proc port_slacks {path {unloaded {}}} {
    set channel [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set values {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack]} {
                if {abs($slack) > 1e20 || $name in $unloaded} {
                    set slack INF
                }
            } elseif {![regexp -nocase {^-?inf} $slack]} {
                error "$name: slack_$side '$slack' is no number"
            } else {
                set slack INF
            }
            lappend values $slack
        }
        puts $channel [join [list $name [get_property $port direction] {*}$values] "\t"]
    }
    close $channel
}

proc read_table {path} {
    set table {}
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] name direction setup hold
        dict set table $name [list $direction $setup $hold]
    }
    close $channel
    return $table
}

# the model in its wrapper
# This file runs again as a second session for the wrapper, because one
# session holds one design.
if {[info exists ::env(MODEL_ROLE)] && $::env(MODEL_ROLE) eq "wrapper"} {
    suppress_message ORD 2056
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/ifu.lef
    set process [dict get {slow SS typical TT fast FF} $corner]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${process}_nldm_220122.lib.gz
    if {$early_lib eq ""} {
        read_liberty $model_lib
    } else {
        read_liberty -max $model_lib
        read_liberty -min $early_lib
    }

    # ports as the model declares them
    set channel [open $model_lib r]
    set text [read $channel]
    close $channel
    set buses {}
    foreach {- name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
        dict set buses $name "\[$from:$to\]"
    }
    set names {}
    set declarations {}
    set connections {}
    foreach {- kind name direction} [regexp -all -inline {\n    (bus|pin)\("([^"]+)"\) \{[^\}]*?direction : (\w+);} $text] {
        if {$kind eq "pin" && [string match {*\[*} $name]} {
            continue
        }
        set range ""
        if {$kind eq "bus"} {
            set range [dict get $buses $name]
        }
        lappend names $name
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $names]} {
        error "[file tail $model_lib] declares no pin"
    }
    set channel [open $out/${corner}_wrapper.v w]
    puts $channel "module ifu_wrap ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  ifu u_ifu ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $out/${corner}_wrapper.v
    link_design ifu_wrap

    # read_sdc only warns of an object that the wrapper lacks, so any warning fails
    utl::redirectStringBegin
    set status [catch {read_sdc $out/${corner}_wrapper.sdc} message]
    set said [utl::redirectStringEnd]
    puts $said
    if {$status || [regexp {WARNING|ERROR} $said]} {
        error "the wrapper's SDC does not read cleanly: $message"
    }
    port_slacks $out/${corner}_model.tsv
    exit 0
}

# the block's own timing
read_view_libraries $platform $corner
set database build/flow/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
    set database $::env(FINAL_DB)
}
read_db [file join $root $database]

# the timer takes the extracted wires only through SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${corner}_block.spef
read_spef $out/${corner}_block.spef
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $root/flow/constraints/ifu_func.sdc

# clocks, and the register each clock's budgets count from
# at_mean_arrival gives the register that the SDC took. Its clock arrival,
# late for -max and early for -min, moves each budget from that register to
# the clock port of the wrapper.
set periods {}
set arrivals {}
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set periods $name [get_property $clock period]
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
    set words [at_mean_arrival $name]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
        error "$name has no reference register: $words"
    }
    set pin [lindex $words [expr {$index + 1}]]
    foreach side {min max} {
        dict set arrivals $name $side [get_property $pin arrival_${side}_rise]
    }
    puts [format "%s: period %.1f ps, budgets from %s, clock arrival %.1f ps early and %.1f ps late" $name \
        [dict get $periods $name] [get_full_name $pin] [dict get $arrivals $name min] [dict get $arrivals $name max]]
}

# inputs that load no pin
set unloaded {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unloaded [$bterm getName]
    }
}
port_slacks $out/${corner}_block.tsv $unloaded

# the wrapper's SDC
# This is the delivered SDC with each budget moved to the clock port. Lines
# on objects inside the block are left out and listed.
set channel [open $views/ifu_func.sdc r]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text " " text
set wrapper_sdc {}
set left_out {}
set port_clocks {}
set constants {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\w+)} $line -> command]} {
        continue
    }
    if {$command eq "current_design"} {
        continue
    }
    if {$command eq "set_case_analysis"} {
        regexp {\[get_ports \{(\S+)\}\]} $line -> port
        lappend constants $port
    }
    if {$command in {set_input_delay set_output_delay} && [string match "*-reference_pin*" $line]} {
        if {![regexp {^(\w+) (\S+) (.*?)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> command value before after]
            || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock]
            || ![regexp {\[get_ports \{(\S+)\}\]} $after -> port]} {
            error "cannot read the budget: $line"
        }
        dict set port_clocks $port $clock
        set sides {}
        foreach side {min max} {
            if {[string match "*-$side *" $before]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {min max}
            set before "$before-SIDE "
        }
        foreach side $sides {
            set shift [dict get $arrivals $clock $side]
            set moved [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
            lappend wrapper_sdc [format "%s %.4f %s%s" $command $moved [string map [list -SIDE -$side] $before] $after]
        }
        continue
    }
    if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
        lappend left_out $line
        continue
    }
    lappend wrapper_sdc $line
}
set channel [open $out/${corner}_wrapper.sdc w]
puts $channel [join $wrapper_sdc "\n"]
close $channel
puts "wrapper SDC: [llength $wrapper_sdc] commands, left out for objects inside the block:"
foreach line $left_out {
    puts "  $line"
}

# the model's timing
set ::env(MODEL_ROLE) wrapper
set ::env(MODEL_LIB) $model_lib
set ::env(MODEL_OUT) $out
set ::env(MODEL_EARLY_LIB) $early_lib
file delete $out/${corner}_model.tsv
if {[catch {exec openroad -no_init -exit -threads 4 [info script] >& $out/${corner}_wrapper.log} message]} {
    puts "FAIL the model in its wrapper ($out_shown/${corner}_wrapper.log): $message"
    exit 1
}

# the port's path in the block
# This is the logic on the port's worst setup path plus the late clock
# arrival at the reference register of the port's clock.
proc port_path {name direction} {
    set port [get_ports $name]
    set clock_arrival [tcl::mathfunc::max {*}[lmap {clock sides} $::arrivals {dict get $sides max}]]
    if {[dict exists $::port_clocks $name]} {
        set clock_arrival [dict get $::arrivals [dict get $::port_clocks $name] max]
    }
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max]
    } else {
        set ends [find_timing_paths -to $port -path_delay max]
    }
    set logic 0.0
    if {[llength $ends]} {
        set points [get_property [lindex $ends 0] points]
        set logic [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    return [expr {$logic + $clock_arrival}]
}

# port by port
# Clock, supply and constant ports have no timing of their own to compare.
set block_table [read_table $out/${corner}_block.tsv]
set model_table [read_table $out/${corner}_model.tsv]
set report [open $out/$corner.rpt w]
puts $report "# $corner: model [file tail $model_lib] against $database, slacks in ps"
puts $report "port\tdirection\tsetup_block\tsetup_model\thold_block\thold_model\tlimit\tverdict"
set outside {}
set compared 0
dict for {name entry} $block_table {
    lassign $entry direction block_setup block_hold
    if {$name in $clock_ports || $name in $constants || $direction in {power ground}} {
        set kind [expr {$name in $clock_ports ? "clock" : ($name in $constants ? "constant" : "supply")}]
        puts $report [join [list $name $direction $block_setup - $block_hold - - $kind] "\t"]
        continue
    }
    if {![dict exists $model_table $name]} {
        lappend outside "$name: no such pin in the model"
        puts $report [join [list $name $direction $block_setup - $block_hold - - missing] "\t"]
        continue
    }
    lassign [dict get $model_table $name] model_direction model_setup model_hold
    set verdict ok
    if {$model_direction ne $direction} {
        set verdict "direction $model_direction"
        lappend outside "$name: $direction in the block, $model_direction in the model"
    }
    set limit $tolerance_ps
    set traced 0
    foreach {check block_slack model_slack} [list setup $block_setup $model_setup hold $block_hold $model_hold] {
        if {$block_slack eq "INF" && $model_slack eq "INF"} {
            continue
        }
        if {$block_slack eq "INF" || $model_slack eq "INF"} {
            set verdict outside
            lappend outside "$name $check: $block_slack in the block, $model_slack in the model"
            continue
        }
        incr compared
        set difference [expr {$model_slack - $block_slack}]
        set check_limit $hold_tolerance_ps
        if {$check eq "setup" || $difference < 0} {
            if {abs($difference) <= $tolerance_ps} {
                continue
            }
            if {!$traced} {
                set limit [expr {$tolerance_fraction * [port_path $name $direction] + $tolerance_ps}]
                set traced 1
            }
            set check_limit $limit
        }
        if {abs($difference) > $check_limit} {
            set verdict outside
            lappend outside [format "%s %s: %.1f ps in the block, %.1f ps in the model (%+.1f, limit %.1f)" \
                $name $check $block_slack $model_slack $difference $check_limit]
        }
    }
    puts $report [join [list $name $direction $block_setup $model_setup $block_hold $model_hold [format %.1f $limit] $verdict] "\t"]
}
dict for {name entry} $model_table {
    if {![dict exists $block_table $name]} {
        lappend outside "$name: a pin of the model that the block lacks"
    }
}
close $report

puts "$corner: $compared port checks compared, [llength $outside] outside the tolerance ($out_shown/$corner.rpt)"
foreach line $outside {
    puts "  $line"
}
if {!$compared || [llength $outside]} {
    puts "FAIL timing model [file tail $model_lib] at $corner"
    exit 1
}
puts "PASS timing model [file tail $model_lib] at $corner"
