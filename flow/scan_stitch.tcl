source [file join [file dirname [info script]] common.tcl]
read_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    error "[$inst getName]: no clock port found behind CLK"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers by clock
# The reset synchronisers' first stages take a constant and stay off the
# chains; their later stages have an asynchronous reset and no scan twin, so
# they get a mux ahead of D.
set scan_en [port_net scan_en]
set test_mode [port_net test_mode]
set flops {}
set muxed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict lappend flops [clock_root $inst] $inst
    } elseif {[string match DFFASRHQN* $master]} {
        set d_net [[$inst findITerm D] getNet]
        set constant 0
        foreach iterm [$d_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {!$constant} {
            dict lappend flops [clock_root $inst] $inst
            lappend muxed $inst
        }
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "[$inst getName] ($master) has no scan path"
    }
}

# scan mux for the synchronisers' later stages
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set and_or [$db findMaster AO22x1_ASAP7_75t_L]
set scan_en_low [odb::dbNet_create $block scan_en_low]
set scan_inverter [odb::dbInst_create $block $inverter scan_en_inverter]
[$scan_inverter findITerm A] connect $scan_en
[$scan_inverter findITerm Y] connect $scan_en_low
set mux_input {}
foreach inst $muxed {
    set name [$inst getName]
    set d_iterm [$inst findITerm D]
    set functional [$d_iterm getNet]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block $and_or ${name}_scan_mux]
    $d_iterm disconnect
    $d_iterm connect $muxed_net
    [$mux findITerm Y] connect $muxed_net
    [$mux findITerm A2] connect $scan_en
    [$mux findITerm B1] connect $functional
    [$mux findITerm B2] connect $scan_en_low
    dict set mux_input $inst [$mux findITerm A1]
    lassign [centre $inst] x y
    foreach cell [list $mux $scan_inverter] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

# chains
# Chains 0 to 6 share the clk registers and chain 7 takes the axi_clk ones.
# Each chain is a horizontal band of equal count, cut into an even number of
# lanes about 6 um tall that it snakes through, west along the first and east
# along the next, so it starts and ends at the east edge by the scan ports.
set chains {}
foreach {clock first count} {clk 0 7 axi_clk 7 1} {
    if {![dict exists $flops $clock]} {
        error "no registers on $clock"
    }
    set members [lsort -integer -index 2 [lmap inst [dict get $flops $clock] {concat $inst [centre $inst]}]]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set lane_count [expr {max(2, 2 * int(([lindex $band end 2] - [lindex $band 0 2]) / [ord::microns_to_dbu 6.0]))}]
        set order {}
        for {set lane 0} {$lane < $lane_count} {incr lane} {
            set lane_members [lrange $band [expr {$lane * [llength $band] / $lane_count}] [expr {($lane + 1) * [llength $band] / $lane_count - 1}]]
            set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
            foreach member [lsort -integer $direction -index 1 $lane_members] {
                lappend order [lindex $member 0]
            }
        }
        dict set chains [expr {$first + $chain}] $order
    }
}

# The RTL ties scan_out low. Once the port leaves that net, the tie and
# any buffer behind it drive nothing, and the net would still carry the
# port's name into the written netlist.
proc remove_dead_net {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

# stitch
# SDFH has only QN, so each chain inverts at every stage.
dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        if {[dict exists $mux_input $inst]} {
            [dict get $mux_input $inst] connect $previous
        } else {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_en
        }
        set previous [output_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dead_net $tied
    puts "chain $chain: [llength $order] registers"
}

# clock gates that synthesis added have their test enable tied low
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    foreach iterm [$net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            $se disconnect
            $se connect $test_mode
            break
        }
    }
}

write_stage 3_2_scan_stitch
