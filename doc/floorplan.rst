Floorplan
=========

The block `ifu` is one flat level on ASAP7 with M8, M9, V7 and V8 removed, so every signal, clock and supply shape lies on M1 to M7.
Eight data macros stand in one row under a strip of output registers along the north edge, each bank's four above the pins of its own north slot.
The two tag macros stand back to back at the centre of the south edge, under the column that holds the address select and the fill pass-through registers.
Every figure here names the run that gave it.

.. list-table:: Runs quoted in this document
   :header-rows: 1

   * - Run
     - Command
     - Input
   * - S1
     - `make synth`
     - First synthesis of the complete RTL, with `FTQ_DEPTH` = 32; sets the outline
   * - S2
     - `make synth`
     - A later synthesis of the RTL, after changes to the queue, line generation, the banks and the miss unit
   * - P1b
     - `make ci-flow`
     - S2's netlist through global placement, repair of slew and capacitance, and detailed placement
   * - IR1
     - `make ir-estimate`
     - P1b's placed database at the typical corner
   * - P2
     - `make ci`
     - S3's netlist (`FTQ_DEPTH` = 24) through placement with setup repair, in runs/p2_placement.rst
   * - CI5
     - `make ci` in a clean clone
     - The frozen RTL (f3eb025) at the outline fixed at the freeze, through placement
   * - CL3
     - `make signoff` in a clean clone
     - The same, every stage to GDS and the sign-off run, in runs/cl3_clean_signoff.rst

Platform
--------

`make platform` runs scripts/setup_platform.tcl, which writes build/platform/asap7 from the installed kit.
It copies the technology LEF without the LAYER blocks of M8, V8, M9 and V7 and without the vias and via rules that name them, except the via and via rule on V9, the KLayout technology without their layer-map entries, symbols and connections, setRC.tcl without their via resistances, and the OpenRCX rules without every table of routing levels 8 and 9.
Those rules are read by position, so the Pad layer's tables move from level 10 to level 8 and `LayerCount` becomes 8.
Every other file of the kit is a link.
V9 and Pad stay in the LEF, with nothing drawn on them.
In this stack V9 lies directly on M7 and remains the cut through which the chip reaches its bump layer, so the kit's V9 via (`VIA9Pad`) and via rule (`Pad_M9`) are kept with M7 in place of M9 and nothing else changed.
Without a via on V9 the detailed router's track assigner stopped (signal 11), and the routing check's router stops with DRT-0233, since a router needs a via on every cut layer of the stack.
A small test design, routed on the lower layers and extracted with both sets of rules, gave the same parasitics to every digit; no test has yet exercised the rules of M5 to M7.

Stages
------

