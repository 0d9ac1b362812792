source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
read_stage 3_3_place

set block [ord::get_db_block]

# macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that drive their inputs. Their pins are taken off
# the clock nets here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clocks $inst [[$iterm getNet] getName]
    $iterm disconnect
}

# clock gates
# The RTL's gates are the smallest ICG, and under a gate with 16 to 46
# registers the tree builder hangs them on the gate's output directly, which
# put those registers 60 ps behind the rest at FF. Every gate is sized up
# so that its own load costs no more than a buffer would.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "$gates clock gates sized up"
detailed_placement

# trees for clk and axi_clk
# Clock wires are estimated on M5, where the trunks run, and not at the
# platform's default, which is four times too resistive for them.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets

# macros on the register tree
# A macro's clock pin loads as much as fifty registers, so each macro gets a
# buffer of its own beside the pin. The buffer copies the leaf buffer
# nearest the macro among those that clock registers, and hangs on that
# buffer's input, so the macro is clocked with the registers around it.
# Leaves behind a clock gate are never taken.
proc leaf_drivers {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                # dummy loads drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend found $driver
        }
    }
    return $found
}

foreach {inst root_name} $macro_clocks {
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach driver [leaf_drivers [$block findNet $root_name]] {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer of $root_name for [$inst getName]"
    }
    set name clkbuf_macro_[string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    [$inst findITerm clk] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "macro [$inst getName] beside a copy of [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# timing with the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
detailed_placement

# balancing chain of the ungated tree
# The tree builder delays the whole ungated register tree by a chain of
# BUFx12 (delaybuf_*) to match the branches behind the clock gates, and
# overshot in C7: registers on the ungated tree came 22 to 88 ps after the
# mean of all registers, port registers among them more than 5% of the
# period late. Buffers come out of that chain while the ungated registers'
# mean lies more than half a buffer's delay after the overall mean.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ungated_offset {} {
    set ungated {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$clock_pin getNet]]
        if {$driver ne "" && [string match clkbuf_*_clk_regs [$driver getName]]} {
            dict set ungated [string map {\\ {}} [$inst getName]]/CLK 1
        }
    }
    lassign [::clock_arrival::measure clk] name pins means
    set mean [dict get $means slow]
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
        if {[dict exists $ungated [sta::get_full_name $pin]]} {
            set sum [expr {$sum + [dict get $corners slow] - $mean}]
            incr count
        }
    }
    if {!$count} {
        error "no register on the ungated tree"
    }
    return [expr {$sum / $count * 1e12}]
}

set chain {}
set net [[[$block findInst clkbuf_0_clk_regs] findITerm A] getNet]
while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    if {[string match delaybuf_* [$driver getName]]} {
        lappend chain [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
}
estimate_parasitics -placement
set offset [ungated_offset]
set step 22.0
while {[llength $chain] && $offset > $step / 2} {
    set name [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    remove_buffers $name
    estimate_parasitics -placement
    set before $offset
    set offset [ungated_offset]
    set step [expr {max(5.0, $before - $offset)}]
    puts [format "balancing buffer %s out: ungated registers %.1f ps from the mean at SS, %.1f before" $name $offset $before]
}

# a buffer between a net and its loads, placed at the first load
proc insert_root_buffer {net cell name} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# port registers into their windows
# The tree builder also balances the clock gates' branches with delaybuf_*
# chains, and in CL4 they left the line generator, the even frame and the
# FTQ head registers 40 to 55 ps after the mean and the gated fill registers
# 50 to 60 ps before it, at the edge of the port skew limit before routing
# had moved them further. While a port register lies outside its window
# (flow/port_windows.tcl), the lowest balancing buffer above a late one comes
# out, or buffers go in at the highest driver above an early one, provided
# that every port register below stays inside its window and no macro hangs
# below. Each move is measured again before the next.
source [file join [file dirname [info script]] port_windows.tcl]
set port_registers [port_registers]
puts "[dict size $port_registers] port registers on clk"

proc sta_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# clock pins of the registers below a clock net, through buffers and gates
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isBlock]} {
            return -code error macro
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [sta_name $inst]/CLK
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $registers
}

