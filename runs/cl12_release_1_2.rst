CL12: the clean sign-off run of release 1.2
===========================================

CL12 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of 77e5e78, with build/ a link to a folder of its own under /var/cache and an empty HOME, on the machine kind with 15 AMD EPYC cores and 47 GB, openroad on 8 threads and the router on 14.
It started at 08:07:11 on 2026-12-23, at the beginning of a session, and ran without a stop to the end of `signoff run` at 11:47:48, 3 hours 41 minutes.
`make release` (`signoff run signoff/ifu_eco.toml --release`, run R13) followed in the same clone on the same database.

The clean run of d779b2e (CL11) had been started at 05:37 on the same day in an earlier session and was ended by that session's stop during the retry step of the first release 1.1 round, so it never reached the ECO.
77e5e78 differs from d779b2e only in the README, doc/, two records in runs/ (runs.rst and e9_frozen_eco.rst, not signoff.csv), the protocol models and scripts/install_deps.sh (Rumur with `--models`), none of which is an input of a stage or of `signoff`.
CL12 is a new clean run of 77e5e78, not a resumed CL11.

Its sign-off run, S13, ended SIGNOFF PASS with the frozen check applicable and passing, and every own check in the same make passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 157 s
   PASS  slack        45 of 45 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 780 s
   SIGNOFF PASS ifu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it; signoff/ifu_eco.toml includes the locked limits, and `signoff lock` passes in the project's own checkout.
`record` wrote the 16 figures of `ifu_eco` to runs/signoff.csv, which is committed from this run.
The own checks were `check-scan-final` (8 chains, 1,604 shift cycles), `check-reset-x` on the new RTL's synthesis (342 cycles), `check-clocks` (`axi_clk` minus `clk` mean insertion 0.1 ps at SS and 1.1 ps at FF), `check-port-clocks` (every group inside its window at SS and TT at the tree stage), `check-final` (45.9% at the floorplan, SLVT 7.9% of 64,923 cells), `check-internal` (10 runs on build/eco/src/rtl) and `check-views` (both SDC files, the abstract, the three timing models with 5,402 port checks a corner and 0 outside the tolerance, and the pin orders against doc/pins).
doc/grid_feeds.rst (`make grid-table GRID_RUN=S13`) and doc/images/routed.png (`make picture`) come from this run's build/eco.

The start
---------

Every stage through 6_final was rebuilt from files whose content is that of release 1.1 (bed7e13), and `make eco-start` read:

.. code-block:: text

   build/flow/6_final.odb: OK

that is, the rebuilt 6_final.odb has release 1.1's sha256 (999ad1847274..., eco/release_1_1.sha256), so the ECO started from the database that S10 signed off.
As in CL10, the first release 1.1 round stopped with DRT-1231 and its retry routed from 2,948 markers to 0 in seven iterations, and the three rounds reported the same slacks and edits as CL10's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Time
     - Result
   * - Synthesis
     - 08:09:17
     - 2.1 min
     - 56,162 cells
   * - Floorplan, macros, taps, grid, pins
     - 08:10:33
     - 1.3 min
     -
   * - Global placement
     - 08:20:23
     - 9.8 min
     -
   * - Scan stitch, placement
     - 08:21:26
     - 1.1 min
     -
   * - Clock trees
     - 08:30:05
     - 8.7 min
     -
   * - Shift hold
     - 08:31:20
     - 1.3 min
     -
   * - Global route
     - 08:34:53
     - 3.6 min
     -
   * - Detailed route
     - 09:26:40
     - 51.8 min, 14 threads, 34.3 GB at peak
     - 1 marker, 657,113 um, as in CL10
   * - Release 1.1 round 1
     - 10:06:07
     - 39.5 min
     - setup -1.72 ps and hold -6.71 ps on the extracted wires; DRT-1231 at 09:39, and the retry step routed to 0 markers
   * - Release 1.1 round 2
     - 10:32:36
     - 26.5 min
     - setup -0.65 ps and hold -7.72 ps; 18 setup endpoints, 35 hold buffers, 184 nets routed again
   * - Release 1.1 round 3
     - 10:58:17
     - 25.7 min
     - setup +0.06 ps and hold +0.43 ps; 13 setup endpoints, 4 hold buffers, 28 nets routed again
   * - Final
     - 10:59:10
     - 0.9 min
     - 6_final.odb with release 1.1's sha256
   * - New RTL's synthesis, change list
     - 11:02:03
     - 2.9 min
     - 56,204 cells; the generated change list equal to eco/ifu_miss_changes.tcl, and 1_synth_eco.v written
   * - Frozen ECO round
     - 11:28:49
     - 26.8 min, of which the route 22.2 min at 36.1 GB peak
     - 42 cells of the change list and 7 delay cells; 109 nets routed from 379 markers to 0 in three iterations
   * - GDS
     - 11:29:49
     - 1.0 min
     -
   * - Views (four sessions side by side)
     - 11:34:36
     - 4.8 min
     -
   * - Sign-off run and own checks
     - 11:47:48
     - 13.2 min
     - SIGNOFF PASS
   * - In all
     -
     - 3 h 41 min
     -

