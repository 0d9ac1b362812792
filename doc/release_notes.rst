Release notes
=============

Release 1.3
-----------

Release 1.3 of `ifu` is commit 204be1d.
`make signoff SIGNOFF_ARGS=--record` (CL13) ran in one clone with build/ a link of its own and an empty HOME, on 15 AMD EPYC cores, and is recorded in runs/cl13_release_1_3.rst.
The clone was made at a1431a4, whose `make eco` rebuilt release 1.1's and release 1.2's databases from an empty build/ with their sha256 (999ad1847274... and 68e47a5dc5b1...), and was then fast-forwarded to the commits of 1.3, where each `make signoff` redid only the steps whose inputs had changed: the 1.3 ECO, its GDS, the views and the checks.
Its sign-off run S15 ended SIGNOFF PASS with 28 checks passing, the frozen check among them, and none open, every own check passed in the same make, and `signoff run --release` (R14) then passed on the same database.

1.3 mends the control reset's guard against a command.
In 1.2 the control reset cleared the `CMD` toggles in the same `axi_clk` edge as `axi_active`, the register that masks commands on the core side.
A reset that reached the toggles one edge before `axi_active`, which the reset tree allows, cleared a toggle while the mask was still open, and the core side's copy, loaded from the old toggle, fired that command: a control reset alone could clear the sticky status bits or the counters, or start an invalidate sweep.
From 1.3 a toggle clears only in an edge in which `axi_active` is already low, so the mask is closed before any toggle changes.
The `CMD` toggles now take the control reset at the third `axi_clk` edge after `axi_rst_n` falls, one edge after the other control registers (doc/interface.rst, control reset).
Nothing else changes at the ports, and the outline, pins, floorplan and locked limits are those of 1.2.

The change is an ECO on release 1.2's routed database.
Every input of release 1.2's stages is as at 77e5e78, so `make signoff` rebuilds 1.1's and 1.2's databases first, and `make csr-start` stops unless build/eco/6_final.odb has 1.2's sha256.
The RTL and testbench changes are patches in eco/csr, applied to a copy of 1.2's sources in build/csr_eco/src.
The change list eco/csr/ifu_csr_changes.tcl, which scripts/eco_csr_changes.py generates from 1.2's routed netlist and checks by simulation against the new RTL's synthesis, adds one AO31 a toggle, which ORs "reset, `axi_active` and the toggle" into the toggle's D input, and one inverter for `axi_active`.
flow/csr_eco.tcl applies it on 1.2's database and extracted wires with every start cell locked, as flow/frozen_eco.tcl does for 1.2, and signoff/ifu_csr_eco.toml signs off the result with the same limits and a [frozen] table on 1.2's 6_final.

The testbench's case R6 gains a part in which `axi_rst_n` comes alone with every toggle at 1, both sticky bits set and the counters running.
`make check-internal` runs the bench with a bound check of `ifu_csr` that makes `axi_active` take each control reset one edge late, as a later branch of the reset tree would, and that fails when a toggle changes in a control-reset edge while `axi_active` is high.
On 1.2's RTL both fail (`make check-csr-eco-bad`): the bound check sees the toggles go from 111 to 000 with `axi_active` high, and R6 reads `STATUS` 0x1, the sticky bits cleared and a sweep running.

Results
~~~~~~~

Against S13 (release 1.2), S15 has setup +9.0 ps at SS (+8.8), hold +8.0 ps at FF (+8.0) and +13.1 and +13.7 ps at SS and TT (+12.8 and +13.5), removal in `shift` +73.1 ps at FF (+73.2), port skew 49.2 ps (49.1), clock slew 50.9 ps (50.9), 64,927 placed cells (64,923), SLVT 7.9% (7.9%), 657,389 um of wire (657,323), IR drop 2.46% (2.46%) and 70.9 mW on the workload (70.9 mW, an estimate).
The frozen check found 4 cells added and none removed, resized or moved against 1.2's database, with placement, pins, pin order, outline, ports and clock tree unchanged, and 208 nets rerouted.
The views passed their checks with 5,402 port checks a corner and none outside the tolerance.

