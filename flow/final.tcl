source [file join [file dirname [info script]] common.tcl]

# the routed design from its DEF, on the platform's LEF alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $build/5_5_eco.def
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl

# supplies of every cell, fill and taps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# database, DEF and netlist for the GDS, the scan simulation and hand-off
write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

# figures of the routed block, on the last stage's extracted wires
# Sign-off extracts the parasitics again; these are the flow's own.
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_5_eco.spef
}
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
