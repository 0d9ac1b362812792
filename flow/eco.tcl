source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1
read_stage 5_2_detail_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# timing on the routed wires
# The routing stage wrote their parasitics; extraction here would drop the
# router's patches from the database that this stage writes.
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_2_detail_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# each net's pins and their places, to find the nets that repair touches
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

# repair inside an incremental route
# Fill comes out so that new and moved cells can be legalised, and goes back
# after routing. Setup is repaired first and hold after it, both at their
# corners, on the extracted wires where nets are unchanged.
remove_fillers
set before [net_shapes]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# clock nets that reach too far
# Leaf nets of the FTQ entry clocks and one axi_clk net span 60 to 115 um
# from a driver at one end, so their far registers saw clock edges of up to
# 100 ps at typical (limit 60). Each such net gets a second driver of the
# same cell on the same input, placed among the half of its sinks that lies
# farther from the first along the net's longer side. The sinks keep the
# same number of buffers to the root.
set split_slew 50.0
set split_count 0
set split_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin slew_max] <= $split_slew} {
        continue
    }
    dict set split_nets [get_full_name $net] $net
}
foreach {name net} $split_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver {}
    set sinks {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {[llength $sinks] < 2 || $input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock net $name: no buffer to copy"
    }
    set input_net [$input getNet]

    set xs {}
    set ys {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set order {}
    foreach iterm $sinks x $xs y $ys {
        lappend order [list $iterm $x $y]
    }
    set order [lsort -integer -index $axis $order]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    set driver_coordinate [lindex [$driver_inst getLocation] [expr {$axis - 1}]]
    set middle [lindex [lindex $order $half] $axis]
    set far [expr {$driver_coordinate < $middle ? $high : $low}]

    set master [$driver_inst getMaster]
    set clone [odb::dbInst_create $block $master clock_split_$split_count]
    set clone_net [odb::dbNet_create $block clock_split_net_$split_count]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign $entry iterm x y
        $iterm disconnect
        $iterm connect $clone_net
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts "clock net $name: [llength $far] of [llength $sinks] sinks moved to clock_split_$split_count at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    incr split_count
}
puts "$split_count clock nets split"

repair_design
repair_timing -setup -setup_margin 0 -max_passes 5
repair_hold 3 2

# only new and resized cells move
# A register that legalisation had moved beside a new buffer lost every
# access point to its scan enable pin (DRT-1231) in the first try of this
# stage, so every cell that is unchanged stays where it was routed.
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

# cells the router finds no access to when it runs again
# Run again on R3's wires, the router stopped with DRT-1231 on the scan
# enable pin of one register whose nets this stage had not touched. The
# wires of every net on such a cell are taken out and routed again.
set blocked_cells {u_ftq.g_entry\\[14\\].info_q\\[50\\]$_SDFF_PN0_}
foreach name $blocked_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "wires of [$net getName] taken out for routing again"
        }
    }
}

set_thread_count 14
detailed_route -droute_end_iter 30 -output_drc $build/5_3_eco_drc.rpt -verbose 1
global_connect

write_stage 5_3_eco
write_def $build/5_3_eco.def

# figures after the round, once the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
