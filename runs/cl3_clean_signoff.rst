CL3: make signoff from a clean clone
====================================

CL3 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of 97a4054, with build/ a link to a folder of its own: the frozen RTL (f3eb025) at the outline fixed at the freeze, timing-driven placement, the V9 via kept on M7 and the ECO stage that takes DRT-1231 cells from the router's message.
It started at 01:20 and ran every stage through detailed routing unattended.
The first ECO round routed clean and then stopped, and the run went on from that stage at 1cac658, which changes only flow/eco.tcl among the stages' inputs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - The netlist of every clone since d4ae323, byte for byte
   * - Floorplan, macros, taps, grid, pins
     - 2 min
     - 313.74 x 156.87 um, 45.9% at the floorplan; every stage equal to CI5's
   * - Global placement
     - 19.4 min
     - Timing-driven, two reweighting points
   * - Placement
     - 2 min
     - Setup +1.31 ps, 22,303 um2 (46%)
   * - Clock trees
     - 12 min
     - `clk` insertion 388.6 ps and `axi_clk` 395.9 ps at SS (226.9 and 237.5 ps at FF); setup -74.1 ps on 82 endpoints repaired to +0.01 ps; hold -96.8 ps on 6,595 endpoints, mostly scan steps, repaired to the 10 ps margin with 6,544 buffers; 23,445 um2 (49%)
   * - Shift hold
     - 2 min
     - +10.3 ps
   * - Global route
     - 5 min
     - Overflow removed in 3 extra iterations, 22.7% of the resources used, 776,829 um; setup -41.8 ps and hold -25.2 ps on its parasitics, repaired to +0.50 ps and +5.24 ps with 139 hold buffers
   * - Detailed route
     - 84 min on 14 threads, 37.1 GB at peak
     - 0 markers after the last iteration (23,294 after the first, 5,121 after the second), 654,302 um, 663,241 vias
   * - ECO round 1, first try (97a4054)
     - 63 min
     - On the extracted wires setup -3.06 ps and hold -13.60 ps; 52 clock nets split, 96 setup endpoints repaired, 292 hold buffers, 757 nets routed again to 0 markers; then stopped (ODB-0269)

   * - ECO round 1, second try (1cac658)
     - 50 min
     - The same repair as the first try, to the number (52 clock nets split, 96 setup endpoints, 292 hold buffers, 757 nets routed again), and 0 markers; 23,573 um2 (49%)
   * - ECO round 2 (1cac658, rerun from its start at 8f31f55)
     - 41 min
     - On the first round's extracted wires: setup -11.44 ps, hold -27.74 ps; 5 more clock nets split (57 in all), 9 setup endpoints repaired with 6 Vt swaps, 245 hold buffers, 515 nets routed again to 0 markers; 23,599 um2
   * - Final, GDS, views (a9201fd)
     - 6 min
     - Pin orders equal to doc/pins, written from the first round's database (pins do not move after 2_5)
   * - Sign-off S5 (a9201fd)
     - 20 min
     - FAIL on slack, clocks and electrical (below)
   * - Port clocks, 5_5_port_clocks (39d9eec)
     - 45 min
     - 3 balancing buffers out, 4 buffers in, 170 hold buffers out and 591 in, 1,327 nets routed again to 0 markers

The first ECO round's last lines, on its first try:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR ODB-0269] Unable to open $build/${output}_drc.rpt to write markers
   Error: eco.tcl, 285 detailed route failed on try 1: ODB-0269

flow/eco.tcl of 97a4054 gave `tee -variable route_log` the route command in braces, and tee runs its command without substituting variables, so the router got the literal file name.
A test of the retry logic with a stand-in for `detailed_route` had not used the arguments, so it passed.
1cac658 passes the command as a list.
The stamps of every earlier stage still matched after the change, so `make signoff` went on from the first ECO round.

