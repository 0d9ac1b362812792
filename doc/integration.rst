Integration notes
=================

The block is delivered as one flat macro, `ifu`, on the seven-layer stack (M1 to M7, no M8, M9, V7 or V8).
`make views` writes every hand-off view to build/views from the routed database.
Of these only the pin orders are also kept in the repository, in doc/pins, because the neighbours' floorplans are made from them.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ifu.gds
     - Layout streamed with the seven-layer layer map, with the fakeram macros as black boxes
   * - ifu.lef
     - Abstract with outline, pins and obstructions, all on M1 to M7
   * - ifu_slow.lib, ifu_typical.lib, ifu_fast.lib
     - Timing models at SS, TT and FF, each written in a session of its own on the extracted wires, with the clock-to-output arcs of the latest paths
   * - ifu_slow_early.lib, ifu_typical_early.lib, ifu_fast_early.lib
     - The same models with the clock-to-output arcs of the earliest paths, read beside each as its minimum library
   * - ifu.v
     - Netlist without fill, decap or tap cells
   * - ifu.spef
     - Parasitics extracted from the routed wires
   * - ifu_func.sdc, ifu_shift.sdc
     - Constraints of both modes as read by the timer, with clocks propagated and nothing sourced
   * - pins/north.csv, south.csv, west.csv, east.csv
     - Signal pins of each edge in order along it (west to east, south to north), with direction, layer and position

Pins
----

Pins sit on the edge of their interface (doc/floorplan.rst, Pins): lines and `lsu_fill_out` on the north edge for the predecoder and the load-store unit, `l2_` and `lsu_fill_in` on the south edge for the L2, the predictor, redirect, commit, ITLB and decode ports on the west edge, and AXI4-Lite and scan on the east edge.
Each `lsu_fill_in` bit enters at the same x as its `lsu_fill_out` bit leaves, so the fill bus runs straight through the block and the L2 and the load-store unit can line their edges up bit for bit.
Both are on M5, 144 bits each side of the centre line with a 3 um gap at the centre, where the clock and reset pins sit on the south edge.
scripts/check_floorplan.tcl fails when any bit pair is apart.
The pin order for the neighbours' floorplans is kept in doc/pins, one file for each edge, as written by scripts/pin_order.tcl from the routed database.
`make views` writes the files again to build/views/pins and stops when they differ from doc/pins.
The files in doc/pins were written by the views of CL13 (release 1.3). Their pin lines are those written from CL3's database, which the views of CL10 (release 1.1) and CL12 (release 1.2) also matched.

In the SDC files the port budgets count from the clock arrival at one register, named by `-reference_pin`, which is the register nearest the mean arrival at TT.

Checks of the views
-------------------

`make check-views` runs three checks on the views.
scripts/check_sdc.tcl reads each SDC alone on the routed database and fails on a sourced file, on a path of the build machine and on any object that is not found.
scripts/check_abstract.tcl holds the abstract to the database and the netlist in outline, pin names, directions, uses, shapes and edges, and fails on any layer other than M1 to M7.
scripts/check_timing_model.tcl reads the model of each corner as the only instance of a wrapper with the clocks and budgets of the func SDC, and compares the setup and hold slack of every port with the block's own timing on its extracted wires.
A model may read at most 3 ps more hold slack than the block, and otherwise differ by 10% of the port's path plus 5 ps, for the reasons given in the script.
`make check-views-bad` runs the same checks, and the pin order comparison of `make views`, on the bad inputs made by the scripts in tests/cases/bad_inputs, and passes only when each of them fails.

