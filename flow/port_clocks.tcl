source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1

# port registers brought back to the mean clock arrival
# The port budgets count from the mean arrival of clk at all its registers,
# and a port register may differ from that mean by 5% of the period. In CL3
# the tree builder's balancing buffers (delaybuf_*) above the clock gates of
# the line generator, the even bank's frame registers and the FTQ commit
# registers put 294 port registers 64 to 85 ps after the mean at SS, and the
# gated fill registers of the miss unit came 64 to 79 ps before it. The late
# ones also drew 230 ps hold buffers onto the west inputs, which broke setup
# and the data slew limit. This stage takes balancing buffers out above late
# branches, puts buffers in above early ones, removes the hold buffers ahead
# of the registers that move earlier, and repairs timing again.
set input 5_4_eco
set output 5_5_port_clocks
read_stage $input
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

# each net's pins and their places, to find the nets that change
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

# data ports of clk
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk rst_n axi_rst_n test_mode} || [string match s_axi_* $name] || [string match scan_* $name]} {
        continue
    }
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match s_axi_* $name] || [string match scan_* $name]} {
        continue
    }
    lappend data_outputs $port
}

# clock arrival of every clk register at the slow corner
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
        continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        dict set arrivals [get_full_name $pin] $arrival
    }
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "%d clk registers, mean arrival %.1f ps at the slow corner" [dict size $arrivals] $clock_mean]

set port_registers {}
foreach cell [concat \
    [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -flat -startpoints_only -only_cells]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [dict exists $arrivals [get_full_name $pin]]} {
        dict set port_registers [get_full_name $pin] 1
    }
}
puts "[dict size $port_registers] port registers on clk"

# The flow's own SS delays read about 9% above sign-off's, so the window is
# 55 ps here against sign-off's 58.8, and moved branches aim for 35.
set window 55.0
set aim 35.0
set buffer_delay 25.0

proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# registers below a clock net, through buffers and clock gates
# A macro below makes the branch unmovable, since its timing is only typical.
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$inst isBlock]} {
            return -code error macro
        }
        if {[string match ICG* $master]} {
            lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {$pin eq "CLK"} {
            lappend registers [sta_name $inst]/CLK
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $registers
}

proc clock_path {register} {
    set path {}
    set net [[[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $register]]] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        lappend path [list $driver $net]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

proc span {registers} {
    set values [lmap register $registers {dict get $::arrivals $register}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# a net whose pins change goes under a new name
# The extracted parasitics are read again after the edits, and a net that
# kept its name would get the wires of its old pins.
set renewed 0
proc renew {net} {
    set type [$net getSigType]
    set fresh [odb::dbNet_create [ord::get_db_block] port_clocks_net_$::renewed]
    incr ::renewed
    $fresh setSigType $type
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    return $fresh
}

# a buffer out, its loads onto its input net
# remove_buffers inside the incremental route stops with GRT-0703 on a net
# that an earlier removal merged, so the database is edited directly.
proc take_out {inst} {
    set input [renew [[$inst findITerm A] getNet]]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# late branches
# The lowest balancing buffer whose branch holds no macro and stays inside
# the window once its delay is gone comes out, and the branch is judged again.
set moved_earlier {}
set removed {}
for {set round 0} {$round < 20} {incr round} {
    set latest ""
    dict for {register _} $port_registers {
        set arrival [dict get $arrivals $register]
        if {$arrival > $clock_mean + $window && ($latest eq "" || $arrival > [dict get $arrivals $latest])} {
            set latest $register
        }
    }
    if {$latest eq ""} {
        break
    }
    set chosen ""
    foreach step [clock_path $latest] {
        lassign $step driver net
        if {![string match delaybuf_* [$driver getName]]} {
            continue
        }
        if {[catch {registers_below [[$driver findITerm Y] getNet]} below]} {
            continue
        }
        set name [sta_name $driver]
        set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        lassign [span $below] earliest latest_below
        if {$earliest - $delay >= $clock_mean - $window} {
            set chosen [list $driver $below $delay]
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "%s is %.1f ps late with no balancing buffer to take out" $latest [expr {[dict get $arrivals $latest] - $clock_mean}]]
        dict unset port_registers $latest
        continue
    }
    lassign $chosen driver below delay
    set name [sta_name $driver]
    puts [format "%s out (%.1f ps): %d registers from %.1f to %.1f ps after the mean" $name $delay [llength $below] \
        [expr {[lindex [span $below] 0] - $clock_mean}] [expr {[lindex [span $below] 1] - $clock_mean}]]
    foreach register $below {
        dict set arrivals $register [expr {[dict get $arrivals $register] - $delay}]
        dict set moved_earlier $register 1
    }
    lappend removed $name
    take_out $driver
}

# early branches
# Buffers go in at the output of the highest driver whose branch holds no
# macro and no register after the mean, enough to bring its earliest register
# to the aim without taking its latest past it.
set inserted 0
for {set round 0} {$round < 20} {incr round} {
    set earliest ""
    dict for {register _} $port_registers {
        set arrival [dict get $arrivals $register]
        if {$arrival < $clock_mean - $window && ($earliest eq "" || $arrival < [dict get $arrivals $earliest])} {
            set earliest $register
        }
    }
    if {$earliest eq ""} {
        break
    }
    set chosen ""
    foreach step [clock_path $earliest] {
        lassign $step driver net
        if {[catch {registers_below $net} below]} {
            break
        }
        lassign [span $below] low high
        if {$high > $clock_mean} {
            break
        }
        set count [expr {int(ceil(($clock_mean - $aim - $low) / $buffer_delay))}]
        if {$high + $count * $buffer_delay > $clock_mean + $aim} {
            break
        }
        set chosen [list $driver $net $below $count]
    }
    if {$chosen eq ""} {
        puts [format "%s is %.1f ps early with no branch to delay" $earliest [expr {$clock_mean - [dict get $arrivals $earliest]}]]
        dict unset port_registers $earliest
        continue
    }
    lassign $chosen driver net below count
    puts [format "%d buffers after %s: %d registers from %.1f to %.1f ps before the mean" $count [$driver getName] [llength $below] \
        [expr {$clock_mean - [lindex [span $below] 0]}] [expr {$clock_mean - [lindex [span $below] 1]}]]
    lassign [$driver getLocation] x y
    set net [renew $net]
    for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] port_clock_delay_$inserted]
        set buffered [odb::dbNet_create $block port_clock_net_$inserted]
        $buffered setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $buffered
        incr inserted
    }
    foreach register $below {
        dict set arrivals $register [expr {[dict get $arrivals $register] + $count * $buffer_delay}]
    }
}
puts "[llength $removed] balancing buffers taken out, $inserted buffers put in"

# hold buffers ahead of the registers that moved earlier
# They were sized for the late clock, and hold repair puts back what the
# earlier clock still needs.
set hold_buffers {}
foreach register [dict keys $moved_earlier] {
    foreach cell [get_fanin -to [get_pins [file dirname $register]/D] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[string match hold* $name]} {
            dict set hold_buffers $name 1
        }
    }
}
puts "[dict size $hold_buffers] hold buffers ahead of registers that moved earlier taken out"
dict for {name _} $hold_buffers {
    take_out [$block findInst $name]
}

# repair with margins for the changed nets
# Nets that this stage changes have only placement estimates until they are
# routed, and in CL3's second ECO round changed nets read 13 ps of hold
# better than sign-off found them, so both margins are wider than the ECO
# rounds'.
# extracted wires, and placement estimates for the nets that changed
# With the parasitics read alone, a net that repair makes has none, and the
# first run of this stage put HB4xp67 cells on bp_start_0[23] and [29] that
# it read as short and that drive 11 fF of wire, 222 ps at SS in sign-off.
# Estimates come first and the extracted wires replace them on every net
# that they cover, so changed and new nets keep an estimate.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/$input.spef
}
report_worst_slack -max
report_worst_slack -min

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
