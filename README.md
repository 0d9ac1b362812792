# Iasi-IFU

Iasi-IFU is the decoupled instruction fetch unit of one core of a 96-core server processor.
It queues fetch blocks from the branch predictor in a fetch target queue, reads them as 64-byte lines from a 32 KB, 4-way, two-bank instruction cache built from ten SRAM macros, and sends up to two untrimmed lines per cycle to the predecoder.
Misses and prefetches go to the L2, and the L2's 288-bit fill bus to the load-store unit passes through the block in one register stage.
The block is one flat level, `ifu`, on ASAP7 with M8 and M9 removed, at 850 MHz.

Release 1.1 is **signed off** at commit bed7e13: `make signoff SIGNOFF_ARGS=--record` in one clean clone of that commit (CL10), with an empty HOME, ran without a stop from synthesis to the end of `signoff run` in 3 hours 29 minutes and ended SIGNOFF PASS (run S10, 27 checks passing, none open), with every own check passing (runs/cl10_release_1_1.rst).
1.1 is a respin of release 1.0 (b9d07b8, sign-off run S8) with the same RTL (f3eb025), outline (313.74 x 156.87 um), pins and locked limits. Its clock tree meets the port window at its own stage, one ECO script edits the routed database, and the timing models carry an early side for hold (doc/release_notes.rst names each release by its commit and says what changed).
Release 1.2 is in sign-off on main: a miss register that has taken a fill error no longer requests its line again, made as an ECO on 1.1's routed database with every placed cell in place (eco/, flow/frozen_eco.tcl, signoff/ifu_eco.toml).
On a kept copy of 1.1's database the ECO and `signoff run signoff/ifu_eco.toml` passed every check but the record of figures, which a first run with `--record` writes (E9b and S12, runs/e9_frozen_eco.rst), and the clean run of commit d779b2e (CL11) was started at 05:37 UTC and had not ended when this README was written.
Until it ends SIGNOFF PASS, release 1.1 stays the signed-off release and the table below stays 1.1's.

![Routed layout](doc/images/routed.png)

The routed block of run CL10, drawn by `make picture` from its final DEF: the line bits (orange) rising from the eight data macros to the north pins, the fill pass-through (blue) crossing the centre column from south to north, the L2 fill data into the macros (green), the tag macros at the south centre with their registers and compare logic (teal), and the address select (purple).

## Targets against results

Every figure below is release 1.1's and comes from sign-off run S10, the `signoff run` of `make signoff SIGNOFF_ARGS=--record` in the clean clone CL10 at commit bed7e13, except the SLVT share (`make check-final` in the same run) and `make ci` (CI18, a clean clone of bed7e13 with an empty HOME).
Power, and the timing of paths through the SRAM macros, rest on the macros' typical-only models and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, `clk` 1.176 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +10.0 ps `func`, +4.98 ns `shift`; +145.4 ps at TT, +208.9 ps at FF | S10 |
| Hold at FF, 8 ps uncertainty | >= 0 | +1.3 ps in both modes, and +72.8 ps of removal on `rst_n` in `shift`; +7.2 ps at SS, +5.8 ps at TT | S10 |
| Clock trees | insertion of both within 30 ps; port registers within 5% of the period (58.8 ps) of the mean | mean arrival `clk` / `axi_clk` 364.2 / 370.3 ps at SS, 270.5 / 276.0 at TT, 217.3 / 221.7 at FF; port skew 49.2 ps (`clk`, SS) | S10 |
| Clock slew | at most 60 ps at TT | 50.9 ps | S10 |
| Data slew | Liberty's 0.32 ns | 0.3165 ns at SS | S10 |
| Throughput, workload run | >= 128 bytes per cycle | 128 | S10 |
| Redirect at the pin to first line | <= 5 cycles | 4 | S10 |
| Outline | 2:1, 46% at the floorplan, die 48,900 to 49,450 um2 | 313.74 x 156.87 um = 49,216 um2, 45.9% at the floorplan, 49.0% routed | S10 |
| Cells | about 48,000 | 47,712 logic cells, 64,874 placed with buffers, 9,508 registers | S10 |
| SLVT share | <= 25% of cells | 7.9% of 64,874 cells (`make check-final`) | CL10 |
| Routing | no marker, M1 to M7 only | 0 router markers, 656,919 um, 670,176 vias, nothing above M7 | S10 |
| Static IR drop | 3% per rail | 2.46% (17.2 mV), the worse rail | S10 |
| Power on the workload | reported | 70.9 mW (estimate), 52.5 mW of it in the macros | S10 |
| DRC, LVS, equivalence, gate simulation | pass | pass, pass, pass, pass | S10 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 99.4% branches; 28 of 30 (93.3%) and 20 of 20 | S10 |
| `make signoff` | aim of 4.5 hours | 3 h 29 min, uninterrupted, on 15 AMD EPYC cores | CL10 |
| `make ci` | about 20 minutes | 1,106 s beside CL10's first stages | CI18 |

