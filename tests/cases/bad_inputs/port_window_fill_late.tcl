# the clock-tree database with three more buffers after the fill clock gate,
# for check_port_clocks.tcl
read_db build/flow/4_1_cts.odb
set block [ord::get_db_block]
set net [[[$block findInst u_miss.u_gate_fill_q.u_icg] findITerm GCLK] getNet]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
lassign [[$block findInst u_miss.u_gate_fill_q.u_icg] getLocation] x y
for {set index 0} {$index < 3} {incr index} {
    set buffer [odb::dbInst_create $block $master fill_late_$index]
    set output [odb::dbNet_create $block fill_late_net_$index]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
file mkdir build/checks/port_clocks
write_db build/checks/port_clocks/fill_late.odb
