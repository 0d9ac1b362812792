source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
read_stage 5_1_global_route

# filler in every gap
# Decaps and fillers of every threshold voltage go in before detailed
# routing, so the router sees their M1 shapes; the filler must match the
# implant of the cells on either side. The taps stay.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# M2 to M7 only, as read_stage sets the routing layers
# ASAP7 has no antenna rules, so the check after routing reports nothing to
# repair.
detailed_route -droute_end_iter 64 -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas
global_connect

write_stage 5_2_detail_route
