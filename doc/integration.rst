Integration notes
=================

The block is delivered as one flat macro, `ifu`, on the seven-layer stack (M1 to M7, no M8, M9, V7 or V8).
`make views` writes every hand-off view to build/views from the routed database; nothing built is kept in the repository.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ifu.gds
     - Layout, streamed with the seven-layer layer map; the fakeram macros are black boxes
   * - ifu.lef
     - Abstract: outline, pins and obstructions up to M7
   * - ifu_slow.lib, ifu_typical.lib, ifu_fast.lib
     - Timing models at SS, TT and FF, each written in a session of its own with the ports driven ideally
   * - ifu.v
     - Netlist without fill, decap or tap cells
   * - ifu.spef
     - Parasitics extracted from the routed wires
   * - ifu_func.sdc
     - Functional constraints as read by the timer, with clocks propagated
   * - pin_order.csv
     - Pins by edge, in order along it (west to east, south to north), with layer and position

Pins
----

Pins sit on the edge of their interface (doc/floorplan.rst, Pins): lines and `lsu_fill_out` on the north edge for the predecoder and the load-store unit, `l2_` and `lsu_fill_in` on the south edge for the L2, the predictor, redirect, commit, ITLB and decode ports on the west edge, and AXI4-Lite and scan on the east edge.
Each `lsu_fill_in` bit enters at the same x as its `lsu_fill_out` bit leaves, so the fill bus runs straight through the block.
pin_order.csv is the order for the neighbours' floorplans; it is written by scripts/pin_order.tcl and must be taken from the delivered database, not from an earlier run.

Clocks
------

Both clock ports must arrive with rising edges aligned, within 30 ps, `axi_clk` being `clk` divided by two; the block's constraints add those 30 ps to the uncertainty of paths between the two clocks.
Inside the block both trees end at the same mean insertion delay, within 30 ps at every corner (scripts/check_clocks.tcl), so the chip balances the two ports as one.

.. list-table:: Mean clock arrival at the port registers (sign-off run S4, routed and extracted)
   :header-rows: 1

   * - Corner
     - `clk` (ps)
     - `axi_clk` (ps)
   * - SS
     - 352.0
     - 348.5
   * - TT
     - 261.3
     - 260.1
   * - FF
     - 209.9
     - 209.3

`make check-clocks` prints the mean over all registers of each tree for the same database, and the timing models carry the routed values.

The port budgets of the specification count from the mean arrival of the clock at the block's registers, so the neighbours' budgets are the complement of those in doc/interface.rst against the same point.

Power
-----

VDD and VSS are fed only at the M7 points of the chip grid on a 40 um lattice (doc/floorplan.rst, Power grid); the block's supply pins are those points.
The static drop inside the block is judged from those points alone, so the chip's own drop above M7 adds to it.

Resets and the L2
-----------------

The L2 must discard the block's outstanding requests while `rst_n` is asserted (doc/interface.rst).
Both resets are asserted asynchronously and released through two flops of their own clock inside the block.
