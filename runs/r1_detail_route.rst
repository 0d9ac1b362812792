R1: detailed routing of G1
==========================

R1 is flow/detail_route.tcl of commit 0cc6d46 on G1's database, on 8 threads.
The stage first places decaps and fillers of all three threshold voltages (143,609 filler instances), then routes M2 to M7.

The first two tries stopped before routing:

.. list-table::
   :header-rows: 1

   * - Try
     - Stop
     - Cause and fix
   * - 1
     - `[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.`
     - The layer options were dropped; read_stage already sets the layers.
   * - 2
     - `Signal 11` in `drt::FlexTAWorker::initFixedObjs()`, at the start of track assignment, after 6 minutes of pin access
     - The seven-layer technology LEF keeps V9 and Pad above M7 but, with M9 gone, no via on V9. For each supply wire on a routing layer the track assigner takes the default via of the cut above it whenever a routing layer lies two above, and dereferenced the missing one over the M7 straps. The stage now gives the router a via of its own on V9 (VIA7Pad_router), which it never places since nothing is routed above M7, and the final stage reads the design back from this stage's DEF with the platform's LEF, so the via stays out of the final database.

The third try passed track assignment and routes.
Router markers by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time (8 threads)
   * - 0
     - 26,428 (shorts 5,370, eolKeepOut 7,219, corner spacing 3,983)
     - 42 minutes, 30.7 GB peak
   * - 1
     - 6,664
     - 62 minutes
   * - 2
     - 5,863 (2,443 of them shorts on M3)
     - 57 minutes
   * - 3
     - 371
     - about 50 minutes
   * - 4
     - 72
     - a few minutes
   * - 5, 6
     - 31, 31
     - a few minutes each
   * - 7 to 12 (stubborn tiles)
     - 22, 5, 10, 5, 5, 5
     - 35 minutes for iteration 7, then a few minutes each
   * - 13 to 23
     - 5, 6, 3, 3, 3, 8, 2, 1, 1, 1, 1
     - under a minute each

.. code-block:: text

   Total wire length = 653347 um.
   Total wire length on LAYER M2 = 129028 um.
   Total wire length on LAYER M3 = 223678 um.
   Total wire length on LAYER M4 = 127447 um.
   Total wire length on LAYER M5 = 84302 um.
   Total wire length on LAYER M6 = 77345 um.
   Total wire length on LAYER M7 = 11544 um.
   Total number of vias = 727957.

M3 carries a third of the wire, and after the second iteration its shorts were most of what was left; the third iteration cleared nearly all of them.
One marker stayed from iteration 20 on, and the router had some 40 of its 64 iterations left when the run was stopped at the end of the session (about three and a half hours after it started); the router writes its database and its marker report (build/flow/5_2_route_drc.rpt) only at the end, so where the last marker lies is not known, and no routed database, GDS or sign-off run came of it.
Each of the first three iterations took about an hour on 8 threads, so the next run of this stage is to use every core and to end at about iteration 25, where the markers stopped falling, with what is left mended by an ECO stage on the routed database.
