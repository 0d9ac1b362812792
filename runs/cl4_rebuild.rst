CL4: make signoff again, on a new machine
=========================================

CL4 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of b5f6032, with build/ a link to a folder of its own, on a new machine of the same kind (15 cores of an Intel Xeon at 2.00 GHz, 47 GB).
Its flow files are those of b9d07b8, the commit of S8, except flow/views.tcl, which b5f6032 changes (below).
It was started at 12:01 as one uninterrupted run and had not ended when this record was written, because detailed routing took three hours on this machine against 84 minutes in CL3.
CI9 (.ci/run on the same commit, with an empty HOME) ran beside its first stages and passed in 2,047 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Against CL3
   * - Synthesis
     - 5 min
     - Byte-identical to CI9's netlist
   * - Floorplan, macros, taps, grid, pins
     - 2 min
     - Every database byte-identical to CI9's
   * - Global placement, scan stitching, placement
     - 21 min
     - 3_3_place.odb byte-identical to CI9's; 22,303 um2 (46%), as in CL3
   * - Clock trees, shift hold
     - 16 min
     - The same figures: `clk` insertion 388.6 ps and `axi_clk` 395.9 ps at SS, 226.9 and 237.5 ps at FF, 5 buffers and 6,544 hold buffers, 23,445 um2 (49%)
   * - Global route
     - 6 min
     - The same: 776,829 um, 13 buffers and 139 hold buffers
   * - Detailed route
     - 181 min on 14 threads (33.4 CPU hours), 37.4 GB at peak
     - 0 markers, as in CL3; 23,294 markers after the first iteration and 5,121 after the second, as in CL3; 654,302 um, as in CL3, and 663,240 vias against 663,241
   * - ECO round 1
     - not ended when this record was written
     - The same repair as CL3's: 52 clock nets split, 96 setup endpoints repaired, 292 hold buffers; the route of the changed nets was at 10 markers and 654,462 um after 100 minutes, and still running, when CL4 was stopped with the session

Every stage up to global routing gave CL3's figures to the last digit (CL3's databases are gone with its machine, so bytes were compared only with CI9, through placement).
Detailed routing runs on 14 threads, and its result differed from CL3's by one via, so the later stages are expected to differ from S8's by a few picoseconds at most.

Timing models and the driving cell
----------------------------------

The models of S8 were written after `set_drive 0 [all_inputs]` on top of the func SDC, which sets a BUFx2 driving cell on every input, so that the ports would be driven ideally.
OpenSTA keeps a driving cell that `set_drive` does not remove: in a two-cell test with both commands, the input's delay stayed at 7.05 ps, and flow/views.tcl of b9d07b8 writes a model byte for byte equal to one written without `set_drive` (VM1, at SS).
The models therefore always carried the driving cell, and the integration notes' statement that the ports were driven ideally was wrong.

b5f6032 then wrote each model from a copy of the func SDC without `set_driving_cell`, on the grounds that write_timing_model might count the driver's delay into every arc.
VM1 wrote both kinds of model at SS and FF on CL4's detailed-routed database (5_2_detail_route.odb standing in for 6_final.odb in a scratch folder) and ran scripts/check_timing_model.tcl on each.

.. list-table:: Model against the block's own timing, model slack minus block slack over 2,728 compared ports (VM1)
   :header-rows: 1

   * - Model
     - Setup at SS, median / max (ps)
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - With the BUFx2 driving cell (b9d07b8)
     - 0.0 / 40.0
     - 15.4 / 32.5
     - -1.5 / 21.7
     - 8.6 / 16.7
   * - Ideal ports (b5f6032)
     - 12.8 / 39.4
     - 4.4 / 26.6
     - 5.1 / 21.6
     - 2.7 / 14.0

Both passed the check, with no port outside its tolerance.
The ideal-port model's clock-to-output arcs were 12.1 ps shorter at SS on average (6.2 ps at FF), and its clock tree arcs 2 to 12 ps shorter.
In the wrapper, the model's `clk` pin showed the driver's 18.4 ps and a 41 ps slew, and `bp_ready` read 421.5 ps against the block's 434.3 ps.
write_timing_model here counts each arc from the pin with the driver's slew but without the driver's delay, so the model with the driving cell matched the block's setup within a median of 1.5 ps, and the ideal-port model, whose clock pins saw no slew, was a median 12.8 ps optimistic at SS.
flow/views.tcl went back to the driving cell, without the `set_drive` line that did nothing, and writes the same models as at b9d07b8.

The hold side of both models is optimistic, because a model keeps one delay for each arc, the late one, where the block times early paths with the 0.95 derate.
The integration notes give the FF figures of the table as the margin that a neighbour's hold check needs against the model.
These figures come from the detailed-routed database before the ECO rounds, not from the signed-off one.
