source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_stage 5_2_detail_route

# supplies of every cell, fill and taps included
global_connect
check_placement -verbose

# database, DEF and netlist for the GDS, the scan simulation and hand-off
write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

# figures of the routed block, on the router's wires
# Sign-off extracts the parasitics again; these are the flow's own.
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