Synthesis runs in ORFS with flow/config.mk and flow/synth.tcl; the stages after it are plain OpenROAD scripts in flow/, each reading the database before it and writing its own to build/flow/.
Make reruns a stage only when the hash of one of its inputs changes (build/flow/stamps), so a new date alone reruns nothing, and `make ci-flow` rebuilds everything from the committed files.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - `make platform`
     - scripts/setup_platform.tcl
     - build/platform/asap7
   * - `make synth`
     - flow/config.mk, flow/synth.tcl
     - 1_synth.v
   * - `make floorplan`
     - flow/floorplan.tcl (outline, rows, tracks, scan flop swap)
     - 2_1_floorplan.odb
   * -
     - flow/macro_place.tcl
     - 2_2_macro_place.odb
   * -
     - flow/tapcell.tcl (row cuts, taps and end caps)
     - 2_3_tapcell.odb
   * -
     - flow/pdn.tcl (grid and feed points)
     - 2_4_pdn.odb
   * -
     - flow/pin_place.tcl
     - 2_5_pin_place.odb
   * - `make place`
     - flow/global_place.tcl (timing-driven)
     - 3_1_global_place.odb
   * -
     - flow/scan_stitch.tcl
     - 3_2_scan_stitch.odb
   * -
     - flow/place.tcl (port buffers, repair of slew and capacitance, detailed placement)
     - 3_3_place.odb
   * - `make cts`
     - flow/cts.tcl (gate sizing, trees, macro clock buffers, balancing buffers of the ungated tree, port registers into their windows, `axi_clk` insertion, setup and hold repair in `func` with the HB delay cells of flow/hold.tcl)
     - 4_1_cts.odb
   * -
     - flow/shift_hold.tcl (scan enable and test mode trees, hold repair in `shift`)
     - 4_2_shift_hold.odb
   * - `make route`
     - flow/global_route.tcl (global route, setup and hold repair on its parasitics)
     - 5_1_global_route.odb
   * -
     - flow/detail_route.tcl (fill, M2 to M7, extracted parasitics)
     - 5_2_detail_route.odb, .def, .spef
   * -
     - flow/eco.tcl, first round (clock nets split where their sinks see slow edges, slew, setup and hold repair on the extracted wires, routing of the touched nets)
     - 5_3_eco.odb, .def, .spef
   * -
     - flow/eco.tcl, second round, on the first round's wires
     - 5_4_eco.odb, .def, .spef
   * -
     - flow/eco.tcl, third round, on the second round's wires, routing only if it changes a net
     - 5_5_eco.odb, .def, .spef
   * - `make gds`
     - flow/final.tcl, scripts/stream_gds.py
     - 6_final.odb, .def, .v and .gds
   * - `make views`
     - flow/views.tcl, one session per corner and one for the shift SDC, scripts/pin_order.tcl
     - build/views, checked against doc/pins
   * - `make ci-flow`
     - scripts/check_placed.tcl, scripts/check_floorplan.tcl
     - pass or fail

scripts/check_placed.tcl reads both SDC files and fails on any object they name that does not exist, on any finding of check_setup in `func`, on check_placement and on check_power_grid for either net.
In `shift` it leaves out check_setup's unclocked and unconstrained findings, since OpenSTA passes no clock edge through a clock gate whose test enable is held at 1.
scripts/check_floorplan.tcl holds the databases to this document: utilization within half a point of 46%, a 2:1 die, every feed point within 20 nm of the chip's lattice, macro orientations and sides, keep-outs and channels, every port on its edge and span, complete and balanced scan chains, every clock gate opened by `test_mode`, SLVT at most 25% of cells, and nothing above M7.

The ECO rounds are the only stages that edit a routed database, and the third round is the last edit before sign-off.
In 1.0 every route of changed nets left new misses on its extracted wires (runs/cl3_clean_signoff.rst), so a third round repairs what the second round's route leaves inside the margins, and with nothing to repair it changes no net and keeps the wires.
A round first splits the slow clock nets and applies its change list, and then makes placement estimates for every net.
Each corner then reads one SPEF that holds the extracted parasitics of the stage before for every net whose pins did not change and the estimates for every net whose pins did, since OpenSTA replaces a corner's parasitics on each read.
Changed and new nets are thus timed on estimates and every other net on its routed wires, and no net is renamed.
Setup is repaired to a margin of 5 ps and hold to 8 ps.
These are the margins of CL3's last round, after which sign-off (S8) read 5.3 ps less setup slack than the round's own extraction and hold at +7.4 ps.
Every cell that is not new, resized or a moved clock driver is locked while the others are legalised, and every net whose pins changed loses its wires and is routed again.

A change list is a Tcl file of `eco_add_cell`, `eco_add_net`, `eco_connect` and `eco_disconnect` commands for a functional change on a routed database, given to a round as the third argument of `eco_round` in the Makefile (ECO_CHANGES).
A new cell is placed in free sites near the point that the list gives, and no placed cell moves for it.
tests/cases/eco/one_buffer.tcl adds one buffer on a net with 480 ps of setup slack on CL4's detailed-routed database (E8, runs/e8_one_eco.rst).

Outline
-------