The ECO itself, from the end of 6_final to its GDS, took 30.7 minutes, and the rebuild of release 1.1 2 hours 52 minutes.

The ECO round
-------------

The round (flow/frozen_eco.tcl, log build/flow/logs/eco.log) read 5_5_eco's database and SPEF, applied the 42 cells of eco/ifu_miss_changes.tcl (8 AND5, 8 NAND2, 10 inverters, 16 OR2) and read the design on the merged parasitics: placement estimates for the 97 nets that the change list touched (55 of them new, so absent from 5_5_eco's SPEF) and the extracted wires for every other net:

.. code-block:: text

   change list: 42 cells added
   worst slack max 3.50
   worst slack min 0.47
   hold: u_ftq.g_entry[15].start_q[43]$_SDFF_PN0_/SI at 0.47 ps gets a delay cell
   hold: u_ftq.g_stage[0].end_q[0]$_SDFF_PN0_/D at 5.70 ps gets a delay cell
   hold: u_line_out.line_even_data[189]$_SDFF_PN0_/D at 6.26 ps gets a delay cell
   hold: u_bank_even.u_data_0.u_macro/wd_in[1] at 7.74 ps gets a delay cell
   hold: u_bank_even.u_data_2.u_macro/wd_in[6] at 7.95 ps gets a delay cell
   worst slack min 6.42
   hold: u_bank_even.u_data_0.u_macro/wd_in[6] at 6.42 ps gets a delay cell
   hold: u_bank_even.u_data_2.u_macro/wd_in[1] at 6.72 ps gets a delay cell
   worst slack min 8.00
   7 delay cells for hold
   start cells: 70806 kept in place, 0 swapped to another threshold voltage; 49 cells added
   109 nets to route again

Setup read +3.50 ps on the merged parasitics, so no setup repair ran, and no clock net was split.
After the route the round read setup +3.01 ps and hold +7.06 ps on its own extraction; S13 read +8.8 ps and +8.0 ps.
The hold figures agree within 1 ps, and the round's setup figure is 5.8 ps below sign-off's, on the safe side.
Every slack and count of the round, and every figure of S13, equal those of the trial E9b and its sign-off S12 on a kept copy of CL10's build (runs/e9_frozen_eco.rst).

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S13
   * - Cells added
     - 49 (the 42 of the change list, 7 HB1xp67 delay cells)
   * - Cells removed, resized, moved
     - 0, 0, 0
   * - Nets rerouted
     - 347
   * - Kept: placement, pins, pin order, outline, ports, clock tree
     - 0 changes each

The frozen check counts 347 rerouted nets against the 109 that the round routed again (E9b and S12: the same 347). The likely cause is that the router, repairing the 379 markers that the new wires made, also moved wires of neighbouring nets; this was not traced net by net.

Release 1.1 against 1.2
-----------------------

