source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_stage 5_1_global_route

# M2 to M7 only
# ASAP7 has no antenna rules, so the check after routing reports nothing to
# repair.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas
global_connect

write_stage 5_2_detail_route
