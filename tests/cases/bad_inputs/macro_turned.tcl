# one data macro turned to R0, which puts its pins on the wrong side, for check_floorplan.tcl
read_db build/flow/3_3_place.odb
set macro [[ord::get_db_block] findInst u_bank_even.u_data_1.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
file mkdir build/checks/floorplan
write_db build/checks/floorplan/macro_turned.odb
