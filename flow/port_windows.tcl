# clock windows of the port registers
# Arrivals are the clock_arrival midpoints at SS on placement estimates, in ps
# from the mean over every clk register. doc/floorplan.rst (Clocks) derives
# the windows from the shift that routing gave each group in CL4.
set port_window_default {-30.0 45.0}
set port_windows {
    line {u_line_gen.g_even_line* u_line_gen.g_odd_line* u_line_gen.g_even_older* u_line_gen.g_odd_older*} {10.0 45.0}
    frame {u_bank_even.f2_frame* u_bank_odd.f2_frame* u_bank_even.f2_tlb_* u_bank_odd.f2_tlb_*} {}
    commit {u_ftq.commit_info_* u_ftq.head*} {}
    fill {u_miss.fill_q_*} {}
    request {u_miss.l2_req_*} {}
    pass_through {u_fill_pipe.*} {}
    output {u_line_out.*} {}
}

# data ports of clk, without clocks, resets, scan and the AXI port
proc clk_data_ports {} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk axi_clk rst_n axi_rst_n test_mode scan_en} || [string match s_axi_* $name] || [string match scan_* $name]} {
            continue
        }
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {[string match s_axi_* $name] || [string match scan_* $name]} {
            continue
        }
        lappend outputs $port
    }
    return [list $inputs $outputs]
}

proc port_group {register} {
    foreach {group patterns window} $::port_windows {
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                return $group
            }
        }
    }
    return other
}

proc group_window {group} {
    foreach {name patterns window} $::port_windows {
        if {$name eq $group && [llength $window]} {
            return $window
        }
    }
    return $::port_window_default
}

# {clock pin} {group}: every register of clk that a data port reaches or
# that drives one
proc port_registers {} {
    lassign [clk_data_ports] inputs outputs
    set found {}
    foreach cell [concat \
        [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq "" || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        if {"clk" ni $clocks} {
            continue
        }
        dict set found [get_full_name $pin] [port_group [get_full_name $cell]]
    }
    return $found
}

# {clock pin} {ps from the mean} of every clk register at one corner, and
# the mean in ps
proc clock_offsets {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means $corner]} {
        error "clk has no arrival at $corner"
    }
    set mean [dict get $means $corner]
    set offsets {}
    dict for {pin corners} $pins {
        dict set offsets [sta::get_full_name $pin] [expr {([dict get $corners $corner] - $mean) * 1e12}]
    }
    return [list $offsets [expr {$mean * 1e12}]]
}

# lowest and highest offset and count of each group, with its window
proc group_spread {registers offsets} {
    set spread {}
    dict for {pin group} $registers {
        if {![dict exists $offsets $pin]} {
            continue
        }
        set value [dict get $offsets $pin]
        if {[dict exists $spread $group]} {
            lassign [dict get $spread $group] low high count
            dict set spread $group [list [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
        } else {
            dict set spread $group [list $value $value 1]
        }
    }
    return $spread
}