## What is closed and what is open

Closed:
- Release 1.1 (bed7e13): CL10 ran `make signoff` in a clean clone without a stop, S10 passes every check with signoff/pending empty, and runs/signoff.csv is its record. Every stage through detailed routing gave the same database as the earlier clean runs CL7 and CL9, and the table against 1.0 with the worst path of each mode and corner is in runs/cl10_release_1_1.rst.
- Release 1.0 (b9d07b8) and release 1.1 (bed7e13) stay buildable from their own commits with `make signoff` in a clean clone of each (runs/cl3_clean_signoff.rst, runs/cl10_release_1_1.rst). Main's `make signoff` rebuilds 1.1's final database first, from the same files, and checks its sha256 before the 1.2 ECO starts.
- The clock tree meets the port window at its own stage: flow/cts.tcl takes balancing buffers out above late port registers and puts buffers in above early ones until every group lies in the window derived for it in doc/floorplan.rst, and `make check-port-clocks` holds the stage to those windows at SS and TT; it passed in CL10. On CL4's placement the line registers came from +46.6 to +54.0 ps to +22.4 to +29.8 ps after the mean, and the fill registers from -60.3 to -17.0 ps (runs/c8_port_windows.rst).
- Hold delay at the input ports: the resizer leaves the input port nets alone from the tree stage on, so no HB cell sits between a port and its buffer, and the delay goes on the loads that need it.
- One ECO script: flow/eco.tcl is the only script that edits a routed database; the port-clock stage and the last repair round are gone, and no net is renamed or named back. A round times its changed nets on placement estimates and every other net on the extracted wires of the stage before, all under their own names, and a round that changes no net does not route. It can also apply a change list with every placed cell kept in place (E8, runs/e8_one_eco.rst).
- The ECO rounds repair setup by sizing, threshold voltage and pin swaps only, repair the removal of `rst_n` at its synchroniser, and route a retry after DRT-1231 in an openroad session of its own as a step of the Makefile. In CL10 the first round met DRT-1231 and its retry routed from 2,948 markers to 0, and the third round met no RSZ-0074 (runs/cl10_release_1_1.rst).
- The timing models carry the early side and are written on the extracted wires: flow/views.tcl writes the check arcs from the block's own derated paths and ifu_<corner>_early.lib, read with `read_liberty -min`, with the clock-to-output arcs of the earliest paths. In S10's views every input matched the block within 0.1 ps at SS, TT and FF and no hold arc was optimistic, and the model check (3 ps of hold optimism) fails write_timing_model's late-only model at FF (VM3, runs/vm3_model_wires.rst).
- The models' outputs (after 1.1, 9f01a1b): the SDC's 4 fF on the clock port slows the block's routed driver and the slew into the first clock buffer more than it slows the lumped driver that the clock tables were moved by, which left every output 2.6 to 6.2 ps early. The tables are now moved by the lumped driver less that growth, and every output then matched within 0.6 ps on CL7's database at SS and FF (VM5); On CL10's database (VM6) the outputs read within 0.6 ps at SS, TT and FF (doc/integration.rst).
- `make signoff` within the aim of 4.5 hours on this machine kind: 3 h 29 min in CL10, of which detailed routing took 62 minutes and the three ECO rounds 99.
- The outline at RTL freeze, with the centre column 105.82 um wide, the feed points on the chip's 40 um lattice within 20 nm, and the fill bus aligned bit for bit, all held by scripts/check_floorplan.tcl (CI18, and on the routed database in CL10's `make check-final`).
- Repeatable synthesis and placement: clean clones give byte-identical netlists and databases through placement (runs/rb1_rebuild.rst), and on this machine kind through detailed routing (CL7, CL9, CL10).
- The routing check serves the seven-layer stack with the kit's V9 via kept on M7 (RT1, and S10's routing check, 7 of 7 items).
- The hand-off views of release 1.1 from CL10's database, with their checks passing in CL10's make, the grid description with feed points and currents from S10 (doc/integration.rst, doc/grid_feeds.rst), and the layout picture from CL10's final DEF.
- The protocol models with the release 1.2 rule: ifu_l2 with the invariant that a miss register with an error is never requested again, 2,364,920 states in 84 s, and ifu_pipe with the failed register's tag write, 756,520 states in 227 s; release 1.1's rule breaks the invariant in 12 steps, which became case L2-13 of the 1.2 testbench (M1, doc/models.rst). `bash scripts/install_deps.sh --models` installs Rumur.
- Mutant survivors 16 and 19 are caught by bound checks in `make check-internal` (doc/models.rst and runs/runs.rst, F7). Sign-off's mutant check cannot see bound checks, so its draw still shows 28 of 30, which passes its bar.

