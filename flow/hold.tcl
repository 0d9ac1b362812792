# hold repair with delay cells
# An HB4xp67 gives about three times the delay of a BUFx2 at FF for a fifth
# more area, and the macros' inputs need 50 ps or more each. The kit's list
# bars the HB cells with its *xp* pattern, so they are freed for hold repair
# alone and barred again after it, to keep them off setup paths.
proc repair_hold {margin percent} {
    set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    set_dont_use $delay_cells
}
