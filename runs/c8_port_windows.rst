C8 and C9: port registers in their clock windows at the tree stage
==================================================================

In release 1.0 the clock tree left the port registers of `clk` at the edge of sign-off's port skew limit (5% of the period, 58.8 ps from the mean arrival) when its stage ended, and routing pushed 597 of them past it (S5).
Three later stages repaired that on routed wires, renaming nets on the way.
C8 and C9 move the repair into the clock-tree stage, on CL4's placement (3_3_place.odb of the clean run at b5f6032, byte-identical to CI9's), in a scratch build folder, followed by the shift hold stage and global routing.
C8 ran flow/cts.tcl as committed in 11c3220 without the lines that leave the input port nets alone, and C9 ran it as committed.

Cause
-----

The tree builder treats the clock gates as sinks of a tree of their own and balances it against the register tree with chains of BUFx12 (`delaybuf_*`) above the gates.
The chains were wrong by 40 to 60 ps for several gates.
The paths of CL4's tree stage, on placement estimates at SS, with the mean over all 9,435 `clk` registers at 388.6 ps:

.. code-block:: text

   u_line_gen.g_even_line[57]:  clkbuf_0_clk 115.5, clkbuf_1_0_0_clk 155.3, delaybuf_30 197.3, delaybuf_28 227.3,
                                delaybuf_29 263.2, clkbuf_leaf_19_clk 312.2, delaybuf_21 341.7, delaybuf_22 370.6,
                                u_line_gen.u_gate_even.u_icg 395.9, clkbuf_0_u_line_gen.even_clk 428.7, clkbuf_3_5__f 467.4
   u_miss.fill_q_data[10]:      clkbuf_0_clk 115.5, clkbuf_1_1_0_clk 152.9, max_length11987 175.0, clkbuf_leaf_18_clk 217.8,
                                u_miss.u_gate_fill_q.u_icg 241.7, clkbuf_0_u_miss.fill_q_clk 273.2, ... leaf 359.2

Routing then moved each group further: between CL4's tree stage and its detailed routing the groups moved by -25 to +8 ps against the mean (fill -15, request -22, odd output registers -22, line +8, even frame +8).

Fix
---

flow/cts.tcl now measures the clock arrival of every register as sign-off does (the midpoint of early and late at SS, `::clock_arrival::measure`), finds the port registers by query (the fan-out of every data input and the fan-in of every data output, clock gates left out), and while one lies outside its group's window (flow/port_windows.tcl, derived in doc/floorplan.rst):

* above a late register, the lowest balancing buffer comes out whose branch keeps every port register in its window;
* above an early one, BUFx12 cells go in at the highest driver whose branch stays in its windows and ends no later than 20 ps after the mean;
* a late register of the ungated tree with neither moves to an earlier ungated leaf within 20 um, or onto its own leaf's input net.

Each move is measured again before the next.
The input port nets are then marked so that the resizer leaves them alone in this stage and every later one, because hold repair put an HB4xp67 between a port and its buffer and so delayed every load of the bit (S5: `bp_start_0[23]` to the even line registers, -117.7 ps of setup behind 222 ps of hold delay).

The moves of C9's stage:

.. code-block:: text

   2454 port registers on clk
   2 buffers after u_miss.u_gate_fill_q.u_icg: 303 registers, u_miss.fill_q_data[104]$_SDFF_PN0_/CLK -60.3 ps from the mean
   u_csr.increment_q[12]$_SDFF_PN0_/CLK 67.3 ps from the mean: from clkbuf_leaf_44_clk_regs to its input, 58.2 ps earlier
   1 buffers after u_ftq.g_stage[0].u_gate.u_icg: 119 registers, u_ftq.g_stage[0].start_q[45]$_SDFF_PN0_/CLK -38.2 ps from the mean
   delaybuf_22_clk out (28.7 ps): 166 registers, u_line_gen.g_odd_line[23]$_SDFF_PN0_/CLK 52.3 ps from the mean
   1 buffers after u_miss.u_gate_request.u_icg: 46 registers, u_miss.l2_req_addr[3]$_SDFF_PN0_/CLK -30.9 ps from the mean
   987 input port nets left alone by the resizer

Results
-------

`make check-port-clocks` (scripts/check_port_clocks.tcl) on each tree stage database, in ps from the mean over all `clk` registers, placement estimates:

