DR1: where the routing time goes
================================

A clean `make signoff` of release 1.0's flow did not fit a session on this machine (15 cores of an Intel Xeon at 2.00 GHz): CL4 reached its second ECO round after 4 hours 45 minutes.
DR1 reads where detailed routing spends that time, from CL4's logs, from a profile of an ECO round's route, and from one trial with a coarser routing grid, and DR2 tries the global route's layer use.

Detailed routing
----------------

CL4's detailed routing (5_2_detail_route, 14 threads) took 176 minutes in 25 iterations (numbered 0 to 27, three skipped), and 134 of them in the first four:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - CPU time
     - Elapsed
   * - 0, optimisation
     - 23,294
     - 6 h 27 min
     - 35 min
   * - 1, optimisation
     - 5,121
     - 9 h 03 min
     - 45 min
   * - 2, optimisation
     - 4,356
     - 7 h 09 min
     - 34 min
   * - 3, optimisation
     - 299
     - 4 h 19 min
     - 20 min
   * - 4, optimisation
     - 33
     - 47 min
     - 7 min
   * - 7, stubborn tiles
     - 5
     - 4 h 22 min
     - 21 min
   * - the other 19 that ran
     - 0 at the end
     - 1 h 19 min
     - 13 min

The first iteration's markers lie on M2 and M3 (every other layer has fewer than 1,700):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      21    306      0   2342      0    674      0     93      0      8      0      8
   CutSpcTbl            0      0      0      0    254      0    317      0     20      0     23      0
   EOL                  0    917      0    177      0     79      0     20      0     12      0      2
   Metal Spacing        0    374      0   1081      0    388      0    265      0     49      0     27
   Recheck              6   2889      0   1587      0    481      0    167      0     15      0      0
   Short                0   1103     22   2306     11    300     46    164      8     53      0     13
   eolKeepOut           0   5730      0    487      0    329      0     66      0     48      0      6

Pin access took 2.6 minutes and found an access point for every pin (`#stdCellPinNoAp = 0`), so it is not the cost.
The global route left no overflow and used 34% of M2's resources and 44% of M3's after their 45% adjustment.

An ECO round's route
--------------------

The ECO rounds route only the nets that they change (757 in CL4's first round), yet CL4's first round spent 37 minutes and 6 h 19 min of CPU in its first iteration, as much as the full route's.
The router runs its first three iterations in incremental mode, where nets that keep their wires are not routed again, but it still builds every worker of the die.
A profile of the first iteration of E8's route (`perf record` on the router, 8 threads, 200 s flat and 40 s with call stacks) puts 90.5% of the time in building the workers (`FlexDRWorker::init`): 41% in the costs of the routed wires of other nets (`initMazeCost_connFig`), 34% in those of fixed shapes, the power grid, pins and macros (`initMazeCost_fixedObj`), 20% of all of it in the spacing table lookup (`frLayer::getMinSpacingValue`).
Routing itself took 9%.
So the time of an ECO route grows with the die and its wiring, not with the changes, and each round costs about 90 minutes here however small it is.

Each worker routes a box of 7 routing cells (3.99 um on a side) and reads the shapes of a halo of 2 um around it.
To see whether the halo dominated, the first iteration of CL4's route was run again with routing cells of twice the size (1.14 um, 276 x 138) on 4 threads.
It reached 10% of the iteration after 8 minutes 11 seconds, against 1 minute 38 seconds on 14 threads in CL4, about the same thread time, with the machine loaded by two other runs; the trial was stopped there, and the larger cells showed no gain worth a full route to confirm.

What changed
------------

Release 1.1 removes the two stages after the ECO rounds (the port-clock stage and the last repair round), each of which routed again over the whole die (45 and 38 minutes in CL3, about twice that here).
An ECO round that changes no net no longer routes, which lets a third round stand behind the second at the cost of one extraction when it finds nothing to repair.
The clock tree now meets the port window at its own stage (runs/c8_port_windows.rst), which is what the two removed stages were for.

The expected time of `make signoff` at 1.1 on this machine is close to nine hours: 60 minutes to global routing, 180 for detailed routing, about 95 for each of the first two ECO rounds and 15 for a third that finds nothing to repair, 35 for the final database and the views, and about 45 for the sign-off run.
That is above the aim of 4.5 hours.
What limits it is the router's work per pass over the whole die: detailed routing alone takes three hours on 14 threads here (84 minutes on the machine of CL3), and each ECO round adds one to two passes of that cost.
DR2 tried fewer markers on M2 and M3 at their cause, the global route's use of the two layers.
On C9's tree (runs/c8_port_windows.rst) the global route ran again with M2 giving up 60% of its resources and M3 55% (against 45% each), and the first iteration of detailed routing ran alone on 14 threads, with only a repair run of a few minutes beside it.
The global route moved 22% of M2's demand and 11% of M3's elsewhere, with no overflow, 780,686 um of wire and timing repaired to +0.14 ps and +5.02 ps as before:

.. list-table:: First iteration of detailed routing
   :header-rows: 1

   * - Figure
     - CL4 (M2 and M3 at 45%)
     - DR2 (M2 60%, M3 55%)
   * - Markers after it
     - 23,294
     - 21,993
   * - Markers on M2 / M3
     - 11,319 / 7,980
     - 10,066 / 7,209
   * - CPU time / elapsed
     - 6 h 27 min / 35.1 min
     - 6 h 05 min / 31.8 min

The first iteration came out 6% faster with 6% fewer markers, and the markers moved partly to M4.
That is far from what the aim needs, and the change would move every wire of the block, so it was not taken into the flow.