The die is a 2:1 rectangle, long edges north and south, with the core four rows (1.08 um) inside it on every side.
It was sized again at RTL freeze (f3eb025, `FTQ_DEPTH` = 24) so that standard cells and macros fill 46% of the core, counted as OpenROAD counts utilization, and is fixed in flow/floorplan.tcl.
The first outline, sized at S1 for 32 entries, started at 44.7% with the frozen netlist.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after the scan swap, and macros
     - 22,144 um2 (14,348 um2 of it macros: 8 x 16.72 x 84.0, 2 x 33.25 x 46.8)
   * - Core needed at 46%
     - 22,144 / 0.46 = 48,139 um2
   * - Die
     - 313.740 x 156.870 um = 49,216 um2
   * - Core
     - 311.580 x 154.710 um = 48,205 um2 (573 rows of 5,770 sites)
   * - Utilization at the floorplan
     - 45.9%

With a 2:1 die and the four-row margin the core needs a die height of 156.76 um.
The height is rounded up to whole rows, 573 of 0.27 um, so the width of twice the height is a whole number of 0.054 um sites too.

.. list-table:: Cells by kind
   :header-rows: 1

   * - Kind
     - S1
     - S2
   * - Registers (DFFHQN, and DFFASRHQN in the synchronisers)
     - 10,173
     - 10,428
   * - Clock gates
     - 91
     - 93
   * - Other logic, inverters included
     - 45,157
     - 43,329
   * - Buffers
     - 6,993
     - 10,853
   * - Ties
     - 2
     - 2
   * - Macros
     - 10
     - 10
   * - All cells
     - 62,426
     - 64,715
   * - Logic cells, buffers and ties aside
     - 55,431
     - 53,860
   * - SLVT share
     - 11.6%
     - 13.4%

Macros
------