The first sign-off run of 1.3, S14, failed `equiv` and `rtl` on toggles 1 and 2: the change list had taken the toggles' write logic for their values, which no random pattern of the generator told apart.
The generator now keeps a net only when its logic reads nothing but the registers and ports of the wanted value (204be1d), and S15 proved every register of the layout equal to the netlist for equivalence.

Known limits
~~~~~~~~~~~~

* A single run from an empty build/ at 204be1d was not made. Release 1.1's and 1.2's databases were built from an empty build/ at a1431a4, whose inputs to those stages are the same, and their sha256 were checked before the 1.3 ECO.
* The bound check that stands for the reset tree's skew runs in `make check-internal` only, on the RTL, since it forces an internal register. The sign-off bench cannot tell 1.3's toggles from 1.2's in a zero-delay run.
* The known limits of 1.2 stand, among them the worst setup path through 1.2's OR on `u_miss.written[15]` (+9.0 ps in S15) and the view extraction's 3.3 ps of pessimism on it (EP1, not measured again), equivalence against the patched netlist for equivalence rather than a fresh synthesis, the two costs of the 1.2 rule, the weaknesses of its bench cases, and the sha256 shown only on the AMD EPYC machine kind.

Release 1.2
-----------

Release 1.2 of `ifu` is commit 77e5e78.
`make signoff SIGNOFF_ARGS=--record` ran in one clean clone of that commit (CL12), with build/ a link of its own and an empty HOME, without a stop from synthesis to the end of `signoff run` in 3 hours 41 minutes on 15 AMD EPYC cores.
It rebuilt release 1.1's final database with 1.1's sha256 and made the change below as an ECO on it; its sign-off run S13 ended SIGNOFF PASS with 28 checks passing, the frozen check among them, and none open, every own check passed in the same make, and `signoff run --release` (R13) then passed on the same database (runs/cl12_release_1_2.rst).

1.2 changes one rule of the miss unit.
A miss register with a refused fill beat used to request its line again once both beats were in and every beat taken was written, even when a beat that it took, or the refused beat, carried `l2_fill_error`, although that line could never be installed.
From 1.2 such a register goes to the tag write of a failed fill instead, so the L2 sees one request and two beats for the miss, and a waiting demand line leaves with its fault bit one L2 round trip sooner.
A register that took no error still requests the line again, and an error on either beat of that second request keeps the line out (doc/interface.rst, fill port).
Nothing changes at the ports, and the outline, pins, floorplan and locked limits are those of 1.1.

The change is an ECO on release 1.1's routed database.
rtl/, tb/ and every script of the stages through 6_final are as at bed7e13, so `make signoff` rebuilds 1.1's database first, and `make eco-start` stops unless its 6_final.odb has 1.1's sha256 (999ad1847274...).
The RTL and testbench changes are patches in eco/, applied to a copy in build/eco/src.
The ECO starts from 1.1's last round, 5_5_eco, with its DEF and SPEF, and applies eco/ifu_miss_changes.tcl, a change list of 42 cells that scripts/eco_changes.py generates from the routed netlist and checks by simulation against the new RTL's synthesis.
flow/frozen_eco.tcl places the new cells in free sites with every start cell locked, splits no clock net, adds delay cells for hold where the extracted wires show less than 8 ps, stops before routing unless every start cell is where it was, and routes only the nets whose pins changed.
signoff/ifu_eco.toml signs off the result with the limits of 1.1 and a [frozen] table that keeps placement, pins, pin order, outline, ports and the clock tree of 1.1's 6_final.

With it, the timing models' arcs on `rst_n` and `axi_rst_n` are written from the block's own paths and compared by the model check (37db8a7), and the views carry 9f01a1b's output tables.

Trial
~~~~~

On a kept copy of CL10's build (E9b, runs/e9_frozen_eco.rst), the ECO added 42 logic cells and 7 delay cells, kept all 70,806 start cells in place, and routed 109 nets to no marker in 29 minutes.
Its sign-off run S12 passed every check but the record of figures, with setup +8.8 ps at SS (S10 +10.0), hold +8.0 ps at FF (S10 +1.3), removal of `rst_n` in `shift` +73.2 ps at FF, and the frozen check passing.