# {driver net} pairs from a register's clock pin up to the root
proc clock_path {pin_name} {
    set path {}
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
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

# whether every port register of a branch stays in its window after a shift
proc fits {registers offsets shift} {
    foreach pin $registers {
        if {![dict exists $::port_registers $pin] || ![dict exists $offsets $pin]} {
            continue
        }
        lassign [group_window [dict get $::port_registers $pin]] low high
        set moved [expr {[dict get $offsets $pin] + $shift}]
        if {$moved < $low || $moved > $high} {
            return 0
        }
    }
    return 1
}

# earliest and latest register of a branch, port registers or not
# A move may not take any register of the branch far from the mean, so that
# a branch that mixes early and late registers is left alone.
set low_branch -40.0
set high_branch 20.0
set leaf_reach 20000
proc branch_span {registers offsets} {
    set values {}
    foreach pin $registers {
        if {[dict exists $offsets $pin]} {
            lappend values [dict get $offsets $pin]
        }
    }
    if {![llength $values]} {
        return {0.0 0.0}
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc pin_arrival {name} {
    return [expr {[get_property [get_pins $name] arrival_max_rise]}]
}

set window_buffer BUFx12_ASAP7_75t_L
set buffer_delay 25.0
set skipped {}
set window_moves 0
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    lassign [clock_offsets slow] offsets mean

    # the register furthest outside its window
    set worst ""
    set worst_excess 0.0
    dict for {pin group} $port_registers {
        if {![dict exists $offsets $pin] || $pin in $skipped} {
            continue
        }
        lassign [group_window $group] low high
        set offset [dict get $offsets $pin]
        set excess [expr {max($offset - $high, $low - $offset)}]
        if {$excess > $worst_excess} {
            set worst $pin
            set worst_excess $excess
        }
    }
    if {$worst eq ""} {
        break
    }
    set offset [dict get $offsets $worst]
    lassign [group_window [dict get $port_registers $worst]] low high
    set late [expr {$offset > $high}]

    set done 0
    if {$late} {
        foreach step [clock_path $worst] {
            lassign $step driver net
            set name [sta_name $driver]
            if {![string match delaybuf_* $name]} {
                continue
            }
            if {[catch {registers_below [[$driver findITerm Y] getNet]} below]} {
                continue
            }
            set delay [expr {[pin_arrival $name/Y] - [pin_arrival $name/A]}]
            lassign [branch_span $below $offsets] earliest latest
            if {$earliest - $delay >= $low_branch && [fits $below $offsets -$delay]} {
                puts [format "%s out (%.1f ps): %d registers, %s %.1f ps from the mean" \
                    $name $delay [llength $below] $worst $offset]
                remove_buffers $name
                set done 1
                break
            }
        }
    } else {
        set chosen ""
        foreach step [clock_path $worst] {
            lassign $step driver net
            if {[catch {registers_below $net} below]} {
                break
            }
            set count [expr {int(ceil(($low + 5.0 - $offset) / $buffer_delay))}]
            lassign [branch_span $below $offsets] earliest latest
            if {$latest + $count * $buffer_delay > $high_branch || ![fits $below $offsets [expr {$count * $buffer_delay}]]} {
                break
            }
            set chosen [list $driver $net $count [llength $below]]
        }
        if {$chosen ne ""} {
            lassign $chosen driver net count size
            puts [format "%d buffers after %s: %d registers, %s %.1f ps from the mean" \
                $count [sta_name $driver] $size $worst $offset]
            for {set index 0} {$index < $count} {incr index} {
                set net [insert_root_buffer $net $window_buffer window_buffer_$window_moves]
                incr window_moves
            }
            set done 1
        }
    }
    # A late register of the ungated tree with no balancing buffer above it
    # moves to the nearest leaf of that tree within leaf_reach whose output
    # is early enough to bring it to the middle of its window.
    if {!$done && $late} {
        set register [sta::sta_to_db_inst [get_cells [file dirname $worst]]]
        set clock_pin [$register findITerm CLK]
        set current [driver_of [$clock_pin getNet]]
        if {$current ne "" && [string match clkbuf_leaf_*_clk_regs [$current getName]]} {
            set needed [expr {$offset - ($low + $high) / 2.0}]
            set latest_output [expr {[pin_arrival [$current getName]/Y] - $needed}]
            lassign [$register getLocation] x y
            set best ""
            set best_distance 0
            foreach leaf [$block getInsts] {
                if {![string match clkbuf_leaf_*_clk_regs [$leaf getName]] || $leaf eq $current} {
                    continue
                }
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance > $leaf_reach || ($best ne "" && $distance >= $best_distance)} {
                    continue
                }
                if {[pin_arrival [$leaf getName]/Y] <= $latest_output} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                puts [format "%s %.1f ps from the mean: from %s to %s, %.1f um away" \
                    $worst $offset [$current getName] [$best getName] [expr {$best_distance / 1000.0}]]
                $clock_pin disconnect
                $clock_pin connect [[$best findITerm Y] getNet]
                set done 1
            } else {
                # with no such leaf, onto the leaf's input net, one level up
                set leaf_delay [expr {[pin_arrival [$current getName]/Y] - [pin_arrival [$current getName]/A]}]
                if {$offset - $leaf_delay >= $low} {
                    puts [format "%s %.1f ps from the mean: from %s to its input, %.1f ps earlier" \
                        $worst $offset [$current getName] $leaf_delay]
                    $clock_pin disconnect
                    $clock_pin connect [[$current findITerm A] getNet]
                    set done 1
                }
            }
        }
    }
    if {!$done} {
        puts [format "%s %.1f ps from the mean, outside its window with no branch to move" $worst $offset]
        lappend skipped $worst
    }
}

puts [format "%-14s %7s %8s %8s %8s %8s" group count low high from to]
estimate_parasitics -placement
lassign [clock_offsets slow] offsets mean
dict for {group figures} [group_spread $port_registers $offsets] {
    lassign $figures low high count
    lassign [group_window $group] from to
    puts [format "%-14s %7d %8.1f %8.1f %8.1f %8.1f" $group $count $low $high $from $to]
}

# one insertion delay for both clocks
# axi_clk is aligned with clk at the ports, and paths between the two are
# timed as synchronous, so its much smaller tree is brought up to the
# insertion delay of the clk tree by buffers at its root.
proc insertion {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict map {corner seconds} $means {sta::time_sta_ui $seconds}]
}

