E8: one ECO script on CL4's detailed-routed database
=====================================================

flow/eco.tcl is now the only script that edits a routed database.
flow/port_clocks.tcl and flow/eco_close.tcl are removed (be6b416), the route goes from 5_2_detail_route through 5_3_eco and 5_4_eco to 6_final, and flow/final.tcl reads 5_4_eco's DEF and SPEF.
Those two scripts renamed every net whose pins they changed and named the port nets back afterwards, because of the order in which parasitics were read (runs/cl3_clean_signoff.rst, S6 and S7).
A round of flow/eco.tcl (91ed201) now splits the slow clock nets and applies its change list first, then makes placement estimates, and then reads for each corner one SPEF that holds the stage before's extracted sections of every net whose pins did not change and the estimator's sections of every net whose pins did.
No net is renamed.
Setup is repaired to 5 ps and hold to 8 ps, the margins of CL3's last round, since these rounds are now the last edits before sign-off.

E8 copied CL4's 5_2_detail_route.odb, .def and .spef into a build folder of its own and ran one round on them (ECO_INPUT=5_2_detail_route, ECO_OUTPUT=5_3_eco), with openroad and the router on 8 threads.
Before it, two dry runs of the repair part were made with a copy of the script that stops before filler placement and routing, one of them with the change list tests/cases/eco/one_buffer.tcl.

Reading the parasitics
----------------------

The first dry run read, over the estimates, a copy of the extracted SPEF without the sections of the 76 changed nets that it holds.
Every changed net then had no wire at all: `clock_split_net_0`, with seven clock buffers over 16 um, read 4.32 fF of pins and 0.0000 of wire, and the worst slack went from -3.06 ps of setup and -13.60 ps of hold on the extracted wires to -42.97 ps and -53.37 ps.
A test on one signal net showed the cause: OpenSTA replaces a corner's parasitics on each `read_spef`, so the estimates are gone after the read, and a second read of estimated sections took the extracted wires of every other net away in turn.

The script therefore writes the estimates as SPEF (`estimate_parasitics -placement -spef_file`), and for each corner copies the extracted SPEF without the changed nets' sections and appends the estimated sections of those nets, scaled to the extracted file's units.
Nets in the extracted SPEF are index references into its name map, and both files escape dots and brackets, so names are compared without backslashes.
On CL4's database the estimates and the extraction agree on the whole: over every net, the estimated capacitance is a median 1.05 times the extracted one on clock nets (1,752 nets) and 1.07 times on signal nets (56,540).

Dry runs
--------

