G1: global route and its repair
===============================

G1 is flow/global_route.tcl of commit 876e8ba on C1's database, after the shift-mode stage.
Layer adjustments are 0.45 on M2, 0.30 on M3 and 0.20 on M4 to M7.
The route has no overflow and uses a fifth of the resources, so the north half, where M5 to M7 are the only layers over the data macros, carries its 1,439 pins without congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              682057        231739           33.98%             0 /  0 /  0
   M3             1022004        370058           36.21%             0 /  0 /  0
   M4              965967        214965           22.25%             0 /  0 /  0
   M5              959910        164172           17.10%             0 /  0 /  0
   M6              891389        134693           15.11%             0 /  0 /  0
   M7              975363         16807            1.72%             0 /  0 /  0
   Total          5496690       1132434           20.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 770454 um

On global-route parasitics, setup fell from +0.36 ps (C1, placement estimates) to -56.5 ps, and hold to -20.6 ps.
Repair inside an incremental route took setup to +1.6 ps (82 cells resized, 2 buffers) and hold to +5.0 ps (128 buffers, the worst on `lsu_fill_in` into the pass-through registers).
After the incremental route the stage's own report read:

.. code-block:: text

   Design area 23901 um^2 48% utilization.
   tns max -28.49
   wns max -11.49
   worst slack min -8.01

The worst setup path runs from `bp_end_0[4]` (530 ps input delay) into the line generation register `u_line_gen.g_odd_line[44]`.
The input delay counts from the mean register arrival, 450.6 ps at SS, and this register is clocked at 403.7 ps, so the path loses 47 ps to the tree before any logic.
The G registers fed from the west pins are the ones to bring nearer the mean, by a buffer on their leaf nets ahead of the next repair.

The first try of this stage stopped after 27 minutes in `filler_placement` (DPL-0050, no filler for the RVT rows) before it wrote its database.
The fill moved to the start of the detailed-route stage, with decaps and fillers of all three threshold voltages.