# Each round adds as many buffers as the last round's delay per buffer
# calls for, since each measurement times the whole block.
set axi_root [[$block findBTerm axi_clk] getNet]
estimate_parasitics -placement
set target [dict get [insertion clk] slow]
set reached [dict get [insertion axi_clk] slow]
set per_buffer 25.0
set added 0
for {set round 0} {$round < 6} {incr round} {
    puts [format "insertion clk %.1f axi_clk %.1f ps at SS, %d buffers" $target $reached $added]
    set gap [expr {$target - $reached}]
    if {$gap < 15} {
        break
    }
    set count [expr {max(1, int(($gap - 5) / $per_buffer))}]
    for {set index 0} {$index < $count} {incr index} {
        set axi_root [insert_root_buffer $axi_root BUFx8_ASAP7_75t_L axi_clk_balance_$added]
        incr added
    }
    estimate_parasitics -placement
    set before $reached
    set reached [dict get [insertion axi_clk] slow]
    set per_buffer [expr {max(5.0, ($reached - $before) / $count)}]
}
detailed_placement
global_connect
estimate_parasitics -placement
set clk_insertion [insertion clk]
set axi_insertion [insertion axi_clk]
foreach corner {slow fast} {
    puts [format "insertion at %s: clk %.1f axi_clk %.1f ps" $corner \
        [dict get $clk_insertion $corner] [dict get $axi_insertion $corner]]
}

report_clock_latency -clock clk
report_clock_latency -clock axi_clk

# setup and hold repair at both corners
# The SDC is read again so that port budgets count from the tree's mean
# arrival. Hold gets a margin of 10 ps for the change from placement
# estimates to extracted wires. Hold repair needs a little over 10% of the
# instances as buffers (6,073 in C1, and the limit of 6,261 reached in C2),
# mostly on the data macros' inputs and the scan inputs; at 48% utilization
# the core has room for 15%.
read_sdc $sdc_func

# input ports keep their nets
# Hold repair put an HB cell between an input port and its buffer, which
# delayed every load of the bit and cost setup on the bypass paths into the
# line registers (S5). With every input port's net left alone by the
# resizer, in this stage and the later ones, the delay goes after the
# port's buffer and only on the loads that need it.
set kept_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_ports
}
puts "$kept_ports input port nets left alone by the resizer"

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 5
repair_hold 10 15
detailed_placement
check_placement -verbose

# figures after the tree
estimate_parasitics -placement
report_design_area
report_cell_usage
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {clk axi_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -digits 1
}

write_stage 4_1_cts