.. list-table:: Repair on CL4's 5_2_detail_route
   :header-rows: 1

   * - Figure
     - Earlier round (b9d07b8, CL4's log)
     - First dry run (extracted copy only)
     - Second dry run and E8 (91ed201)
   * - On the extracted wires, before any edit
     - -3.06 ps setup, -13.60 ps hold
     - the same
     - the same
   * - Clock nets split
     - 52
     - 52
     - 52
   * - Changed nets at the read (in the extracted SPEF)
     - none read again (EST-0027, no parasitics on them)
     - 130 (76)
     - 130 (76 left out, 128 estimated)
   * - Slack when repair starts
     - -22.8 ps setup, -56.9 ps hold
     - -42.97 ps, -53.37 ps
     - -20.05 ps, -35.64 ps
   * - Setup repair
     - 96 endpoints, 16 cells resized
     - 369 endpoints, 55 resized, 8 buffers
     - 46 endpoints, 5 resized, 4 buffers, to +9.34 ps
   * - Hold repair
     - 265 endpoints, 292 buffers (+0.1% area)
     - 691 endpoints, 204 buffers reported
     - 1,224 endpoints, 17 resized, 40 buffers reported, to +8.01 ps (+0.5% area)
   * - Cells and nets added, nets gone
     - -
     - 714 nets added, none gone
     - 1,148 cells and 1,148 nets added, none gone
   * - Cells that kept their places
     - -
     - 69,961; moved 3 resized cells and 41 clock drivers
     - 69,963; moved 1 resized cell and 41 clock drivers
   * - Nets routed again
     - 757
     - 1,578
     - 2,330
   * - Slack after repair (estimates on changed nets)
     - -
     - +6.99 ps setup, +8.01 ps hold
     - +4.50 ps setup, +8.01 ps hold

Neither dry run nor E8 logged EST-0104 or any warning from the reads.
After the second dry run's read the split and changed clock nets carried estimated wire (`clock_split_net_0` 6.03 fF, `clknet_4_10__leaf_u_ftq.g_entry[23].entry_clk` 4.81 fF), unchanged nets kept their extracted wire (`_00508_` 12.14 fF), and the output nets of new hold cells had estimated wire after repair (`net19975` 0.058 fF, `net19973` 0.157 fF).
Every net name of the database before the round is still there after it.

Hold repair reports 40 buffers in RSZ-0032 and in its table, but the round adds 1,148 cells: the 52 split drivers, the 4 setup buffers and 1,092 cells named `hold*`, each with a net of its own.
Whether the earlier round's 292 was counted the same way was not checked, but its area grew by 0.1% against E8's 0.5%, which fits about 290 HB4xp67 cells against about 1,090.
The worst hold endpoints lie at the inputs of the odd bank's data macros (`u_bank_odd.u_data_1.u_macro/wd_in[126]`, -35.6 ps).

Where the 1,224 hold endpoints come from was traced afterwards (HT1) with a copy of flow/eco.tcl that stops where repair starts, on CL4's 5_2_detail_route, one session on 8 threads beside CL5's placement.
It listed every FF hold endpoint under 10 ps on the extracted wires alone and again at the start of repair:

.. list-table:: FF hold endpoints under the margin (HT1)
   :header-rows: 1

   * - Endpoints
     - Under 5 ps
     - Under 8 ps
   * - Extracted wires of 5_2, before any edit
     - 111
     - 218
   * - Start of repair, after the splits, changed nets on estimates
     - 982
     - 1,224

Two causes add up.
The round repairs to 8 ps where the earlier first round repaired to 5 ps, which doubles the endpoints on the extracted wires alone.
The larger part comes from the clock nets that the round changes, which are now timed on their estimates: of the 1,224 endpoints 634 are write-data and address pins of the ten macros and 590 are registers (324 in the FTQ).
Over the endpoints in both lists the required time at the even bank's data macros rose by 17.2 to 19.3 ps (46 pins of `u_data_0` by 19.3 ps), at the FTQ by up to 46.8 ps and at the output registers by up to 22.6 ps, with the arrivals nearly unchanged, so their capture clocks arrive later on the estimated clock nets than on the extracted ones before the splits.
The earlier round timed the same nets with no wire at all (EST-0027), so their clocks read early there and its repair saw fewer hold misses, and its second round then found -27.74 ps of hold on the extracted wires.

The change-list dry run added `eco_buffer_0` (BUFx2_ASAP7_75t_R) ahead of `_52754_/A` on `_00323_`, a net with 480 ps of setup and 89 ps of hold slack at that pin:

.. code-block:: text

   change list: net eco_net_0
   change list: eco_buffer_0 (BUFx2_ASAP7_75t_R) near 22.5 154.7
   change list: eco_buffer_0/A on _00323_
   change list: eco_buffer_0/Y on eco_net_0
   change list: _52754_/A on eco_net_0
   slow: 132 nets changed before repair, 77 left out of the extracted wires, 130 estimated
   69963 cells kept their places, moved: resized 1 {clock drivers} 41
   2332 nets to route again
   1149 nets added, 0 gone:

`_00323_` and `eco_net_0` were read with estimates (0.33 fF and 0.04 fF of wire), and the repair was the same as without the list.
Every placed cell that was neither resized nor a moved clock driver kept its place, and legalisation moved the 1,195 free cells 1,169.0 um in all against 1,168.8 um without the list, so the new buffer went into a free site within about 0.2 um of its point.

The round
---------

E8 started at 23:35 and wrote 5_3_eco.odb, .def and .spef at 01:43, 2 h 8 min in all.
Repair gave the second dry run's figures to the number, and the router needed no second try (no DRT-1231):

.. code-block:: text

   69963 cells kept their places, 1148 added, moved: resized 1 {clock drivers} 41
   2330 nets to route again
   1148 nets added, 0 gone:
   [INFO DRT-0199]   Number of violations = 4753.
   [INFO DRT-0267] cpu time = 05:26:36, elapsed time = 00:45:56, memory = 31900.86 (MB), peak = 32704.87 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:14:24, elapsed time = 01:56:16, memory = 32223.29 (MB), peak = 33982.37 (MB)

The router's iterations left 4,753, 936, 855, 10 and 0 violations, and the marker file 5_3_eco_drc.rpt is empty.
A comparison of the two DEF files agrees with the round's own lines: of 70,005 cells (fill and decaps left out) 69,963 are where they were, 41 clock drivers and 1 resized cell moved, none is gone, and the 1,148 new cells are 1,075 HB4xp67 and 73 buffers (BUFx12, BUFx8, BUFx6f and BUFx2), the 52 drivers of the splits among them.
The nets went from 65,782 to 66,930, and every earlier name is still there.

.. list-table:: E8 against the stage before and the earlier round
   :header-rows: 1

   * - Figure
     - 5_2_detail_route (CL4)
     - Earlier first round (CL3, b9d07b8's script)
     - E8, 5_3_eco
   * - Setup at SS, on the round's own extracted wires read per corner
     - -3.06 ps
     - -11.44 ps
     - -29.41 ps (1 endpoint)
   * - Hold at FF, the same
     - -13.60 ps
     - -27.74 ps
     - -17.92 ps (TNS -93.75 ps)
   * - Nets routed again, markers
     - -
     - 757, 0
     - 2,330, 0
   * - Wire, vias
     - 654,302 um, 663,240
     - -
     - 656,064 um, 672,475
   * - Area
     - -
     - 23,573 um2 (49%)
     - 23,654 um2 (49%)
   * - Route time
     - -
     - 50 min for the whole round on 14 threads, on CL3's machine, where detailed routing took 84 min against CL4's 181
     - 1 h 56 min on 8 threads (2 h 8 min for the round)

The earlier round's figures are CL3's, read by its second round from the first round's SPEF; CL4's run of that round did not finish.
At its end the round's own report read +4.50 ps of setup and +8.01 ps of hold, exactly the figures after repair, so the timer had not taken up the extraction there.
Read per corner from the written SPEF in a session of its own, the worst setup path runs from `commit_valid[1]` to `u_ftq.bp_ready` through `hold19000`, a new HB4xp67 placed halfway along 34 um between a BUFx2 and an AND2, with 185 ps of delay at SS into 5.8 fF.
The worst hold path is a scan step from `u_ftq.bp_ready` to `u_line_gen.g_odd_line[18]/SI` at FF, where the capture clock arrives 82 ps after the launch clock.
How far each of these moved from the estimates that repair used was not traced.

Second round, dry run
---------------------

The dry-run copy ran once more on E8's output (ECO_INPUT=5_3_eco), as the second round would, and stopped before routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier second round (CL3)
     - Dry run on 5_3_eco
   * - On the extracted wires
     - -11.44 ps setup, -27.74 ps hold
     - -29.41 ps, -17.92 ps
   * - Clock nets split
     - 5 more, 57 in all
     - 5 more, 57 in all; 15 nets changed, 8 of them left out of the extracted wires
   * - Slew
     - -
     - 1 net, 2 buffers
   * - Setup repair
     - 9 endpoints, 6 Vt swaps
     - 4 endpoints, 3 cells resized, to +7.18 ps
   * - Hold repair
     - 245 buffers
     - 121 endpoints, 6 resized, 34 buffers reported and 112 cells added, to +8.01 ps
   * - Cells kept, added
     - -
     - 71,148 kept, 119 added, 1 resized cell and 4 clock drivers moved
   * - Nets routed again
     - 515
     - 246

The second round was then started in full at 02:23 (ECO_INPUT=5_3_eco, ECO_OUTPUT=5_4_eco, 8 threads), on the same script.
Its repair gave the dry run's figures to the number (71,148 cells kept, 119 added, 246 nets to route again, none gone).
When this record was written at 04:00, its router had left 1,483 violations after the first iteration (40 min) and 531 after the second (37 min), and was in the third.

Margins
-------

The first round's own estimates read +4.50 ps of setup and +8.01 ps of hold, and its extraction -29.41 ps and -17.92 ps, so a margin does not cover the first round, whose 2,330 changed nets include the split clock nets.
The second round changes far less (119 cells, 246 nets in the dry run), and it was the last edit before sign-off when E8 ran, so its margins have to cover the error of its own estimates. d663496 later put a third round behind it, which routes only if the second leaves something inside the margins.
Both rounds keep 5 ps of setup and 8 ps of hold, the margins of CL3's last round, which is the only round whose result has been through sign-off (S8, +1.6 ps of setup and +7.4 ps of hold).
Whether they are enough after the second round here was not measured.

Not run
-------

The second round's route had not ended when this record was written and was stopped in its third iteration at 04:00, so neither 5_4_eco nor 6_final nor a sign-off run exists for this flow yet, and the margins are unproven on it.
The change-list round ran as a dry run only, without filler, routing or extraction.
The trial used a copy of CL4's database and the router at 8 threads against the Makefile's 14 for these rounds, so its route time is not the flow's.
No bad input was made for the change-list commands, which stop the round with an error on a missing cell, pin, net or master or on a name that exists.
The count of hold cells in RSZ-0032 against the cells in the database was not looked into.