Results
~~~~~~~

Against S10 (release 1.1), S13 has setup +8.8 ps at SS (+10.0), hold +8.0 ps at FF (+1.3) and +12.8 and +13.5 ps at SS and TT (+7.2 and +5.8), removal in `shift` +73.2 ps at FF (+72.8), port skew 49.1 ps (49.2), clock slew 50.9 ps (50.9), 64,923 placed cells (64,874), SLVT 7.9% (7.9%), 657,323 um of wire (656,919), IR drop 2.46% (2.46%) and 70.9 mW on the workload (70.9 mW, an estimate).
The frozen check found 49 cells added and none removed, resized or moved, with placement, pins, pin order, outline, ports and clock tree unchanged, and 347 nets rerouted.
In the views every input, `rst_n` and `axi_rst_n` included, matches the block within 0.1 ps, and every output within 0.6 ps, at SS, TT and FF.
These figures equal those of the trial above.

Known limits
~~~~~~~~~~~~

* The worst setup path at SS runs through a new cell, the OR on `u_miss.written[15]`'s input (+8.8 ps in S13). The view sessions' own extraction, on which the hand-off SPEF and the timing models are written, reads that path 3.3 ps worse than sign-off's (EP1).
* Equivalence compares the layout with release 1.1's synthesized netlist plus the change list, because against a fresh synthesis of the new RTL it left the eight tag parity inputs undecided at its fixed conflict limit (S11). The `rtl` check compares the layout with the new RTL, with 15 of 31,908 points on random runs.
* A miss register with a refused beat and no error still requests its line again after an invalidate has cancelled it, and a failed fill whose two beats were both refused still marks its victim way invalid though that line was never overwritten. Both cost performance only.
* Of the new bench cases, ERROR_RESENT and L2-13c pass on release 1.1's RTL as well, since they check the part of the rule that did not change, and the exit cycle of the BOTH_REFUSED cases was read from a run of the RTL.
* A release 1.1 database with 1.1's sha256 has been rebuilt only on the AMD EPYC machine kind, so the ECO's start check may stop the run on another machine kind.
* The limits of 1.1 on DRC windows, LVS, SRAM models and run time stand.

Release 1.1
-----------

Release 1.1 of `ifu` is commit bed7e13.
It is a respin of release 1.0 with the same RTL (f3eb025), outline (313.74 x 156.87 um), pins (doc/pins) and locked limits.
`make signoff SIGNOFF_ARGS=--record` ran in one clean clone of that commit (CL10), with build/ a link of its own and an empty HOME, without a stop from synthesis to the end of `signoff run` in 3 hours 29 minutes on 15 AMD EPYC cores.
Its sign-off run S10 ended SIGNOFF PASS with 27 checks passing and none open, and every own check passed in the same make (runs/cl10_release_1_1.rst).

The delivered items are those of release 1.0 below, built the same way, with flow/port_clocks.tcl and flow/eco_close.tcl gone.

Changes from 1.0
~~~~~~~~~~~~~~~~

* The clock-tree stage brings every port register of `clk` into the window of its group (doc/floorplan.rst, Clocks), by taking balancing buffers out above late branches and putting buffers in above early ones, and `make check-port-clocks` holds the stage to the windows at SS and TT. On CL4's placement the line registers moved from +46.6 to +54.0 ps after the mean to +22.4 to +29.8, and the fill registers from -60.3 to -17.0 ps (C9, runs/c8_port_windows.rst).
* The resizer leaves the input port nets alone from the tree stage on, so hold delay goes after a port's buffer and on the loads that need it, not between the port and its buffer.
* flow/eco.tcl is the only script that edits a routed database, in three rounds from detailed routing to the final stage. flow/port_clocks.tcl and flow/eco_close.tcl are removed, and with them the renaming of port nets. A round makes its own edits before the placement estimates and then reads the extracted wires of the stage before for every net whose pins did not change, so no net is renamed. A round that changes no net does not route, and a round can apply a change list for a functional change on a routed database (E8, runs/e8_one_eco.rst).
* The rounds repair setup by sizing, threshold voltage and pin swaps only, route a retry after DRT-1231 in an openroad session of its own as a step of the Makefile, and repair the removal of `rst_n` at its synchroniser, which sign-off checks in `shift` (E9, E11, E12, runs/cl7_clean_run.rst).
* The timing models carry the early side. Their check arcs come from the block's own derated paths, and ifu_<corner>_early.lib, read with `read_liberty -min`, holds the clock-to-output arcs of the earliest paths. They are written on the extracted wires read back through SPEF, count every arc from the pins without a port's driving-cell delay, and leave out the SDC's 4 fF port loads. The model check allows 3 ps of hold optimism, which 1.0's late-only models fail (VM2, VM3, VM4).
* The 1.0 models and their check timed pin loads alone, since the view sessions' timer never took up the extraction, and the 1.0 integration notes wrongly said that the models were written with ideal ports. Both are corrected above.
* The four view sessions run side by side, one corner each.
* A release is named by its commit, and no tag is claimed.