The data row is two banks of 102.88 um, each two pairs of macros (4 x 16.72 um) with an 18 um channel inside each pair.
The even bank is flush with the west edge of the core and the odd bank with the east edge, which leaves a centre column of 311.58 - 2 x 102.88 = 105.82 um, 4.32 um narrower than at the first outline.
The tag macros need 2 x 33.25 = 66.5 um of it, centred, which leaves 19.66 um of rows on each side for the tag registers, the compare logic and the address select, beyond the 2 um keep-outs.
The fill pass-through pins take 59.4 um in the middle of the north and south edges, within the column.
The row's top lies 14.26 um below the core's north edge, which leaves a strip for the output registers of the two north slots (1,150 registers, 420 um2, 14% of the strip's rows over the banks).

.. list-table:: Macro placement (CL3)
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
     - Pin edge
   * - `u_bank_even.u_data_0.u_macro`
     - 1.080, 57.528
     - R180
     - east
   * - `u_bank_even.u_data_1.u_macro`
     - 35.800, 57.528
     - MX
     - west
   * - `u_bank_even.u_data_2.u_macro`
     - 52.520, 57.528
     - R180
     - east
   * - `u_bank_even.u_data_3.u_macro`
     - 87.240, 57.528
     - MX
     - west
   * - `u_bank_odd.u_data_0.u_macro`
     - 209.780, 57.528
     - R180
     - east
   * - `u_bank_odd.u_data_1.u_macro`
     - 244.500, 57.528
     - MX
     - west
   * - `u_bank_odd.u_data_2.u_macro`
     - 261.220, 57.528
     - R180
     - east
   * - `u_bank_odd.u_data_3.u_macro`
     - 295.940, 57.528
     - MX
     - west
   * - `u_bank_even.u_tag.u_macro`
     - 123.620, 1.104
     - R0
     - west
   * - `u_bank_odd.u_tag.u_macro`
     - 156.870, 1.104
     - MY
     - east

R180 and MX keep every pin on the side that faces the pair's channel and bring `addr_in`, `ce_in`, `we_in` and `clk` to the south end, towards the address select.
`rd_out` then lies in the north half of each macro, next to the output strip, and `wd_in` in the south half, towards the fill path.
D1 and D2 of each bank, and the two tag macros, abut back to back, so those gaps are closed rather than narrow.
place_macro lifts each macro onto its pins' tracks, 0.024 um off the row grid, so the data row is set one row lower than the strip needs.

Channels
~~~~~~~~

Each pair's channel faces 2 x 267 macro pins on M4 at 0.288 um pitch.
It is 18 um wide: 14 um of rows between the two 2 um keep-outs.
The widest cut through it carries about 280 nets, the 256 read-data register outputs going north or the 256 write-data bits and 11 controls coming from the south.
M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64 vertical tracks per um, about 48 after the supply straps, so 14 um holds 670 tracks, 2.4 times the cut.
The 256 read-data registers (93 um2) and about five hold buffers on each of the 274 macro inputs (100 um2) fill 17% of the channel's 1,176 um2 of rows.
Every other space next to a macro is either 14 um or more, or closed, and scripts/check_floorplan.tcl holds the layout to that.

Keep-outs
~~~~~~~~~

Every macro carries a 2 um halo on each side, and the tap step removes the rows under the macro and its halo.

Pins
----

Signal pins sit on the die edge, on M5 north and south and on M4 and M6 west and east, spread over the free tracks of their span.
A track is free when no supply strap of its layer lies within 0.072 um (the wide-wire spacing) of the pin, so every pin can leave the edge straight.

.. list-table:: Pin plan (CL3)
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
     - Layers
     - Pins
   * - North
     - `line_even_data`, bit 0 westmost
     - 2.1 to 103.9, over the even bank
     - M5
     - 512
   * - North
     - `line_even_` side-band
     - 106.0 to 117.9
     - M5
     - 63
   * - North
     - `lsu_fill_out`, 144 bits each side of the centre, each over its `lsu_fill_in` bit
     - 127.3 to 186.7, the middle
     - M5
     - 288
   * - North
     - `line_odd_` side-band and `line_odd_first`
     - 195.9 to 207.7
     - M5
     - 64
   * - North
     - `line_odd_data`, bit 0 westmost
     - 209.9 to 311.7, over the odd bank
     - M5
     - 512
   * - South
     - `clk`, `axi_clk`, `rst_n`, `axi_rst_n`
     - 156.1 to 157.7, the centre
     - M5
     - 4
   * - South
     - `lsu_fill_in`, 144 bits each side of the clocks
     - 127.3 to 186.7
     - M5
     - 288
   * - South
     - `l2_`
     - 194.2 to 274.0, east of the tag macros
     - M5
     - 352
   * - West
     - `bp_`, `redirect_`, `commit_`, `tlb_`, `decode_`
     - 2.1 to 55.4, under the even bank
     - M4, M6
     - 535
   * - East
     - `s_axi_`, `scan_`, `test_mode`
     - 2.2 to 55.3, under the odd bank
     - M4
     - 116

The north edge carries 1,439 pins over 314 um.
Over each bank, M5 has 2,125 tracks of which the supply straps take 22%, which leaves 1,650 free tracks for 575 or 576 pins, 2.9 tracks a pin.
Over the macros M5 to M7 are the only routing layers, and the straps take 15% of M5, 15% of M6 and 8% of M7 there, so the line bits still reach their output registers in the strip on straight M5 runs.

Power grid
----------

The chip grid is planned to land on M7 at points of a 40 um lattice centred on the block, with VSS 20 um east of VDD.
The block's VDD and VSS pins are those points and nothing else: 32 for VDD and 28 for VSS, each a 0.544 um square on its M7 strap.
The grid as built, the coordinates of every feed point with its current and what the chip must provide are in doc/integration.rst (Power grid), written from the routed database.
They differ from the plan below in one way: pdngen snaps the M5 and M6 straps to their tracks, which stretches their pitches.
Three M7 pitches make 40.002 um, so the feed columns drift east of the lattice by 2 nm every 40 um, and scripts/check_floorplan.tcl holds every feed point within 20 nm of it.

.. list-table:: Supply straps as set in flow/pdn.tcl
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - Rails of every row
   * - M5
     - north-south
     - 0.408
     - 5.4
     - Over cells and macros; picks up the macros' M4 rails
   * - M6
     - east-west
     - 0.544
     - 7.2
     - Spreads current across the block
   * - M7
     - north-south
     - 0.544
     - 13.334
     - Three straps a net in each 40 um; every third lies under a feed column

M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, because pdngen's default arrays break the V6 spacing rule.
Widths are taken from each layer's width table, whose largest M6 and M7 width is 0.544 um.

Derivation
~~~~~~~~~~

The limit is 3% of the 0.70 V typical supply, 21 mV on each rail.
The data macros draw the most per area: Liberty's 2.4 mW plus the specification's 3 mW in 1,404 um2, 5.5 uA/um2, against about 1.5 uA/um2 for the logic.
The edge macros are the far case, since VSS lands 20 um further in than VDD at both edges and the drop grows with the square of the distance that M6 must carry the current east-west.
With current density J, lateral distance L, sheet resistance r and strap fill f = width / pitch, a mesh layer drops J L^2 r / (2 f).
For the data macro on the west edge, J = 5.5 uA/um2 and L = 20 um, M6 (0.38 ohm a square) at f = 0.544 / 7.2 drops 5.5 mV, and the same layer at 10.8 um pitch 8.3 mV.
M5 takes the macro current north-south between M6 straps (L = 3.6 um) and over each macro through eight or more VDD straps, so it adds under 1 mV at 0.408 um and 5.4 um.
The rails add about 0.4 mV between M5 straps 5.4 um apart.
The rest is the spreading around each feed point, where all of a 40 um square's current, 2.4 to 6 mA, enters one 0.544 um M7 strap.
Along that strap alone (0.74 ohm per um) half of 3.5 mA spread over 20 um drops about 13 mV, and this term dominates, because the width table stops M7 at 0.544 um and pdngen draws one strap a column.

IR1 measures the whole grid with OpenROAD's solver, with Liberty power at default activity (0.1 at the inputs), gated clocks running one cycle in ten, and the macros at Liberty plus 3 mW and 2 mW.
Its figures are estimates until the workload gives the activity, and they exceed the limit.
In a trial on an earlier placement, with every clock running, M6 at 3.6 um a net took the VDD figure from 5.5% to 3.9% at the cost of 30% of M6, so denser straps alone do not close the gap.
The remedies open are a longer landing for each feed point along its strap, which the chip grid must agree to, or the workload's lower activity in the queue's gated registers.

.. list-table:: Static drop, IR1 (estimate)
   :header-rows: 1

   * - Net
     - Power
     - Worst drop
     - Where
   * - VDD
     - 77.8 mW
     - 34.9 mV (4.98%), average 21.2 mV
     - The tag macros, under the two south feed points of the centre column
   * - VSS
     - 77.8 mW
     - 25.2 mV (3.60%), average 10.0 mV
     - The data macros flush with the west and east edges, 20 um from the nearest VSS column

Clocks
------

`clk` and `axi_clk` enter at the centre of the south edge and each gets its own tree, built by flow/cts.tcl.
Clock wires are estimated with M5's resistance (`set_wire_rc -clock -layer M5`) rather than the platform's default, which is about four times higher.
Clock gates are the RTL's `ifu_clock_gate` instances and those that synthesis adds for enabled registers that the RTL left ungated (`clockgate` with ICGx1_ASAP7_75t_R, at least 8 registers a gate).
The tree step sizes all 85 gates to ICGx4_ASAP7_75t_L, because with the smallest gate the registers under small gates came 50 to 70 ps after those under large ones.
Every gate's test enable is `test_mode`, so shift clocks every register.

The macros' clock pins are taken off their net before the tree is built, since the tree builder would give them a tree of their own that runs ahead of the registers.
After the tree, each macro gets a buffer of its own beside its clock pin, a copy of the nearest leaf buffer that clocks ungated registers, driven from that leaf buffer's input.
A macro's clock pin loads 25 fF, as much as fifty registers, so it is never added to a leaf net itself.

`axi_clk` is aligned with `clk` at the ports and paths between the two are timed as synchronous, so both trees must end at the same insertion delay.
The `axi_clk` tree is brought up to the mean insertion delay of `clk` at SS by BUFx8 buffers at its root, and scripts/check_clocks.tcl holds the two means within 30 ps of each other at every corner on the routed database.
The integration notes give both insertion delays.

The port budgets count from the mean arrival of `clk` at all its registers, and sign-off holds every register on a port path within 5% of the period (58.8 ps) of that mean at every corner.
The tree builder balances the gated branches with chains of BUFx12 (`delaybuf_*`) above their clock gates, and misjudges them.
At the end of the tree stage of CL4 the line generator's registers lay 47 to 54 ps after the mean at SS, the even frame and FTQ head registers up to 43 ps after it, and the gated fill registers of the miss unit 48 to 60 ps before it, and routing moved them further out (runs/cl3_clean_signoff.rst, S5).

flow/cts.tcl therefore brings every port register of `clk` into the window of its group before timing is repaired.
While a port register lies outside its window, the lowest balancing buffer above a late one comes out, or BUFx12 cells go in at the highest driver above an early one, provided that every port register below stays inside its window and no register of the branch is taken more than 40 ps before or 20 ps after the mean.
A late register of the ungated tree with no balancing buffer above it moves to the nearest ungated leaf buffer within 20 um whose output is early enough, or else onto its own leaf buffer's input net.
Every move is measured again before the next.
The windows are given in ps from the mean over all `clk` registers, at SS on placement estimates, with the midpoint of the early and late arrival that sign-off uses (flow/port_windows.tcl).

.. list-table:: Port register windows at the end of the tree stage
   :header-rows: 1

   * - Group
     - Registers
     - Window (ps)
   * - Line
     - `u_line_gen.g_even_line`, `g_odd_line`, `g_even_older`, `g_odd_older`
     - +10 to +45
   * - Every other port register (frame, commit, fill, request, pass-through, output and the rest)
     - 
     - -30 to +45

The windows leave room for what routing does to the tree.
Between the tree stage and detailed routing of CL4, each group moved by -25 to +8 ps against the mean (the fill and request registers and the odd output registers earlier, the line, frame and FTQ registers later), so a window of -30 to +45 ps lands between -55 and +53 ps after routing, inside the 58.8 ps of sign-off.
The line registers are kept at least 10 ps after the mean because the enqueue bypass from `bp_end_0` into them has the least setup slack of the block, and it passed in S8 only with their clock 20 to 30 ps after the mean.
The estimates can be pessimistic on a long net: `u_csr.increment_q[12]` read 69 ps after the mean at the tree stage of CL4 and 23 ps after it once routed.
`make check-port-clocks` holds the tree stage's database to the windows at SS and TT and reports each group's spread, the `axi_clk` mean against the `clk` mean and the macros' clock pins.
After routing, clock nets change only in the ECO rounds of flow/eco.tcl, which split a clock net whose registers see a slow edge or lie more than 45 ps after the mean.

Scan
----

Synthesis maps registers to DFFHQN (DFFHQx4 is excluded), and the floorplan step swaps each for the SDFH of the same drive and threshold voltage, since scan_replace fails on this kit.
After global placement each domain's registers are cut into chains of equal length by position: horizontal bands, each snaking through lanes about 6 um tall, so every chain starts and ends near the scan ports on the east edge.
SDFH has only QN, so each stage inverts.
The synchronisers' second stages have an asynchronous reset and no scan twin, so each gets an AO22 scan mux ahead of D.
Their first stages take a constant and stay off the chains.

.. list-table:: Scan chains (CI5 and CL3, from the frozen RTL)
   :header-rows: 1

   * - Chains
     - Clock
     - Registers each
   * - 0 to 6
     - `clk`
     - 1,347 or 1,348 (9,434 in all)
   * - 7
     - `axi_clk`
     - 72

Constraints
-----------

Both SDC files are in ps and fF, in flow/constraints/.
They set the driver (BUFx2_ASAP7_75t_L) and 4 fF on every port, clocks included, 5% derates early and late on cells and nets, and 10% on the SRAM macros, whose models have a typical view only.
Port delays count from the mean clock arrival at the registers (`at_mean_arrival`), so after the tree is built the flow reads the SDC again with `::clock_tree_built` set to 1 and the budgets follow the tree.

.. list-table:: Modes
   :header-rows: 1

   * - Item
     - `func` (ifu_func.sdc)
     - `shift` (ifu_shift.sdc)
   * - `clk`, `axi_clk`
     - 1,176 and 2,352 ps, rising edges aligned
     - 10,000 ps each
   * - Uncertainty
     - 35 ps setup, 8 ps hold
     - 35 ps setup, 8 ps hold
   * - Case analysis
     - `scan_en` = 0, `test_mode` = 0
     - `scan_en` = 1, `test_mode` = 1
   * - West in / out
     - 530 / 470 ps
     - 4,000 / 4,000 ps
   * - North out
     - 470 ps, `lsu_fill_out` 590 ps
     - 4,000 ps
   * - South in / out
     - `l2_` 640 / 590 ps, `lsu_fill_in` 590 ps
     - 4,000 / 4,000 ps
   * - East
     - `s_axi_` 940 / 940 ps on `axi_clk`; scan ports 40% of their chain's clock
     - 4,000 / 4,000 ps, `s_axi_` and chain 7 on `axi_clk`
   * - Resets
     - a one-period bound (`set_max_delay -ignore_clock_latency`) and no hold check
     - 4,000 ps, held by the tester

Paths between `clk` and `axi_clk` are timed as ordinary synchronous paths of one `clk` period, with no groups and no false paths.
The only exceptions are on the resets, which are asserted asynchronously and released through the two-flop synchronisers.

Results at placement
--------------------

P1b ends with detailed placement after repair of slew and capacitance only.
Clocks are ideal, parasitics are estimated from placement, and neither timing nor hold repair has run.

.. list-table:: Timing at placement, P1b (S2's netlist)
   :header-rows: 1

   * - Item
     - Figure
   * - Setup WNS / TNS at SS, all derates and 35 ps uncertainty
     - -98.0 ps / -6.63 ns, 139 endpoints
   * - Worst register-to-register setup slack at SS
     - +42.5 ps, `u_line_gen.read_index_0` to `u_line_gen.fetch_second`
   * - Worst register to macro, SS
     - +91.1 ps, `u_miss.sweep_pend` to the even tag macro; +173.9 ps to a data macro's `addr_in`
   * - Worst macro output to register, SS
     - +800.0 ps
   * - `redirect_valid` to a register, SS
     - +1.6 ps, to `u_line_gen.fetch_second`
   * - Hold WNS at FF
     - -14.4 ps, 313 endpoints, register to tag macro `wd_in`
   * - SLVT share after placement
     - 7.0% of 60,897 cells

All but one failing setup endpoint at P1b start at `bp_end_0` or `bp_end_1`: 110 end in `u_line_gen.g_odd_line` and `g_even_line`, and the rest in line generation's read index, pending count and first-line state and in the prefetcher's read index.
The one other is `redirect_index` to `u_ftq.bp_ready`.
The worst, `bp_end_1[2]` to `u_line_gen.read_index_0[4]`, takes 680 ps after the 530 ps budget against 582 ps left after setup and uncertainty: 98 ps on the wire from the west pin, then 16 gates through the end-offset sum, the line count and the index select.
These are paths of the enqueue taken straight from the pins into stage G, and they must be shortened in the RTL, for example by computing the line count of a block from registered copies of the pins.
The register-to-register margin is thin too: the worst path spends 413 ps in the fan-out tree of `read_index_0` before its logic starts.
The hold misses sit on the macros' data and address inputs, which need about 50 ps at every corner, and are left to hold repair after the clock tree.
