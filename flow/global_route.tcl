source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]
set ::clock_tree_built 1
read_stage 4_2_shift_hold
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# routing resources
# M2 carries the cells' pins and the rows' rails, so it gives up the most.
# Over the data macros only M5 to M7 are free, and the north pins leave on
# M4 and M5. M3 took a third of the wire in R1 and most of the router's
# shorts after its second iteration, while M5 was at 17% and M7 at 2% of
# their resources, so M3 gives up more and vertical routes move up.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 100 \
    -congestion_report_file $build/5_1_congestion.rpt -allow_congestion -verbose

# repair on global-route parasitics
# Routes replace placement estimates, so setup is repaired first and hold
# after it, both at their corners, inside one incremental route.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 5
repair_hold 5 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt

check_placement -verbose

# figures at global route
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {clk axi_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -digits 1
}

write_stage 5_1_global_route
