R3 and E5: detailed routing of G3 and the ECO round
===================================================

R3 is flow/detail_route.tcl of commit 94345a5 on G3's database, on 14 threads with the router ending at its thirtieth iteration.
G3's global route had the M3 adjustment raised to 0.45, which moved a sixth of the vertical demand from M3 to M5.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it, R1 (G1, 8 threads)
     - Markers after it, R3 (G3, 14 threads)
     - Time, R3
   * - 0
     - 26,428
     - 23,278
     - 15 minutes
   * - 1
     - 6,664
     - 5,260
     - 21 minutes
   * - 2
     - 5,863
     - 4,467
     - 17 minutes
   * - 3, 4
     - 371, 72
     - 227, 36
     - 11 and 3 minutes
   * - 5 to 30
     - 31 falling to 1 from iteration 20 on
     - 11, then 2 or 3 from iteration 7 to 28, and 1 after iterations 29 and 30
     - seconds to 4 minutes each

The whole stage took 80 minutes at a peak of 31 GB, against three and a half hours for R1's first 27 iterations.
One marker was left, a spacing short between a signal and the VSS rail on M3:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VSS net:net18491
   	bbox = (198.1440, 12.4370) - (198.1620, 12.4510) on Layer M3

.. code-block:: text

   Total wire length = 642529 um.
   Total wire length on LAYER M2 = 119338 um.
   Total wire length on LAYER M3 = 188116 um.
   Total wire length on LAYER M4 = 120309 um.
   Total wire length on LAYER M5 = 113037 um.
   Total wire length on LAYER M6 = 89671 um.
   Total wire length on LAYER M7 = 12055 um.
   Total number of vias = 654393.

E5: the ECO round
-----------------

flow/eco.tcl reads R3's database with the parasitics that R3 extracted, once for each corner, and repairs inside an incremental route.
On the routed wires setup missed by 7.4 ps at one endpoint and hold by 15.6 ps at 20:

.. code-block:: text

   worst slack max -7.39
   worst slack min -15.55
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    7.580 |   -38333.8 |        0.0 |      0 | u_bank_even.u_tag.u_macro/wd_in[48]
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
    final |       0 |      14 |            0 |    +0.0% |   3.327 |   0.000 | u_bank_even.u_data_2.u_macro/wd_in[68]
   192 nets to route again

The first try stopped three minutes into the router's first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ftq.g_entry\[14\].info_q\[50\]$_SDFF_PN0_/SE does not have access point

Legalisation had moved cells beside the new buffers, so the stage now locks every unchanged cell around detailed placement; 44 nets were then left to route, and the same pin stopped the router again.
A third try left out the slew repair (32 nets), with the same stop, so the cause is not this stage's edits: run again on R3's wires, the router finds no access point on that scan enable pin.
The fourth try takes out the wires of every net on that register before routing (its clock leaf, scan enable, data, scan input and output nets), and routed clean.
The router went over the whole die again, 747 markers after the first iteration, then 721, 721, 6, 3 and 1, and none after its twentieth, in 47 minutes at a peak of 35.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:58:41, elapsed time = 00:47:06, memory = 33010.47 (MB), peak = 35698.62 (MB)
   Total wire length = 642597 um.
   Total number of vias = 654518.
   Design area 23561 um^2 48% utilization.

The slew repair that the first try ran is to go back in, since the stop came without it too; sign-off on this database is run S2.

R3's own report after its extraction read -51.9 ps of hold; that session extracted once with both corners loaded, so its fast corner is not comparable, and the ECO's figures with one SPEF read for each corner are the ones that count.
