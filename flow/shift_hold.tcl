source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]

# shift mode alone
# The functional SDC holds scan_en low, so the chains' SI paths were not
# repaired with the tree. They are here, with the shift SDC by itself.
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $root/flow/constraints/ifu_shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# scan enable and test mode trees
# Both ports are constant under case analysis in every mode, so no repair
# before this one saw their nets, and scan_en alone loads all 9,474 scan
# registers. The case analysis is lifted while the electrical repair buffers
# them, and then set again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
detailed_placement

estimate_parasitics -placement
report_worst_slack -min
repair_hold 10 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

write_stage 4_2_shift_hold