.. list-table:: Port registers by group at SS, lowest and highest, and how many lie outside the window
   :header-rows: 1

   * - Group
     - Registers
     - Window
     - CL4 (release 1.0 flow)
     - C9
   * - Line
     - 128
     - +10 to +45
     - +46.6 to +54.0, 128 outside
     - +22.4 to +29.8
   * - Frame
     - 76
     - -30 to +45
     - -24.4 to +40.2
     - -25.8 to +15.8
   * - Commit (FTQ commit and head)
     - 135
     - -30 to +45
     - +12.8 to +42.9
     - +11.4 to +41.5
   * - Fill
     - 304
     - -30 to +45
     - -60.3 to +16.9, 303 outside
     - -17.0 to +15.5
   * - Request
     - 47
     - -30 to +45
     - -29.6 to +17.6
     - -8.6 to +16.2
   * - Pass-through
     - 288
     - -30 to +45
     - -24.7 to -4.1
     - -26.1 to -5.5
   * - Output
     - 1,151
     - -30 to +45
     - -23.9 to +34.0
     - -25.3 to +32.5
   * - Other
     - 325
     - -30 to +45
     - -36.8 to +68.8, 78 outside
     - -24.5 to +27.5

At TT, C9's groups lie between -20.2 and +38.6 ps, the line registers at +12.7 to +19.1, and none is outside; CL4's tree had 303 fill registers and one other register outside at TT.
The check ended `PASS port clock windows` at SS and at TT on C9 and `FAIL port clock windows at slow: 3 failures` on CL4's tree.
On a copy of C9's tree with three BUFx12 added after the fill clock gate (tests/cases/bad_inputs/port_window_fill_late.tcl) it ended `FAIL fill: 303 of 304 port registers outside -30.0 to 45.0 ps at slow`.
C10 ran the same through make in CI13's clean clone at d663496 (`make check-port-clocks check-port-clocks-bad`): its tree stage database was byte-identical to C9's, the check passed with C9's figures, and `check-port-clocks-bad` passed because the bad tree failed.

.. list-table:: Tree stage, shift hold and global route
   :header-rows: 1

   * - Figure
     - CL4 (release 1.0 flow)
     - C9
   * - `clk` / `axi_clk` insertion at SS
     - 388.6 / 395.9 ps
     - 390.1 / 395.9 ps
   * - `axi_clk` mean minus `clk` mean at SS / TT
     - 7.3 / 9.4 ps
     - 5.9 / 8.3 ps
   * - Hold buffers at the tree stage
     - 6,544
     - 6,678
   * - HB cells on the nets of the west input ports after the tree stage
     - 123
     - 0 (128 in C8)
   * - Setup / hold after the tree stage (flow's own timing)
     - +0.01 / +9.75 ps
     - +0.02 / +9.75 ps
   * - Shift hold
     - +10.3 ps with 3 hold buffers
     - +10.3 ps with 3 hold buffers
   * - Global route: wire, setup and hold on its parasitics before repair
     - 776,829 um, -41.8 ps, -25.2 ps
     - 780,270 um, -59.4 ps, -12.4 ps
   * - Global route: after repair
     - +0.50 / +5.24 ps, 139 hold buffers
     - +0.24 / +5.06 ps, 144 hold buffers

The macros' clock pins are not port registers and were not moved: the odd bank's data macros 2 and 3 are clocked 74 and 79 ps after the mean at SS in both trees, because their buffers hang on a level-3 net of the ungated tree that reaches the east edge.

The worst path from a west input at the tree stage is the enqueue bypass, `bp_start_0[1]` to `u_line_gen.g_odd_line[45]`, -2.0 ps on placement estimates in both C8 and C9, with no hold cell on it (a compare, then a select that fans out through three buffers to 82 loads).
In C9 every west input bit's hold delay sits after the port's buffer, and on the bits checked by hand (`bp_info_0[0]`) it drives only the one path that needed it.
In C8, without the port nets left alone, 128 HB cells sat between a west port and its buffer.
C8's global route also ended with hold at -18.5 ps on the odd tag macro's write data after the incremental route, which C9 did not repeat; the cause was not traced.

Not run
-------

Neither tree was routed in detail, so the shift between the tree stage and the routed database, on which the windows rest, is CL4's and not measured again.
Sign-off's port skew on the new tree is first measured by the clean run of release 1.1.
