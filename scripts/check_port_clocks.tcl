set root [file normalize [file join [file dirname [info script]] ..]]
set platform $root/build/platform/asap7
source $root/flow/view_libs.tcl
source $root/flow/port_windows.tcl

# clock windows of the port registers after the clock-tree stage
# The windows are flow/port_windows.tcl's, at SS and TT on placement
# estimates. A routed database is read on its extracted wires instead.
set database $root/build/flow/4_1_cts.odb
if {[info exists ::env(CHECK_DB)]} {
    set database [file normalize $::env(CHECK_DB)]
}
set corner $::env(CHECK_CORNER)
read_view_libraries $platform $corner
read_db $database
set ::clock_tree_built 1
read_sdc $root/flow/constraints/ifu_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # the timer takes the extracted wires only through SPEF
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $root/build/checks
    write_spef $root/build/checks/check_port_clocks_$corner.spef
    read_spef $root/build/checks/check_port_clocks_$corner.spef
    puts "parasitics: extracted from the routed wires of $database"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimates of $database"
}

set failures 0
set registers [port_registers]
if {![dict size $registers]} {
    puts "FAIL no port register found on clk"
    exit 1
}
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $means]} {
    puts "FAIL clk reaches no register through a built tree"
    exit 1
}
set corner_key [lindex [dict keys $means] 0]
lassign [clock_offsets $corner_key] offsets mean
puts [format "%d clk registers, mean arrival %.1f ps at %s; %d port registers" \
    [dict size $offsets] $mean $corner [dict size $registers]]

puts [format "%-14s %7s %8s %8s %8s %8s %8s" group count low high from to outside]
set spread [group_spread $registers $offsets]
foreach group [lsort [dict keys $spread]] {
    lassign [dict get $spread $group] low high count
    lassign [group_window $group] from to
    set outside 0
    dict for {pin pin_group} $registers {
        if {$pin_group ne $group || ![dict exists $offsets $pin]} {
            continue
        }
        set value [dict get $offsets $pin]
        if {$value < $from || $value > $to} {
            incr outside
        }
    }
    puts [format "%-14s %7d %8.1f %8.1f %8.1f %8.1f %8d" $group $count $low $high $from $to $outside]
    if {$outside} {
        puts [format "FAIL %s: %d of %d port registers outside %.1f to %.1f ps at %s" \
            $group $outside $count $from $to $corner]
        incr failures
    }
}
dict for {pin group} $registers {
    if {![dict exists $offsets $pin]} {
        puts "FAIL $pin has no clock arrival"
        incr failures
    }
}

# axi_clk against clk, and the macros' clock pins
lassign [::clock_arrival::measure axi_clk] axi_name axi_pins axi_means
if {![dict exists $axi_means $corner_key]} {
    puts "FAIL axi_clk reaches no register"
    incr failures
} else {
    set gap [expr {[dict get $axi_means $corner_key] * 1e12 - $mean}]
    set verdict [expr {abs($gap) <= 30.0 ? "PASS" : "FAIL"}]
    puts [format "%s axi_clk minus clk mean arrival %.1f ps at %s (limit 30)" $verdict $gap $corner]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/clk]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts [format "macro %-32s clock %.1f ps from the mean" [string map {\\ {}} [$inst getName]] [expr {$arrival - $mean}]]
}

if {$failures} {
    puts "FAIL port clock windows at $corner: $failures failures"
    exit 1
}
puts "PASS port clock windows at $corner"
