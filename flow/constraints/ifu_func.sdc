# units: ps and fF

# clocks
# axi_clk is clk divided by two outside the block, rising edges aligned, so
# paths between the two are ordinary synchronous paths of one clk period.
set clk_period 1176
set axi_period 2352
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two ports may arrive up to 30 ps apart at the chip, on top of the
# trees' own skew, so paths between the clocks carry that much more.
set port_skew 30
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {35 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# functional mode holds the scan enable and test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads, clock ports included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set control_clock [at_mean_arrival axi_clk]

# west: predictor, redirect, commit, ITLB, decode stall
set west_ports {bp_* redirect_* commit_* tlb_* decode_*}
set_input_delay {*}$core_clock -max 530 [get_ports $west_ports -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports $west_ports -filter "direction == input"]
set_output_delay {*}$core_clock -max 470 [get_ports $west_ports -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports $west_ports -filter "direction == output"]

# north: lines to the predecoder
set_output_delay {*}$core_clock -max 470 [get_ports line_*]
set_output_delay {*}$core_clock -min 0 [get_ports line_*]

# fill bus pass-through, south in and north out
set_input_delay {*}$core_clock -max 590 [get_ports lsu_fill_in*]
set_input_delay {*}$core_clock -min 0 [get_ports lsu_fill_in*]
set_output_delay {*}$core_clock -max 590 [get_ports lsu_fill_out*]
set_output_delay {*}$core_clock -min 0 [get_ports lsu_fill_out*]

# south: L2 requests and fills
set_input_delay {*}$core_clock -max 640 [get_ports l2_* -filter "direction == input"]
set_input_delay {*}$core_clock -min 0 [get_ports l2_* -filter "direction == input"]
set_output_delay {*}$core_clock -max 590 [get_ports l2_* -filter "direction == output"]
set_output_delay {*}$core_clock -min 0 [get_ports l2_* -filter "direction == output"]

# east: AXI4-Lite on axi_clk
set_input_delay {*}$control_clock -max 940 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$control_clock -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$control_clock -max 940 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$control_clock -min 0 [get_ports s_axi_* -filter "direction == output"]

# east: scan, 40% of the period of each chain's clock
# chains 0 to 6 shift on clk and chain 7 on axi_clk
set core_scan [expr {0.4 * $clk_period}]
set control_scan [expr {0.4 * $axi_period}]
set_input_delay {*}$core_clock -max $core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_output_delay {*}$core_clock -max $core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$control_clock -max $control_scan [get_ports {scan_in[7]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$control_clock -max $control_scan [get_ports {scan_out[7]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[7]}]

# resets
# Both resets are asserted asynchronously and released through two-flop
# synchronisers, so they get a one-period bound on the wire to the
# synchroniser and no hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$control_clock 0 [get_ports axi_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