Open:
- Release 1.2 is not signed off until the clean run CL11 of d779b2e ends SIGNOFF PASS and `signoff run --release` passes on its database. Its trial on a kept copy of 1.1's database (S12) gave setup +8.8 ps at SS, with the worst path now through a new OR on `u_miss.written[15]`, hold +8.0 ps at FF, and 49 cells added with none removed, resized or moved.
- Hold at FF is +1.3 ps in release 1.1 (S10). The resizer times edited designs on placement estimates, which read the FTQ entries' scan steps about 8 ps better than extraction; the 1.2 round places delay cells from the extracted wires instead and reached +8.0 ps in S12, which takes effect with release 1.2.
- 9f01a1b (the models' outputs) and 37db8a7 (the reset arcs) have been run on CL10's database only (VM6, VM7), and go through a clean `make signoff` in CL11. With 37db8a7 the arcs on `rst_n` and `axi_rst_n` match the block within 0.001 ps, against 319 and 322 ps of optimism at SS in S10's views, and the model check compares them.
- Equivalence in `signoff` compares the 1.2 layout with release 1.1's synthesized netlist plus the change list, not with a fresh synthesis of the new RTL, against which it left 8 tag parity inputs undecided at its fixed conflict limit (S11); the `rtl` check compares the layout with the new RTL itself.
- Two costs of the 1.2 rule remain, found by the model work and not changed: a miss register with a refused beat and no error still requests its line again after an invalidate has cancelled it, although that answer cannot be installed either, and a failed fill whose two beats were both refused still marks its victim way invalid although that line's data was never overwritten.
- `make signoff` took close to nine hours on the earlier Intel Xeon machine kind (CL4 to CL6), above the aim, because of the router's cost per pass over the die (runs/dr1_route_time.rst).
- The L2 model's finding that a fill with both an error and a refused beat is requested again is fixed by release 1.2, which is not yet signed off. The models leave out what doc/models.rst lists, among them the pipeline model's second bank, second set and invalidate command, and ifu_pipe now takes 227 of its 300 seconds (M1).
- DRC in S10 ran the kit's deck on 103 of the die's 512 windows, as `signoff` draws them, and the RTL comparison proved 9,508 of 9,513 register next states and 1,634 of 1,642 macro inputs, the rest resting on 64 random runs of 20,000 cycles. Neither was widened.
- `signoff run --release` was not run on S10's database (it was on 1.0's, R1); for 1.2 it is `make release` after CL11.

