# the axi_clk tree without its root buffers, for check_clocks.tcl
read_db build/flow/4_2_shift_hold.odb
set block [ord::get_db_block]
set port_net [[$block findBTerm axi_clk] getNet]
foreach inst [$block getInsts] {
    if {[string match axi_clk_balance_* [$inst getName]]} {
        lappend chain [$inst getName]
    }
}
set last [lindex [lsort -dictionary $chain] end]
set out [[[$block findInst $last] findITerm Y] getNet]
foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
file mkdir build/checks/clocks
write_db build/checks/clocks/unbalanced.odb