At the end of the first round its own report, from one extraction with both corners loaded, read +1.14 ps of setup and +5.01 ps of hold, so that report is no guide; the second round's figures above are read per corner from the written parasitics.

S5: the first sign-off run
--------------------------

`make signoff SIGNOFF_ARGS=--record` went on from the second round at a9201fd, and `signoff run` ended:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 177 s
           fail slew/func/SS: 2 pins over; worst wire2472/A 0.36 ns (at most 0.32), hold19302/Y 0.3537 ns (at most 0.32)
   FAIL  slack        40 of 45 items passed, 182 s
           fail setup/func/SS: -0.11772 ns (at least 0), bp_start_0[23] to u_line_gen.g_even_line[52]$_SDFF_PN0_/D; 28 of 20729 endpoints miss, by 1.265 ns in all
           fail hold/func/FF: -0.008517 ns (at least 0), u_ftq.g_entry[13].start_q[14]$_SDFF_PN0_/QN to u_ftq.g_entry[14].start_q[14]$_SDFF_PN0_/SI; 4 of 20727 endpoints miss, by 0.01397 ns in all
   FAIL  clocks       14 of 16 items passed, 1172 s
           fail port_skew/func/SS/clk: 0.08519 ns (at most 0.0588), u_line_gen.g_odd_line[52]$_SDFF_PN0_/CLK at 0.4543, mean 0.3691; 597 of 2462 port registers over
           fail port_skew/func/TT/clk: 0.064198 ns (at most 0.0588), u_line_gen.g_odd_line[52]$_SDFF_PN0_/CLK at 0.3397, mean 0.2755; 208 of 2462 port registers over
   SIGNOFF FAIL ifu (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, routing, IR drop, the bench, coverage and mutants passed, and so did every own check except `make check-reset-x`, which did not run (below).

The three failures have one cause.
The clock arrivals of the port registers at SS, read from the run's own timing files (sink lines of timing/func/SS/sta.tsv, against the mean of all 9,435 `clk` registers, 369.1 ps), fall into groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival (ps)
     - Clock path
   * - `u_line_gen.g_even_line`, `g_odd_line`, `g_*_older`
     - 128
     - 446.7 to 454.3
     - `delaybuf_28`, `delaybuf_29`, `clkbuf_leaf_19_clk`, `delaybuf_21`, `delaybuf_22`, then each group's clock gate
   * - `u_bank_even.f2_frame`, `f2_tlb_*`
     - 38
     - 439.9 to 442.4
     - the same, to the frame clock gate
   * - `u_ftq.commit_info_0`, `commit_info_1`
     - 128
     - 432.3 to 434.7
     - `delaybuf_28`, `delaybuf_29`, 100 um of wire to `delaybuf_27`, then the clock gate
   * - `u_miss.fill_q_*`
     - 303
     - 290.3 to 305.7
     - `max_length11987`, `clkbuf_leaf_18_clk`, then the fill clock gate
   * - `u_miss.l2_req_*`
     - 46
     - 316.2 to 326.4
     - within the limit by 6 ps

The tree builder had put its balancing buffers (`delaybuf_*`) above the clock gates of the first three groups, and CTS's own balancing step in flow/cts.tcl takes them out only on the ungated tree.
With their registers clocked 64 to 85 ps after the mean, the west inputs into the line registers needed up to 80 ps of hold delay, and the ECO rounds put HB4xp67 cells at the input ports, where each drives 15 fF of wire.
Those cells are the two data slews over 0.32 ns, and with 230 to 260 ps of delay they cost the other registers on the same inputs their setup (`bp_start_0[23]`, 28 endpoints).
The four hold misses on the FTQ scan inputs lie behind the entry clock nets that the second round split; the round repaired hold while those nets had no parasitics, and it read them 13 ps better than sign-off did.

`make check-reset-x` did not run.
`check-scan-final` builds the cell models in a make of its own beside the other checks, both makes wrote build/checks/cells/asap7_L.v.new at once, and the second `mv` found no file.
9034e56 gives each writer its own temporary file.

5_5_port_clocks
---------------

flow/port_clocks.tcl (39d9eec) is a stage after the second ECO round, on its extracted wires.
It finds the port registers of `clk` by query (the fan-out of every data input and the fan-in of every data output), and moves each port register that lies more than 55 ps from the mean in the flow's own SS timing (about 9% above sign-off's, so about 50 ps in sign-off's) back towards it.
Above a late register the lowest balancing buffer whose branch holds no macro comes out; above an early one, BUFx12 cells go in at the highest driver whose branch holds no register after the mean.
The hold buffers ahead of every register that moved earlier come out, and repair runs with margins of 5 ps for setup and 8 ps for hold, wider than the ECO rounds', because the changed nets have no parasitics until they are routed.

.. code-block:: text

   9435 clk registers, mean arrival 402.2 ps at the slow corner
   2454 port registers on clk
   delaybuf_22_clk out (29.1 ps): 166 registers from 77.0 to 94.4 ps after the mean
   delaybuf_27_clk out (55.0 ps): 128 registers from 68.6 to 71.3 ps after the mean
   delaybuf_21_clk out (32.2 ps): 166 registers from 47.9 to 65.4 ps after the mean
   3 buffers after u_miss.u_gate_fill_q.u_icg: 303 registers from 86.5 to 69.4 ps before the mean
   1 buffers after clkbuf_leaf_16_clk: 142 registers from 59.8 to 24.1 ps before the mean
   170 hold buffers ahead of registers that moved earlier taken out
   [INFO RSZ-0032] Inserted 591 hold buffers.
   1327 nets to route again

The route ended with no marker after seven iterations.
`remove_buffers` inside the incremental route stopped with GRT-0703 on the net that an earlier removal had merged, so the stage edits the database directly.
The stage's route part repeats flow/eco.tcl's; the two are kept apart so that CL3's ECO rounds, whose stamps match, are not run again.

S6: sign-off after the first port-clock stage
---------------------------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 207 s
   FAIL  slack        42 of 45 items passed, 213 s
           fail setup/func/SS: -0.14628 ns (at least 0), bp_start_0[23] to u_line_gen.g_even_line[52]$_SDFF_PN0_/D; 24 of 20729 endpoints miss, by 2.117 ns in all
           fail hold/func/FF: -0.002063 ns (at least 0), u_ftq.g_entry[5].info_q[8]$_SDFF_PN0_/QN to u_bank_even.f2_row[85]$_SDFF_PN0_/SI; 1 of 20727 endpoints miss, by 0.002063 ns in all
   PASS  clocks       16 of 16 items passed, 1359 s
           port_skew/func/SS/clk 0.04793 ns (at most 0.0588), u_fill_pipe.fill_out[84]$_DFF_P_/CLK at 0.3228, mean 0.3707; 0 of 2462 port registers over
   SIGNOFF FAIL ifu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The port skew fell from 85.2 to 47.9 ps and the slews are gone, and every own check passed, `make check-reset-x` among them.
All 24 setup misses start at `bp_start_0[23]` or `bp_start_0[29]` and end at even-bank line registers, and each path runs through a new HB4xp67 (`hold19859`, `hold19948`) at the input port with 222 ps of delay, since it drives 11 fF of wire to the buffer that fans the bit out.
The stage had read only the extracted parasitics, so the output net of each new cell had none, and hold repair took the cell for a short one.
f226f2e made placement estimates first and read the extracted parasitics over them, which gives the same slack on 5_4_eco's wires (-94.49 ps setup and -10.43 ps hold in the flow's own timing, both ways).
Its run stopped at the first repair with `[ERROR EST-0104] inconsistent parasitics state`, because the stage's edits came after the estimates and left the estimator with invalid nets.
09aa591 makes the estimates after the edits, reads the extracted parasitics over them, and moves every net whose pins change to a new net, so that the old net's wires are not read onto it.
A dry run of it on 5_4_eco reached repair without the error and took setup from -42.3 ps to +6.7 ps, and the stage then ran again from 5_4_eco.