The block bounds each reset wire by one period with the clock latency ignored (a max delay in ifu_func.sdc).
write_timing_model turns that bound into a setup check against the clock and credits the insertion delay to the synchronisers, which the bound never counted (319 ps on `rst_n` and 322 ps on `axi_rst_n` at SS in release 1.1's views).
flow/views.tcl therefore reads the latency-free bounds from the timer's own SDC and writes the setup arcs of `rst_n` and `axi_rst_n` from the block's derated data path and margin with no clock, and the timing model check compares them like every other input.
On release 1.1's database (VM7) and in release 1.2's delivered views (CL12) the two arcs matched the block within 0.001 ps at SS, TT and FF, and write_timing_model's own arcs fail the check (tests/cases/bad_inputs/model_reset_credit.tcl: `rst_n setup ... (+209.1, limit 43.9)` at FF).
The chip's timer must apply the delivered SDC's bound to these arcs, as it does to the block.

Timing models
-------------

Each timing model is written from the routed database with its extracted parasitics, one corner to a session, as two libraries: ifu_<corner>.lib with the clock-to-output arcs of the latest paths and ifu_<corner>_early.lib with those of the earliest paths.
Both are standard Liberty of one cell, `ifu`, with the same pins and check arcs, and they must be read together as the maximum and minimum library of the corner, for example at FF in OpenSTA:

.. code-block:: tcl

   read_liberty -max ifu_fast.lib
   read_liberty -min ifu_fast_early.lib

ifu_slow.lib with ifu_slow_early.lib serves setup at SS, ifu_fast.lib with ifu_fast_early.lib serves hold at FF, and the typical pair serves TT.
Read alone, ifu_<corner>.lib gives the outputs a hold slack that is too large by the spread between the block's latest and earliest path to each output (up to 16.1 ps at FF in VM2, on pin loads only).

The clock-to-output arcs are nominal, and the chip's timer is expected to derate them as any cell, as the block's own SDC does (5% each way).
The setup and hold arcs already carry the block's derates (late data against the early clock for setup, early data against the late clock for hold), so the chip must not derate the model's checks (no `set_timing_derate -cell_check` on the instance).
The arcs count from the `clk` and `axi_clk` pins and carry the block's clock insertion, since the trees are propagated.
The model is written with the func SDC's BUFx2 driving cell on every input and without the SDC's 4 fF port loads.
The pin capacitances are the block's own wire and pins, and no arc holds the delay of a port's driving cell, so the chip's timer adds its own driver's delay into the model's pin capacitance and its own load on each output.
The arcs assume an input slew close to a BUFx2's (about 40 ps at SS on the clock pins).

.. list-table:: Model slack minus the block's own, release 1.1's views on CL10's database and release 1.2's on CL12's, median and range over the ports with timing on both sides (ps)
   :header-rows: 1

   * - Ports, side
     - SS, 1.1
     - SS, 1.2
     - TT, 1.1
     - TT, 1.2
     - FF, 1.1
     - FF, 1.2
   * - 955 inputs, setup
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 955 inputs, hold
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
     - 0.0 (0.0 to 0.0)
   * - 1,745 outputs, setup
     - +5.4 (+5.3 to +6.2)
     - +0.2 (+0.1 to +0.4)
     - +4.0 (+3.9 to +4.3)
     - +0.2 (+0.1 to +0.4)
     - +2.8 (+2.6 to +3.0)
     - +0.2 (+0.1 to +0.4)
   * - 1,745 outputs, hold
     - -5.1 (-5.6 to -5.0)
     - -0.4 (-0.6 to -0.1)
     - -3.5 (-3.9 to -3.4)
     - 0.0 (-0.3 to +0.1)
     - -2.5 (-2.7 to -2.4)
     - -0.2 (-0.4 to -0.1)

The columns marked 1.1 are the delivered views of release 1.1, checked in CL10's own make (runs/cl10_release_1_1.rst).
The columns marked 1.2 are the delivered views of release 1.2, written with 9f01a1b's output tables and 37db8a7's reset arcs from CL12's final database and checked in CL12's own make (runs/cl12_release_1_2.rst); in 1.2 the inputs' setup rows also count `rst_n` and `axi_rst_n` (957 ports), which 1.1's check listed without comparing.
The delivered views of release 1.3 were written by the same scripts from CL13's final database and passed the same check in CL13's own make, with 5,402 port checks a corner and none outside the tolerance; their differences were not tabulated here.
A positive difference is optimistic, and the report gives slacks to 0.1 ps.
Each input's check arcs count its data from the port, with the delay of its driving cell into the port net's whole load taken off, so the chip's timer, which drives the model pin into that capacitance, finds the block's own slack.
No port was outside the check's tolerance, and the hold side is at most 0.1 ps optimistic, so a neighbour's hold check needs no margin against the model.
In 1.1's views every output reads 2.6 to 6.2 ps early, which makes its setup that much optimistic and its hold pessimistic, so a neighbour capturing an output of 1.1 needs that much setup margin against the model.
The SDC's 4 fF on the clock port slows the block's routed driver and the slew into the first clock buffer by 15.2 ps at the reference register at SS, and the lumped driver by 10.2 ps (CL10, nominal), and 1.1 moved the clock tables by the lumped driver alone.
9f01a1b moves them by the lumped driver less that growth, and in 1.2's views the outputs read within 0.6 ps of the block.
Paths through the SRAM macros rest on the macros' typical-only models with a 10% derate at every corner, so their timing is an estimate.
In 1.1's views the two reset ports are the exception given above.

Clocks
------

`axi_clk` is `clk` divided by two, and both clock ports must arrive with rising edges aligned within the specification's 30 ps.
The block's constraints add those 30 ps to the uncertainty of paths between the two clocks.
Inside the block both trees end at the same mean insertion delay, within 30 ps at every corner (scripts/check_clocks.tcl), so the chip balances the two ports as one.

.. list-table:: Mean clock arrival at the registers (sign-off run S13 of release 1.2, routed and extracted; S15 of release 1.3 read the means at the port registers within 0.1 ps of these)
   :header-rows: 1

   * - Corner
     - `clk` (ps)
     - `axi_clk` (ps)
   * - SS
     - 364.2
     - 370.4
   * - TT
     - 270.4
     - 276.1
   * - FF
     - 217.2
     - 221.8

`make check-clocks` prints the mean over all registers of each tree for the same database, and the timing models carry the routed values.

The port budgets of the specification count from the mean arrival of the clock at the block's registers, so the neighbours' budgets are the complement of those in doc/interface.rst against the same point.

Power grid
----------

The chip grid feeds VDD and VSS only at M7 points, VDD every 40 um in both directions and VSS 20 um east of VDD, and the block's supply pins are exactly those points.
Inside the block, flow/pdn.tcl draws rails on M1 and M2 along every row, north-south straps on M5 and M7 and east-west straps on M6, with VDD and VSS alternating on each layer.
Every third M7 strap of a net runs under a feed column, and each feed point is an M7 pin on that strap.
The reasons for the widths and pitches are in doc/floorplan.rst (Power grid).

The tables below are written by `make grid-table GRID_RUN=S15` (scripts/grid_table.py) from the routed database build/csr_eco/6_final.odb and from the output of sign-off run S15 on that database in build/signoff/full (report.json and the IR solver's files in ir/).
Every figure in them is from S15, on the delivered database of run CL13 (release 1.3).
Coordinates are centres from the die's lower-left corner.

.. include:: grid_feeds.rst

pdngen snaps the M5 and M6 straps to their routing tracks (`-snap_to_grid`), so the built pitches are 114 tracks of 0.048 um and 114 tracks of 0.064 um instead of the 5.4 and 7.2 um that flow/pdn.tcl asks for.
The M6 to M7 arrays have the cut pitch given to add_pdn_connect (`-cut_pitch {0.34 0.08}`), because pdngen's default V6 arrays break the cut spacing rule.
The other vias are pdngen's defaults.
The single M4 to M5 cuts and the M3 pieces of VSS form a short stack at x = 33.7 um, beside the data macro `u_bank_even.u_data_1.u_macro`.

Feed currents
~~~~~~~~~~~~~

The current through a feed point comes from the IR solver's current files, ir/VDD.current.csv and ir/VSS.current.csv.
Each line of those files is one resistor of the solved grid, with the layer and position of both end nodes followed by its current in amperes as a magnitude.
The current of a feed point is the sum over the resistors that have one end on M7 within half a pin width of the pin and the other end outside that window.
The window is needed because the solver places M7 nodes 0.64 um apart along a strap, which can miss a 0.544 um pin, so the source node of VDD 1 lies at y = 19.200 um, just south of its pin.
Summing magnitudes is right only while every such resistor carries current away from the point, so the script fails unless each net's feed currents add up to the workload power over the supply within 1%.

The drop is S15's static analysis with the workload's power at TT and ideal sources at the feed points, and both nets are within the specification's 3% (21 mV).
VSS is the worse net, with 3.8 mV to spare at the west data macro (`u_bank_even.u_data_0`), where its nearest column is 20 um further in than the VDD column.
The largest currents enter near the data macros, which draw the most per area.

What the chip provides
~~~~~~~~~~~~~~~~~~~~~~

On M7 over the block, the chip must provide:

* A VDD source on every VDD point and a VSS source on every VSS point of the feed table, each landing on the whole 0.544 um pin at the coordinates of the table.
* At least the current of the table at each point, on top of which its own drop up to the point must be budgeted, because the block's drop is measured from ideal sources at the points.
* Nothing else. No other shape of the chip grid may land on the block, and ifu.lef obstructs M1 to M7 over the whole outline (`write_abstract_lef -bloat_occupied_layers`), so the pins are the only shapes that the chip may touch.

The points lie on the lattice centred on the block, within 20 nm, since three M7 pitches make 40.002 um and the columns drift east by 2 nm every 40 um (scripts/check_floorplan.tcl holds them to it).
A chip lattice that moves needs the block's grid to be built again from flow/pdn.tcl onward, since the M7 straps follow the lattice.

Electromigration limits of the pins and straps, the drop at the SS and FF corners and the drop with the chip grid's own resistance are not covered here.

Power
-----

On the workload of the testbench, at TT with the extracted parasitics and the workload's own activity, the block draws 70.9 mW (S15, on CL13's database; S13 and S10 on release 1.2's and 1.1's read the same), of which 52.5 mW is the macros and 1.4 mW leakage (S15), and 5.4 mW the clock trees (S13).
The macro power adds the specification's 3 mW for each data macro and 2 mW for each tag macro, all reading every cycle, to their Liberty figures, and the macros have only a typical model, so the figure is an estimate.
The grid's drop at that power is given under Power grid.

Resets and the L2
-----------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What the chip must do
   * - `rst_n`
     - `clk`
     - Assert at any time, asynchronously, for at least two `clk` cycles. The block releases it through two flops of `clk`, then sweeps both tag arrays in 64 cycles with `bp_ready` low. The L2 must discard the block's outstanding requests while `rst_n` is asserted, and fills that arrive during the reset or the sweep are dropped
   * - `axi_rst_n`
     - `axi_clk`
     - Assert at any time, asynchronously, for at least two `axi_clk` cycles. The control registers return to their reset values and fetch goes on under them

Either reset may be asserted alone, and no port accepts a transfer while the logic behind it is in reset (doc/interface.rst gives each port's behaviour).
How the chip times the two reset wires is given under Checks of the views.
In `test_mode` the tester drives both resets directly.

Scan
----

Every register is on a chain except the first stages of the two reset synchronisers.
Chains are split by clock domain and stitched by placement, with their ports on the east edge.
SDFH has only an inverted output, so every stage inverts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Registers
   * - 0 to 6
     - `scan_in[0]` to `scan_in[6]`, `scan_out[0]` to `scan_out[6]`
     - `clk`
     - 1,347 or 1,348 each
   * - 7
     - `scan_in[7]`, `scan_out[7]`
     - `axi_clk`
     - 72

Shift runs at 100 MHz on both clocks with `scan_en` and `test_mode` high (ifu_shift.sdc).
`test_mode` holds every clock gate open and hands both resets to the tester.
`make check-scan` shifts a pattern through every chain of the routed netlist and compares it at the outputs.

Seven-layer stack
-----------------

The block is built and delivered on the kit's stack with M8, M9, V7 and V8 removed (doc/floorplan.rst, Platform), so every shape of its GDS and abstract lies on M1 to M7.
V9 lies directly on M7 in this stack and is the cut through which the chip reaches its bump layer, so the platform keeps the kit's V9 via and via rule with M7 in place of M9.
The chip's supply sources reach the block's M7 feed points through V9, and nothing of the chip may be drawn on M1 to M7 over the block.
The chip must use the same seven-layer technology LEF, layer map and extraction rules, which scripts/setup_platform.tcl writes from the installed kit.