Own checks, beside `signoff` (`make signoff` runs them all beside the sign-off run): `make check-scan` (shift through every chain of the routed netlist), `make check-reset-x` (four-state Icarus run on the synthesized netlist), `make check-clocks` (insertion delay of both trees within 30 ps at every corner), `make check-port-clocks` (every port register of `clk` inside its clock window at the end of the tree stage, at SS and TT), `make check-final` (utilization, SLVT share, feed points, fill bus, macros, pins, chains and layers on the routed database), `make check-internal` (the bench with bound checks on the FTQ enqueue stage and the replay registers) and `make check-views` (SDC, abstract and timing models). In release 1.2's `make signoff` they run on the ECO's database, its netlist, the new RTL's synthesis and the patched RTL and testbench in build/eco. Skew at the port registers after routing is measured by `signoff` itself. Flat timing across a hierarchy does not apply: the block is one flat level. Each own check was seen to fail once on a bad input made by a script in tests/cases/bad_inputs: the scan simulation on a netlist with one scan enable tied low (`FAIL chain 3: 123 of 256 bits wrong after 1343 shifts`), the reset run on a netlist whose `bp_ready` register loads X during reset (`FAIL 170.0 ns, both released, cycle 1: bp_ready = 0000000x`), the clock check on C1's database with the `axi_clk` root buffers bypassed (`FAIL slow: axi_clk minus clk mean insertion -198.1 ps (limit 30)`), check_floorplan.tcl on a database with one data macro turned to R0 and on E7's database, whose feed points lie off the lattice and whose fill bits are apart (`FAIL VDD feed point at (18.752, 139.515) um is 0.278 um off the lattice`, `FAIL lsu_fill_in[1] enters -0.048 um from where lsu_fill_out[1] leaves`), the bound checks on hand-made copies of mutants 16 and 19, the view checks on an SDC that sources a file, an abstract with a pin on M8, the slow model read at FF (`FAIL timing model ifu_fast.lib at fast`) and write_timing_model's late-only model at FF, the kind of model that release 1.0 delivered (`bp_ready hold: 127.2 ps in the block, 147.1 ps in the model (+19.8, limit 3.0)` in VM3, on the extracted wires), the port window check on a tree with three buffers added after the fill clock gate (`FAIL fill: 303 of 304 port registers outside -30.0 to 45.0 ps at slow`), the grid table's generator on an IR file with a line cut short, the model check on write_timing_model's own reset arcs (`rst_n setup: ... (+209.1, limit 43.9)` at FF), the ECO's start check on a database other than release 1.1's (`build/flow/5_5_eco.odb: FAILED`), and the change-list generator against release 1.1's own RTL (`FAIL 128 register inputs differ`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 kit, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module, and Rumur for the models (Debian's `rumur` package, outside CI).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by .ci/run: `signoff run signoff/ifu_eco.toml --only lock,design,bench,coverage,mutants` on the 1.2 RTL and testbench beside the flow through placement with its checks, then `signoff run signoff/ifu.toml --early` on the placed database |
| `make signoff` | Every stage of release 1.1 to its final database, release 1.2's ECO on it, the GDS and the views, then `signoff run signoff/ifu_eco.toml` in full beside every own check (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make platform` | build/platform/asap7, the kit without M8, M9, V7 and V8, with the V9 via kept on M7 |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage; a stage is redone only when its inputs' content changes |
| `make cts`, `make route`, `make gds` | Clock trees with the port registers in their windows; routing with the ECO rounds of flow/eco.tcl, the third of which routes only if it changes a net; the final database, DEF, netlist and GDS |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF with an early library for each, netlist, SPEF, SDC of both modes, pin order of each edge (compared with doc/pins) |
| `make check-flow` | OpenROAD's checks and the floorplan and scan checks on the placed database |
| `make check-scan`, `check-reset-x`, `check-clocks`, `check-port-clocks`, `check-final`, `check-internal`, `check-views` | The own checks, one at a time; `make check-views-bad` and `make check-port-clocks-bad` run the view checks and the port window check on their bad inputs |
| `make model` | The two protocol models, outside CI |
| `make eco`, `make release` | Release 1.2's ECO on 1.1's routed database (the start checked against 1.1's sha256, the change list checked against the new RTL's synthesis, then flow/frozen_eco.tcl into build/eco), and `signoff run --release` after `make signoff`; `make check-eco-bad` runs the start and change-list checks on bad inputs |
| `make picture`, `make grid-table GRID_RUN=...` | The layout picture, and doc/grid_feeds.rst from the routed database and the named sign-off run |
| `make ir-estimate` | Static drop estimate on the placed database |

build/ holds every result; only the layout picture, the pin orders and the grid table are kept in the repository, each with its generator.
Release notes are in doc/release_notes.rst.
