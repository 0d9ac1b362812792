CL10: the clean sign-off run of release 1.1
===========================================

CL10 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of bed7e13, with build/ a link to a folder of its own under /var/cache and an empty HOME, on the machine kind with 15 AMD EPYC cores and 47 GB.
It started at 22:38:39 and ran without a stop to the end of `signoff run` at 02:07:46, 3 hours 29 minutes, against the aim of 4.5 hours.
Its sign-off run, S10, ended SIGNOFF PASS, and every own check in the same make passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 128 s
   PASS  drc          3 of 3 items passed, 533 s
   PASS  clocks       16 of 16 items passed, 815 s
   SIGNOFF PASS ifu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it; signoff/ifu.toml includes the locked limits, and `signoff lock` passes in the project's own checkout.
The own checks were `check-scan-final` (8 chains, 1,604 shift cycles), `check-reset-x` (342 cycles), `check-clocks` (`axi_clk` minus `clk` mean insertion -0.1 ps at SS and 1.0 ps at FF), `check-port-clocks` (every group inside its window at SS and TT at the tree stage), `check-final` (45.9% at the floorplan, SLVT 7.9% of 64,874 cells), `check-internal` (9 runs) and `check-views` (both SDC files, the abstract, the three timing models with 0 ports outside the tolerance, and the pin orders against doc/pins).
runs/signoff.csv, doc/grid_feeds.rst and doc/images/routed.png come from this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Synthesis
     - 22:40:56
     - 2.3 min
     - 56,162 cells
   * - Floorplan, macros, taps, grid, pins
     - 22:42:06
     - 1.2 min
     -
   * - Global placement
     - 22:52:22
     - 10.3 min
     -
   * - Scan stitch, placement
     - 22:53:30
     - 1.1 min
     - 3_3_place.odb byte-identical to CL7's
   * - Clock trees
     - 23:02:58
     - 9.5 min
     - 4_1_cts.odb byte-identical to CL9's; 6,678 hold buffers
   * - Shift hold
     - 23:04:07
     - 1.2 min
     - 3 hold buffers
   * - Global route
     - 23:07:21
     - 3.2 min
     - 780,270 um; setup -59.44 ps and hold -12.35 ps on its parasitics, repaired to +0.24 ps and +5.06 ps with 144 hold buffers
   * - Detailed route
     - 00:08:58
     - 61.6 min, 14 threads, 34.9 GB at peak
     - 5_2_detail_route.odb byte-identical to CL9's: 1 marker (Metal Spacing on M3, VSS against net18820), 657,113 um, 666,222 vias
   * - ECO round 1
     - 00:51:37
     - 42.7 min
     - On the extracted wires setup -1.72 ps and hold -6.71 ps; 44 clock nets over 50 ps split, 554 cells added, 1,153 nets to route again. The router stopped with DRT-1231 on `u_ftq.g_entry[16].info_q[53]/SE` at 00:22:34, and the retry step routed from 2,948 markers to 0 in seven iterations
   * - ECO round 2
     - 01:19:54
     - 28.3 min
     - Setup -0.65 ps and hold -7.72 ps; 18 setup endpoints (2 Vt swaps, 1 pin swap), 99 hold endpoints (35 hold buffers), 87 cells added, 184 nets routed again to 0 markers; +5.35 ps and +8.01 ps in the round's own report
   * - ECO round 3
     - 01:47:54
     - 28.0 min
     - Setup +0.06 ps and hold +0.43 ps; 13 setup endpoints (1 cell up, 2 Vt swaps, 1 pin swap), 16 hold endpoints (4 hold buffers), 9 cells added, 28 nets routed again to 0 markers; +7.55 ps and +8.02 ps in the round's own report
   * - Final, GDS
     - 01:49:09
     - 1.3 min
     -
   * - Views (four sessions side by side)
     - 01:54:02
     - 4.9 min
     -
   * - Sign-off run and own checks
     - 02:07:46
     - 13.7 min
     - SIGNOFF PASS
   * - In all
     -
     - 3 h 29 min
     -

