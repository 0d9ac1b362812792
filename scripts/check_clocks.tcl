source [file join [file dirname [info script]] .. flow common.tcl]

# insertion delay of both trees at every corner
# axi_clk and clk arrive edge-aligned at the ports and their crossing paths
# are timed as synchronous, so the two trees must end within 30 ps of each
# other in the block. Skew at the port registers is judged by sign-off.
set database $build/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set limit_ps 30.0

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # With both corners loaded, one extraction annotates only one of them,
    # so the parasitics go through a SPEF that each corner reads.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $root/build/checks
    set spef $root/build/checks/check_clocks.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    puts "parasitics: extracted from the routed wires"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
}

proc latency_figures {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "$clock reaches no register through a built tree"
    }
    set figures {}
    foreach corner [dict keys $means] {
        set values {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend values [dict get $corners $corner]
            }
        }
        dict set figures $corner [list \
            [sta::time_sta_ui [dict get $means $corner]] \
            [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$values]] \
            [llength $values]]
    }
    return $figures
}

set failures 0
set core [latency_figures clk]
set control [latency_figures axi_clk]
puts [format "%-6s %-8s %9s %9s %9s %7s" corner clock mean_ps min_ps max_ps sinks]
foreach corner {slow fast} {
    foreach {clock figures} [list clk $core axi_clk $control] {
        if {![dict exists $figures $corner]} {
            puts "FAIL no $clock latency at $corner"
            incr failures
            continue
        }
        lassign [dict get $figures $corner] mean low high sinks
        puts [format "%-6s %-8s %9.1f %9.1f %9.1f %7d" $corner $clock $mean $low $high $sinks]
    }
    if {[dict exists $core $corner] && [dict exists $control $corner]} {
        set gap [expr {[lindex [dict get $control $corner] 0] - [lindex [dict get $core $corner] 0]}]
        set verdict [expr {abs($gap) <= $limit_ps ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s %s: axi_clk minus clk mean insertion %.1f ps (limit %.0f)" $verdict $corner $gap $limit_ps]
    }
}
if {$failures} {
    error "$failures clock insertion checks failed"
}
puts "PASS clock insertion"
