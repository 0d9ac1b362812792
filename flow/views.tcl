set root [file normalize [file join [file dirname [info script]] ..]]
set platform $root/build/platform/asap7
set build $root/build/flow
set views $root/build/views
set_thread_count 8
file mkdir $views

# one corner a session
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output times, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$version
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $root/flow/constraints/ifu_func.sdc

# The neighbour's driver would be counted into every arc of the model, the
# clock's too, so the ports are driven ideally here.
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ifu_$corner $views/ifu_$corner.lib

# views that do not depend on the corner
if {$corner eq "typical"} {
    write_spef $views/ifu.spef
    write_abstract_lef -bloat_occupied_layers $views/ifu.lef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $views/ifu.v
    write_sdc -no_timestamp $views/ifu_func.sdc
}