Every stage through detailed routing gave the same database as CL7 or CL9 on this machine kind, so the run repeated them exactly.
The first round met CL7's and CL9's DRT-1231 on the same pin, and the retry step of 6a6f9f6 routed it as E12 had.
The third round ran with setup repair by sizing, Vt and pin swaps only (5ee0e5f) and met no RSZ-0074.
Detailed routing is the longest stage at 62 minutes, and the three ECO rounds together take 99, of which the first round's stopped router and its retry take 43.
The limit on the run's time is the router's cost per pass over the whole die (runs/dr1_route_time.rst) and the first iterations of each ECO route, which rerun the router's pin access on the whole design.

Release 1.0 against 1.1
-----------------------

.. list-table:: S8 (release 1.0, CL3 resumed at each commit) against S10 (release 1.1, clean run CL10)
   :header-rows: 1

   * - Figure
     - S8
     - S10
   * - Setup, `func`, SS / TT / FF
     - +1.6 / +136.1 / +205.8 ps
     - +10.0 / +145.4 / +208.9 ps
   * - Setup, `shift`, SS / TT / FF
     - +4,958 / +5,231 / +5,356 ps
     - +4,977 / +5,247 / +5,370 ps
   * - Hold, both modes, SS / TT / FF
     - +25.4 / +14.7 / +7.4 ps
     - +7.2 / +5.8 / +1.3 ps
   * - Removal, `shift`, SS / TT / FF
     - not recorded / not recorded / +1.8 ps
     - +168.7 / +104.9 / +72.8 ps
   * - Port skew, `clk` at SS
     - 47.6 ps
     - 49.2 ps (limit 58.8)
   * - Mean clock arrival `clk` / `axi_clk`, SS
     - 370.5 / 380.9 ps
     - 364.2 / 370.3 ps
   * - Mean clock arrival `clk` / `axi_clk`, FF
     - 223.1 / 227.4 ps
     - 217.3 / 221.7 ps
   * - Clock slew at TT
     - 42.6 ps
     - 50.9 ps (limit 60)
   * - Data slew at SS
     - 0.310 ns
     - 0.3165 ns (limit 0.32)
   * - Hold buffers
     - not counted in its record
     - 7,299 (HB4xp67) in the final netlist
   * - Placed cells, logic cells, registers
     - 65,295, 47,712, 9,508
     - 64,874, 47,712, 9,508
   * - SLVT share
     - 7.9%
     - 7.9%
   * - Wire, vias
     - 655,886 um, 671,724
     - 656,919 um, 670,176
   * - IR drop, worse rail
     - 2.46% (17.2 mV, VSS)
     - 2.46% (17.2 mV, VSS)
   * - Power on the workload (estimate)
     - 70.9 mW
     - 70.9 mW
   * - `make signoff` time
     - about five hours, resumed at each later commit, on the Intel Xeon machine
     - 3 h 29 min, one uninterrupted run, on the AMD EPYC machine

.. list-table:: Stage times of CL3 (release 1.0, Intel Xeon, resumed at later commits) and CL10 (release 1.1, AMD EPYC, uninterrupted), minutes
   :header-rows: 1

   * - Stage
     - CL3
     - CL10
   * - Synthesis, floorplan
     - 4, 2
     - 2.3, 1.2
   * - Global placement, scan and placement
     - 19.4, 2
     - 10.3, 1.1
   * - Clock trees, shift hold
     - 12, 2
     - 9.5, 1.2
   * - Global route
     - 5
     - 3.2
   * - Detailed route
     - 84
     - 61.6
   * - ECO rounds
     - 50 (second try) and 41
     - 42.7, 28.3 and 28.0
   * - Port-clock stage and last repair round
     - 45 and 38
     - removed
   * - Views
     - 6
     - 4.9
   * - Sign-off run with the own checks
     - about 22
     - 13.7

The machines differ, so the stage times compare the two flows only roughly; the stages that 1.1 removed took 83 minutes in CL3.