Results
~~~~~~~

Against S8 (release 1.0), S10 has setup +10.0 ps at SS (+1.6), hold +1.3 ps at FF (+7.4), removal in `shift` +72.8 ps at FF (+1.8), port skew 49.2 ps (47.6), clock slew 50.9 ps (42.6), 64,874 placed cells (65,295), SLVT 7.9% (7.9%), 656,919 um of wire (655,886), IR drop 2.46% (2.46%) and 70.9 mW on the workload (70.9 mW, an estimate).
The full table, the stage times and the worst path of each mode and corner are in runs/cl10_release_1_1.rst.
Every stage through detailed routing gave the same database as the earlier clean runs CL7 and CL9 on this machine kind.

Known limits
~~~~~~~~~~~~

* Hold at FF is +1.3 ps, on a scan step from the even bank's data register into an FTQ entry (`u_bank_even.f2_data[491]` to `u_ftq.g_entry[15].start_q[43]/SI`). The ECO rounds split FTQ entry clock nets and time changed nets on placement estimates, which read such paths better than sign-off does, so 1.1 gives up 6.1 ps of 1.0's hold margin at FF and 18.2 ps at SS.
* The timing models read every output 2.6 ps (FF) to 6.2 ps (SS) early, which is setup optimism at a neighbour capturing an output, and hold pessimism. Inputs match the block to 0.1 ps, and no hold arc is optimistic. The cause was traced after the release (below).
* The timing models are optimistic on `rst_n` and `axi_rst_n` by about the insertion delay to the synchronisers (319 and 322 ps at SS, 190 and 196 ps at FF in S10's views), since write_timing_model credits the clock latency to their latency-free bound. Time those two wires against the block's own bound (doc/integration.rst).
* Paths through the SRAM macros, and the power figure, rest on the macros' typical-only models with a 10% derate, so they are estimates.
* The ASAP7 kit has no LVS deck, and DRC ran the kit's deck on 103 of the die's 512 windows as `signoff` draws them, leaving 146,643 markers unjudged in the classes that stock blocks also break. The RTL comparison rests on 64 random runs of 20,000 cycles for the points that it did not prove.
* `make signoff` takes 3.5 hours on the AMD EPYC machine kind and took close to nine hours on the earlier Intel Xeon machine, mostly in detailed routing and the three ECO routes (runs/dr1_route_time.rst).
* The L2 model's findings and the mutant survivors 16 and 19 stand as in 1.0.

After 1.1
~~~~~~~~~

Main holds changes after release 1.1 that have not been through a clean `make signoff`:

* 9f01a1b moves the models' clock tables by the lumped clock driver less what the SDC's 4 fF on the clock port adds at the reference register in the block. On CL7's database (VM5) and on CL10's (VM6) every output then read within 0.6 ps of the block at SS, TT and FF, against 2.6 to 6.2 ps early in 1.1's views; the inputs and the hold side are unchanged (doc/integration.rst, Timing models).

Release 1.0
-----------

Release 1.0 of `ifu` is commit b9d07b8, and a release is named by its commit only.
It is the commit at which run S8 ended: `make signoff SIGNOFF_ARGS=--record` in a clean clone (CL3), every stage from synthesis to GDS with the two ECO rounds, the port-clock stage and the last repair round, the hand-off views, `signoff run signoff/ifu.toml` in full and every own check.
CL3 started from 97a4054 and went on from the stage that each later commit changed, and at b9d07b8 the content stamp of every stage matches the committed files, so `make signoff` in a clone of that commit rebuilds the same stages.
S8 ended SIGNOFF PASS with 27 checks passing and none open, and every own check passed in the same make.
`signoff run signoff/ifu.toml --release` on that database (run R1) ended SIGNOFF PASS with 28 checks passing, the comparison with runs/signoff.csv among them, and nothing open.

Delivered
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file, with SRAMs, clock gates and synchronisers behind wrappers
     - rtl/
   * - Specification, interface, microarchitecture, floorplan and clocking, protocol models, plan review
     - doc/
   * - Testbench, reference model and the bound checks of `make check-internal`
     - tb/
   * - Constraints of both modes (`func`, `shift`)
     - flow/constraints/
   * - Synthesis, scan, floorplan, grid, placement, clock tree, routing, ECO and port-clock scripts
     - flow/, scripts/
   * - Sign-off configuration and the locked limits
     - signoff/
   * - Run records and the run table
     - runs/
   * - Pin orders of the four edges for the neighbours
     - doc/pins/
   * - Grid description with feed points and currents
     - doc/integration.rst (Power grid), doc/grid_feeds.rst
   * - GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes
     - built by `make views` into build/views; nothing built is committed

Rebuild and check
~~~~~~~~~~~~~~~~~

In a clean clone, with build/ a link to a folder with about 10 GB free:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

Every stage is stamped by the content of its inputs, so a second `make signoff` redoes only what changed.
Synthesis and every stage through placement give byte-identical results in any clone and environment (runs/rb1_rebuild.rst), and the later stages run at pinned thread counts.
In CL3 the stages took about five hours on 15 cores: global placement 19 minutes, the clock trees 12, detailed routing 84 on 14 threads with 37 GB at its peak, the two ECO rounds, the port-clock stage and the last repair round 38 to 50 each, and the sign-off run about 22.
`make ci` runs the checks of each landing in 14 minutes alone on the machine (CI8), and in 26 to 32 minutes beside a routing run.

Known limits
~~~~~~~~~~~~

* Timing at SS has 1.6 ps of setup margin (the enqueue bypass from `bp_end_0` into the even line registers), and the removal check of `rst_n` in `shift` at FF 1.8 ps. Hold is +7.4 ps at FF in both modes.
* Paths through the SRAM macros, and the power figure (70.9 mW on the workload at TT, 52.5 mW of it in the macros), rest on the macros' typical-only models with a 10% derate, so they are estimates.
* The timing models are optimistic on `rst_n` and `axi_rst_n` by about one insertion delay. Time those two wires against the block's own bound (doc/integration.rst).
* The timing models keep one delay for each arc, the late one, so their hold slack is optimistic by up to 16.7 ps at FF (measured on CL4's detailed-routed database, runs/cl4_rebuild.rst). The integration notes ask the neighbours for that margin.
* The ASAP7 kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and DRC leaves 146,693 markers unjudged in 15 rules that stock blocks also break.
* DRC ran the kit's deck on 103 of the die's 512 windows in S8 and in R1, as `signoff` draws them. The RTL comparison rests on 20,000 random cycles for 15 of 31,908 points (write-data bits of the odd tag macro), and equivalence holds `scan_en` and `test_mode` at 0; the scan chains are checked by `make check-scan`.
* CL3 was resumed at each commit that changed a stage. An uninterrupted `make signoff` on a new machine (CL4) repeated every stage through global routing to the last digit and detailed routing to one via, and had not ended when these notes were written, so the stages from the ECO rounds on have not been run twice.
* The L2 model shows that a fill with both an error and a refused beat is requested again, which costs a round trip, and the interface is silent on an error on the other beat of a request sent again (the RTL keeps it).
* Mutants 16 and 19 survive sign-off's draw (28 of 30, above its bar) and are caught by the bound checks of `make check-internal`.

Pending
-------

signoff/pending is empty.
The project's own open items are listed in the README.