.. list-table:: S10 (release 1.1, clean run CL10) against S13 (release 1.2, clean run CL12)
   :header-rows: 1

   * - Figure
     - S10
     - S13
   * - Setup, `func`, SS / TT / FF
     - +10.0 / +145.4 / +208.9 ps
     - +8.8 / +145.5 / +209.4 ps
   * - Setup, `shift`, SS / TT / FF
     - +4,977 / +5,247 / +5,370 ps
     - +4,977 / +5,247 / +5,371 ps
   * - Hold, both modes, SS / TT / FF
     - +7.2 / +5.8 / +1.3 ps
     - +12.8 / +13.5 / +8.0 ps
   * - Removal, `shift`, SS / TT / FF
     - +168.7 / +104.9 / +72.8 ps
     - +168.7 / +105.0 / +73.2 ps
   * - Recovery, `func`, SS
     - not in CL10's record
     - +490.4 ps
   * - Port skew, `clk` at SS
     - 49.2 ps
     - 49.1 ps (limit 58.8)
   * - Mean clock arrival `clk` / `axi_clk`, SS
     - 364.2 / 370.3 ps
     - 364.2 / 370.4 ps
   * - Mean clock arrival `clk` / `axi_clk`, FF
     - 217.3 / 221.7 ps
     - 217.2 / 221.8 ps
   * - Clock slew at TT
     - 50.9 ps
     - 50.9 ps (limit 60)
   * - Data slew at SS
     - 0.3165 ns
     - 0.3165 ns (limit 0.32)
   * - Placed cells, logic cells, registers
     - 64,874, 47,712, 9,508
     - 64,923, 47,754, 9,508
   * - Hold buffers
     - 7,299 HB4xp67
     - 7,299 HB4xp67 and 7 HB1xp67
   * - SLVT share
     - 7.9%
     - 7.9%
   * - Wire, vias
     - 656,919 um, 670,176
     - 657,323 um, 670,941
   * - IR drop, worse rail
     - 2.46% (17.2 mV, VSS)
     - 2.46% (17.2 mV, VSS)
   * - Power on the workload (estimate)
     - 70.9 mW
     - 70.9 mW
   * - Synthesized netlist (`files.synth`)
     - 56,162 cells (release 1.1's RTL)
     - 56,204 cells (release 1.1's netlist with the change list)
   * - `make signoff` time
     - 3 h 29 min
     - 3 h 41 min, of which the ECO 31 min

.. list-table:: Stage times of CL10 (release 1.1) and CL12 (release 1.2), minutes, both on the AMD EPYC machine kind
   :header-rows: 1

   * - Stage
     - CL10
     - CL12
   * - Synthesis, floorplan
     - 2.3, 1.2
     - 2.1, 1.3
   * - Global placement, scan and placement
     - 10.3, 1.1
     - 9.8, 1.1
   * - Clock trees, shift hold
     - 9.5, 1.2
     - 8.7, 1.3
   * - Global route
     - 3.2
     - 3.6
   * - Detailed route
     - 61.6
     - 51.8
   * - Release 1.1 rounds
     - 42.7, 28.3, 28.0
     - 39.5, 26.5, 25.7
   * - Final, GDS
     - 1.3
     - 0.9 (final), 1.0 (GDS after the ECO)
   * - New RTL's synthesis and change list, frozen ECO round
     - -
     - 2.9, 26.8
   * - Views
     - 4.9
     - 4.8
   * - Sign-off run with the own checks
     - 13.7
     - 13.2

1.2 takes back the hold margin that 1.1 gave away: +8.0 ps at FF against +1.3 ps, and +12.8 and +13.5 ps at SS and TT against +7.2 and +5.8, with 7 delay cells placed from the extracted wires.
It gives up 1.2 ps of setup at SS, where the worst path now ends through a new OR gate.
Every other figure is within 0.5 ps, 0.1%, or one cell type of S10.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
     - Cause
   * - Setup, `func`, SS
     - +8.8
     - `u_bank_odd.f2_row[88]` to `u_miss.written[15]/D` through `eco_written_or_15`
     - The odd bank's F2 row register drives the beat-written logic of miss register 7 (`written[15]` is its second beat), and the change list puts an OR2 after that logic, on the register's D input. S10's worst path, the MSHR address compare into the odd tag macro's `wd_in[101]`, is untouched and no longer the worst
   * - Setup, `func`, TT and FF
     - +145.5 and +209.4
     - `l2_req_ready` to `u_miss.u_gate_request.u_icg/ENA`
     - The south input budget (640 ps) into the enable of the request clock gate, as in S10
   * - Setup, `shift`, SS, TT, FF
     - +4,977, +5,247, +5,371
     - `rst_n` to `u_ftq.g_entry[17].u_gate.u_icg/ENA` (SS) and to `u_ftq.g_entry[17].start_q[10]/D` (TT, FF)
     - Functional paths at the 10 ns shift clock
   * - Hold, both modes, SS and TT
     - +12.8 and +13.5
     - `u_ftq.head[0]` to `u_line_gen.g_odd_line[16]/SI`
     - A scan step between neighbouring registers on one chain
   * - Hold, both modes, FF
     - +8.0
     - `u_bank_even.f2_data[331]` to `u_line_out.line_even_data[331]/D`
     - The line data's pass from the bank's F2 register to the output register, a short path held at the round's own hold target of 8 ps. The FTQ scan step of S10 (`start_q[43]/SI`, +1.3 ps) now has a delay cell and reads +20.2 ps or more
   * - Removal, `shift`, SS, TT, FF
     - +168.7, +105.0, +73.2
     - `rst_n` to `u_rst_sync.stages[1]/RESETN`
     - In `shift`, `test_mode` gives the tester `rst_n` directly, as in S10
   * - Recovery, `func`, SS, TT, FF
     - +490.4, +696.3, +805.8
     - `rst_n` to `u_rst_sync.stages[0]/RESETN`
     - The synchroniser's first stage against the input budget
   * - Output setup and hold, `func`
     - +148.8 (SS) and +21.9 (FF)
     - `u_miss.l2_req_prefetch` to `l2_req_prefetch`; `u_fill_pipe.fill_out[112]` to `lsu_fill_out[112]`
     - The south output budget, and the pass-through register straight to its pin, as in S10

Paths through the new cells
---------------------------

scripts/eco_paths.tcl times the worst setup and hold path through the output of each of the 49 added cells in mode `func`, one corner a session, on CL12's final database with the mode's SDC and S13's own extraction (build/signoff/full/parasitics/SS.spef, TT.spef and FF.spef, EP_SPEF).
It was run by hand after S13 (EP1); `make eco-paths`, added afterwards, wrote the same three files byte for byte on the same database, and the table groups the cells by their part in the change.
On release 1.1's database, which has no added cell, the script stops with `no eco_* cell in build/flow/6_final.odb`.

.. list-table:: Worst slack through the added cells (ps), CL12's database on S13's parasitics
   :header-rows: 1

   * - Cells
     - Setup SS
     - Setup TT / FF
     - Hold SS / TT / FF
     - Worst endpoints
   * - 16 OR2 on the `written` inputs (`eco_written_or_*`)
     - +8.8
     - +350.5 / +524.6
     - +111.0 / +73.8 / +50.8
     - setup `u_miss.written[15]/D` (SS), hold `u_miss.written[6]/D`
   * - 8 NAND2 on the resend nets (`eco_resend_*`)
     - +66.0
     - +370.7 / +537.6
     - +109.9 / +72.1 / +48.5
     - setup `u_miss.written[1]/D`, hold `u_miss.refused[12]/D`
   * - 8 AND5 of the new assignment (`eco_abandon_and_*`)
     - +121.6
     - +414.1 / +573.2
     - +127.0 / +79.0 / +51.2
     - setup `u_miss.written[1]/D`, hold `u_miss.written[9]/D`
   * - 10 inverters (`eco_settled_inv_*`, `eco_failed_inv_*`)
     - +121.6
     - +414.1 / +573.2
     - +127.0 / +79.0 / +51.2
     - as the AND5 that they feed
   * - 7 HB1xp67 delay cells (`eco_hold_*`)
     - +357.8
     - +440.4 / +485.4
     - +48.6 / +30.4 / +20.2
     - setup `u_ftq.g_stage[0].end_q[0]/D`, hold `u_ftq.g_entry[15].start_q[43]/SI` (SS, TT) and `u_line_out.line_even_data[189]/D` (FF)

The worst setup path through a new cell at SS, +8.81 ps, is S13's worst setup path and equals its slack.
Every new logic cell has 48 ps of hold or more at FF, and every delay cell 20 ps or more, so the hold target of 8 ps binds only at endpoints that no new cell reaches.
With the SPEF that the view sessions extract from the same database (build/flow/views_func_slow.spef, the script's default), the same path reads +5.49 ps, 3.3 ps worse than on S13's parasitics; the hand-off SPEF and the timing models are written on that extraction, so they are pessimistic on this path, and the difference between the two extractions was not traced further.

Timing models
-------------

The views of 77e5e78 were written from build/eco/6_final.odb and compared with the block by `make check-views`.
The figures are the median and range of the model's slack minus the block's over the ports compared, from build/checks/timing_model/*.rpt; a positive difference is optimistic.

.. list-table:: Model slack minus block slack in S13's views (ps)
   :header-rows: 1

   * - Ports, side
     - SS
     - TT
     - FF
   * - 957 inputs, setup
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 955 inputs, hold
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 1,745 outputs, setup
     - +0.2 (+0.1 to +0.4)
     - +0.2 (+0.1 to +0.4)
     - +0.2 (+0.1 to +0.4)
   * - 1,745 outputs, hold
     - -0.4 (-0.6 to -0.1)
     - 0.0 (-0.3 to +0.1)
     - -0.2 (-0.4 to -0.1)

The inputs now include `rst_n` and `axi_rst_n` (957 setup comparisons against 955 in S10), whose arcs are written from the block's own paths (37db8a7): at SS the model reads 480.948 ps on `rst_n` where the block reads 480.948 ps, and 1,599.145 ps on `axi_rst_n` where the block reads 1,599.145 ps, against 319 and 322 ps of optimism in S10's views.
The outputs read within 0.4 ps of the block, with 9f01a1b's tables, against +2.6 to +6.2 ps in S10's.

The release run
---------------

R13 is `make release` (`signoff run signoff/ifu_eco.toml --release --out build/signoff/release`) in CL12's clone, on CL12's database, started at 12:15:57 after S13 and ended at 12:29:58, 14 minutes.
It ran every check with the release bars, and `record` compared the 18 recorded figures with the `ifu_eco` rows that S13 had written to runs/signoff.csv:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 175 s
   PASS  slack        45 of 45 items passed, 128 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ifu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock is not applicable in the clone, as in S13; in the project's own checkout `signoff lock` reads `LOCK PASS` (0 of 1 locked files missing or changed).

What was not run
----------------

DRC ran the kit's 258 rules on 103 of the die's 512 windows, as `signoff` draws them, with 0 violations, and left 146,645 markers of the classes that stock blocks also break unjudged (S10: 146,643).
Equivalence compared the layout with release 1.1's synthesized netlist plus the change list (build/eco/1_synth_eco.v), not with a fresh synthesis of the new RTL, which left 8 tag parity inputs undecided at the check's fixed conflict limit in S11 (runs/e9_frozen_eco.rst).
The comparison with the new RTL proved 9,506 of 9,513 register next states and 1,634 of 1,642 macro inputs, and 15 of 31,908 points rest on 64 random runs of 20,000 cycles.
The protocol models were not run in CL12; their figures are M1's, on the same model files (doc/models.rst).
Paths through the SRAM macros and the power figure rest on the macros' typical-only models with a 10% derate, so they are estimates.
The table of paths through the new cells was made by scripts/eco_paths.tcl after CL12's make, as said above; it is not part of `make signoff`.