1.1 gains 8.4 ps of setup at SS and 71 ps of removal at FF, and gives up hold: 6.1 ps at FF, 8.9 ps at TT and 18.2 ps at SS.
The hold loss is in scan steps into FTQ entry registers.
1.0's port-clock stage and last repair round repaired hold on the routed wires after the clock nets had been split, while 1.1's rounds split the FTQ entry clock nets and then time the changed nets on placement estimates, which read these paths better than sign-off does (the third round reported +8.02 ps, sign-off +1.3 ps at FF).
The margin stays positive at every corner, and the fix would be a round that reads the split clock nets from their own extraction before it repairs hold.
Clock slew rose by 8.3 ps on an FTQ entry clock, where a split net reaches further, and stays within the limit.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
     - Cause
   * - Setup, `func`, SS
     - +10.0
     - `u_miss.g_mshr[0].addr_q[0]` to `u_bank_odd.u_tag.u_macro/wd_in[101]`
     - The fill's MSHR address compare and AND tree, with fanouts of 63 and 21, select the tag row written by read-modify-write into the odd tag macro, whose model asks 50 ps of setup and carries the 10% derate of the typical-only SRAM views
   * - Setup, `func`, TT and FF
     - +145.4 and +208.9
     - `l2_req_ready` to `u_miss.u_gate_request.u_icg/ENA`
     - The south input budget (640 ps) into the enable of the request clock gate, which must settle before the gate's clock edge
   * - Setup, `shift`, SS, TT, FF
     - +4,977, +5,247, +5,370
     - `rst_n` into FTQ entry clock gates and registers
     - Functional paths at the 10 ns shift clock
   * - Hold, both modes, SS, TT, FF
     - +7.2, +5.8, +1.3
     - `u_bank_even.f2_data[491]` to `u_ftq.g_entry[15].start_q[43]/SI`
     - A scan step from the even bank's data register into an FTQ entry on a split entry clock, timed by the rounds on placement estimates
   * - Removal, `shift`, SS, TT, FF
     - +168.7, +104.9, +72.8
     - `rst_n` to `u_rst_sync.stages[1]/RESETN`
     - In `shift`, `test_mode` gives the tester `rst_n` directly. The rounds now repair the first stage's removal (7865f5e), so the second stage is the worst
   * - Output setup and hold, `func`
     - +149.0 (SS) and +22.5 (FF)
     - `u_miss.l2_req_prefetch` to `l2_req_prefetch`; `u_fill_pipe.fill_out[112]` to `lsu_fill_out[112]`
     - The south output budget, and the pass-through register straight to its pin

Timing models
-------------

The timing models of bed7e13 were compared with the block on CL10's final database by `make check-views`.
The figures below are the median and range of the model's slack minus the block's over the ports compared, taken from the check's reports; a positive difference is optimistic.

.. list-table:: Model slack minus block slack in S10's views (ps)
   :header-rows: 1

   * - Ports, side
     - SS
     - TT
     - FF
   * - 955 inputs, setup
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 955 inputs, hold
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 1,745 outputs, setup
     - +5.4 (+5.3 to +6.2)
     - +4.0 (+3.9 to +4.3)
     - +2.8 (+2.6 to +3.0)
   * - 1,745 outputs, hold
     - -5.1 (-5.6 to -5.0)
     - -3.5 (-3.9 to -3.4)
     - -2.5 (-2.7 to -2.4)

The hold side is nowhere optimistic.
The outputs' setup optimism was traced after the run (VM5, on CL7's database): the SDC's 4 fF on the clock port slows the block's routed driver and the slew into the first clock buffer more than it slows the lumped driver that the clock tables were moved by.
9f01a1b, after the release, moves the tables by the lumped driver less that growth, and its views written on CL10's database (VM6) read every output within 0.6 ps of the block at SS, TT and FF, with the inputs unchanged.
The reset ports were listed and not compared, as before: the model reads more setup slack than the block's bound by 319 ps on `rst_n` and 322 ps on `axi_rst_n` at SS, 237 and 242 ps at TT, and 190 and 196 ps at FF.

What was not run
----------------

DRC ran the kit's 258 rules on 103 of the die's 512 windows, as `signoff` draws them and as in S8, with 0 violations, and left 146,643 markers of the classes that stock blocks also break unjudged (S8: 146,693).
The comparison with the RTL proved 9,508 of 9,513 register next states and 1,634 of 1,642 macro inputs, and the rest rests on 64 random runs of 20,000 cycles.
`signoff run --release` was not run on this database.
Paths through the SRAM macros and the power figure rest on the macros' typical-only models with a 10% derate, so they are estimates.