S7: sign-off after the second port-clock stage
----------------------------------------------

The stage ran again at 09aa591 with the placement estimates: 395 hold buffers, 1,744 nets routed again to 0 markers.
The flow's own figures on its extracted wires (final.tcl of 4b44945, which now reads the last stage's parasitics with propagated clocks) were -31.7 ps of setup and -30.3 ps of hold.
`signoff run` ended:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 58 s
           fail unread_input: 49 unread inputs not listed under [[allow]] what = "unread_input": bp_start_0[20], bp_start_0[23], bp_start_0[29], bp_start_0[31], bp_start_0[39] and 44 more
   FAIL  slack        38 of 45 items passed, 182 s
           fail setup/func/SS: -0.023672 ns (at least 0), u_bank_even.f2_row[6]$_SDFF_PN0_/QN to u_line_gen.failed_pending$_SDFF_PN0_/D; 4 of 20729 endpoints miss, by 0.04493 ns in all
           fail hold/func/FF: -0.028285 ns (at least 0), u_bank_even.f1_replay$_SDFF_PN0_/QN to u_bank_even.f2_tlb_miss$_SDFF_PP0_/D; 5 of 20727 endpoints miss, by 0.06342 ns in all
   FAIL  equiv        5 of 6 items passed, 221 s
           fail registers: 104 of 9508 registers' next states differ from the synthesised netlist: u_bank_even.f2_frame[0], u_bank_even.f2_frame[10], u_bank_even.f2_frame[13], u_bank_even.f2_frame[14], u_bank_even.f2_frame[15] and 99 more
   PASS  clocks       16 of 16 items passed, 1112 s
   SIGNOFF FAIL ifu (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Gate simulation, the RTL comparison, power and IR drop failed on the same 49 ports: the netlist had them unconnected, so the workload stopped at cycle 80.
The stage had moved each input port whose hold buffer it took out onto a net of a new name, and write_verilog writes a port only when its net has the port's name (the DEF had `- bp_start_0[23] + NET port_clocks_net_39`).
The layout itself was whole: LVS, DRC and routing passed.
Setup and hold missed on the registers whose clocks the stage had moved: with placement estimates on the changed clock nets, the stage read them 30 ps from where they came out once routed.
One data slew read 0.3207 ns against 0.32.

5_6_close
---------

flow/eco_close.tcl (6bae282, b9d07b8) is a last round on 5_5's extracted wires.
It first gives each port's net the port's name again, which keeps every wire, and then repairs slew, setup (5 ps margin) and hold (8 ps margin) with placement estimates only on the nets that it changes, and routes them.
The renaming belongs in flow/port_clocks.tcl, which should keep a port's net, and sits in the next stage so that CL3's 5_5 is not run again.
A dry run on 5_5 found 9 setup endpoints (repaired with 9 Vt swaps and one clone, to +6.2 ps) and 23 hold endpoints (19 buffers, to +8.0 ps).

The round found 9 setup endpoints and 23 hold endpoints on the extracted wires, as the dry run did, and routed the changed nets to 0 markers in 38 minutes.
On its own extraction the flow read +6.89 ps of setup and +3.33 ps of hold.

S8: SIGNOFF PASS
----------------

`make signoff SIGNOFF_ARGS=--record` went on from 5_6_close at b9d07b8, and `signoff run` ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        45 of 45 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 1186 s
   SIGNOFF PASS ifu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it; the locked limits are included by signoff/ifu.toml and `signoff lock` passes in the project's own checkout.
Every own check passed in the same make: `check-scan-final` (8 chains, 1,604 shift cycles), `check-reset-x`, `check-clocks` (`axi_clk` minus `clk` 5.4 ps at SS and 1.2 ps at FF), `check-final` (45.9% at the floorplan, SLVT 7.9% of 65,295 cells), `check-internal` (9 runs) and `check-views` (both SDC files, the abstract, and the three timing models with 0 ports outside the tolerance), and the pin orders of the views matched doc/pins.

Worst paths of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
     - Cause
   * - Setup, `func`, SS
     - +1.6
     - `bp_end_0[1]` to `u_line_gen.g_even_line[57]`
     - An enqueue at the pins goes straight to the line registers: the end-offset compare and a select that fans out through three buffers to 103 loads. The even line registers are still clocked 20 to 30 ps after the mean after the port-clock stage
   * - Setup, `func`, TT and FF
     - +136.1 and +205.8
     - `bp_end_0[2]` to `u_line_gen.g_even_line[27]`
     - The same path
   * - Setup, `shift`, SS, TT, FF
     - +4,958, +5,231, +5,356
     - `rst_n` into the FTQ entries
     - Functional paths at the 10 ns shift clock
   * - Hold, both modes, FF
     - +7.4
     - `u_ftq.g_entry[20].start_q[22]` to `u_ftq.g_entry[17].start_q[22]/SI`
     - A scan step between neighbouring FTQ entries on different entry clocks, repaired to the 8 ps margin of the last round
   * - Hold, both modes, TT
     - +14.7
     - `u_miss.g_buffer[0].g_slot[0].data_q[191]` to `u_miss.g_buffer[1].g_slot[1].data_q[85]/SI`
     - A scan step in the fill buffer
   * - Hold, both modes, SS
     - +25.4
     - `u_ftq.g_entry[4].start_q[13]` to `u_ftq.g_entry[10].start_q[45]/SI`
     - A scan step between FTQ entries
   * - Removal, `shift`, FF
     - +1.8
     - `rst_n` to `u_rst_sync.stages[0]`
     - In `shift`, `test_mode` gives the tester `rst_n` directly, and the path runs from the pin to the synchroniser's first stage

.. list-table:: S5 against S8
   :header-rows: 1

   * - Figure
     - S5 (after the ECO rounds)
     - S8 (after the port-clock stage and the last round)
   * - Setup, `func` SS
     - -117.7 ps, 28 endpoints
     - +1.6 ps
   * - Hold, FF
     - -8.5 ps, 4 endpoints
     - +7.4 ps
   * - Port skew, `clk` at SS
     - 85.2 ps, 597 of 2,462 port registers over 58.8
     - 47.6 ps, none over
   * - Data slew at SS
     - 0.36 ns, 2 pins over 0.32
     - 0.310 ns, none over
   * - Clock slew at TT
     - 42.6 ps
     - 42.6 ps
   * - IR drop
     - 2.46%
     - 2.46% (17.2 mV, VSS)
   * - Power on the workload
     - 70.9 mW
     - 70.9 mW (estimate)
   * - Placed cells, utilization
     - 64,667, 49.0%
     - 65,295, 49.1%
   * - Wire, vias
     - 655,071 um, 669,000
     - 655,886 um, 671,724

What was not run: an uninterrupted `make signoff` of b9d07b8 from an empty build folder.
CL3 started at 97a4054 and was resumed at each later commit that changed a stage's script, from the first stage whose content stamp changed, so every stage of the signed database ran from the script that b9d07b8 holds.
Synthesis and the stages through placement were shown to repeat byte for byte (runs/rb1_rebuild.rst); the stages after them were not run twice.
The setup margin at SS is 1.6 ps and the shift-mode removal margin 1.8 ps, so a rebuild whose routing differs could miss by a few picoseconds.
flow/port_clocks.tcl renames the nets of ports whose hold buffers it removes, and eco_close.tcl names them back; port_clocks.tcl and eco_close.tcl repeat the routing part of eco.tcl.
Both belong in one ECO script, which needs the ECO rounds to run again.
