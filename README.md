# Iasi-IFU

Iasi-IFU is the decoupled instruction fetch unit of one core of a 96-core server processor.
It queues fetch blocks from the branch predictor in a fetch target queue, reads them as 64-byte lines from a 32 KB, 4-way, two-bank instruction cache built from ten SRAM macros, and sends up to two untrimmed lines per cycle to the predecoder.
Misses and prefetches go to the L2, and the L2's 288-bit fill bus to the load-store unit passes through the block in one register stage.
The block is one flat level, `ifu`, on ASAP7 with M8 and M9 removed, at 850 MHz.

Release 1.3 is **signed off** at commit 204be1d: `make signoff SIGNOFF_ARGS=--record` (CL13), with build/ linked under /var/cache and an empty HOME, ended SIGNOFF PASS (run S15, 28 checks passing with the frozen check, none open) with every own check passing, and `signoff run --release` then passed on the same database (R14). The record is runs/cl13_release_1_3.rst.
CL13 was not one uninterrupted run from an empty build/ at 204be1d: its clone rebuilt release 1.1's and release 1.2's databases from an empty build/ at a1431a4, whose inputs to those stages are the same, and checked both sha256, and make then redid only the 1.3 steps at the later commits.
1.3 changes one thing: in a control reset the `CMD` toggles clear only once `axi_active`, which masks commands on the core side, is low, so that no command can fire whichever edge the reset reaches each register in (doc/interface.rst, doc/release_notes.rst). It is an ECO on release 1.2's routed database (77e5e78, S13), itself an ECO on release 1.1's (bed7e13, S10), with 4 cells added and every placed cell in place. The outline (313.74 x 156.87 um), pins and locked limits are those of release 1.0 (b9d07b8, S8).

![Routed layout](doc/images/routed.png)

The routed block of run CL13 (release 1.3), drawn by `make picture` from build/csr_eco/6_final.def: the line bits (orange) rising from the eight data macros to the north pins, the fill pass-through (blue) crossing the centre column from south to north, the L2 fill data into the macros (green), the tag macros at the south centre with their registers and compare logic (teal), and the address select (purple).

## Targets against results

Every figure below is release 1.3's and comes from sign-off run S15, the `signoff run signoff/ifu_csr_eco.toml` of `make signoff SIGNOFF_ARGS=--record` in CL13's clone at commit 204be1d, except the SLVT share (`make check-final` in the same make) and `make ci` (CI25, a clean clone with an empty HOME).
Power, and the timing of paths through the SRAM macros, rest on the macros' typical-only models and are estimates.
Release 1.2's figures (S13) are in runs/cl12_release_1_2.rst, and the table of both in runs/cl13_release_1_3.rst.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, `clk` 1.176 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +9.0 ps `func`, +4.98 ns `shift`; +145.4 ps at TT, +209.4 ps at FF | S15 |
| Hold at FF, 8 ps uncertainty | >= 0 | +8.0 ps in both modes, and +73.1 ps of removal on `rst_n` in `shift`; +13.1 ps at SS, +13.7 ps at TT | S15 |
| Clock trees | insertion of both within 30 ps; port registers within 5% of the period (58.8 ps) of the mean | mean arrival at the port registers `clk` / `axi_clk` 364.3 / 370.3 ps at SS, 270.5 / 276.0 at TT, 217.3 / 221.7 at FF; port skew 49.2 ps (`clk`, SS) | S15 |
| Clock slew | at most 60 ps at TT | 50.9 ps | S15 |
| Data slew | Liberty's 0.32 ns | 0.3165 ns at SS | S15 |
| Throughput, workload run | >= 128 bytes per cycle | 128 | S15 |
| Redirect at the pin to first line | <= 5 cycles | 4 | S15 |
| Outline | 2:1, 46% at the floorplan, die 48,900 to 49,450 um2 | 313.74 x 156.87 um = 49,216 um2, 45.9% at the floorplan, 49.0% routed | S15 |
| Cells | about 48,000 | 47,758 logic cells, 64,927 placed with buffers, 9,508 registers | S15 |
| SLVT share | <= 25% of cells | 7.9% of 64,927 cells (`make check-final`) | CL13 |
| Routing | no marker, M1 to M7 only | 0 router markers, 657,389 um, 671,037 vias, nothing above M7 | S15 |
| Static IR drop | 3% per rail | 2.46% (17.2 mV), the worse rail | S15 |
| Power on the workload | reported | 70.9 mW (estimate) | S15 |
| DRC, LVS, equivalence, gate simulation | pass | pass, pass, pass, pass | S15 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines, 99.4% branches; 28 of 30 (93.3%) and 20 of 20 | S15 |
| Frozen (release 1.3's ECO against 1.2's 6_final.odb) | cells moved and removed: 0 | 4 cells added, 0 removed, resized or moved, 208 nets rerouted; placement, pins, pin order, outline, ports and clock tree unchanged | S15 |
| `make signoff` | aim of 4.5 hours | 3 h 48 min from an empty build/ to release 1.2's database at a1431a4, then 55 min for 1.3's ECO, views and sign-off at 204be1d | CL13 |
| `make ci` | about 20 minutes | 1,323 s, alone on the machine | CI25 |

## What is closed and what is open

Closed:
- Release 1.3 (204be1d): CL13's clone rebuilt release 1.1's and 1.2's 6_final.odb with their sha256 (`build/flow/6_final.odb: OK`, `build/eco/6_final.odb: OK`), applied the 4-cell change list with all 70,855 start cells in place and no delay cell, and S15 passed every check with the frozen check applicable and passing (4 cells added, 0 removed, resized or moved) and signoff/pending empty. `make release` (R14) passed on the same database. runs/signoff.csv holds S15's `ifu_csr_eco` figures.
- The control reset's guard: a `CMD` toggle clears only in an edge in which `axi_active` is already low (eco/csr/ifu_csr.patch; doc/interface.rst and doc/microarchitecture.rst). Case R6 of the bench has a part with every toggle at 1, both sticky bits set and the counters running, and `make check-internal` runs it with a bound check that makes `axi_active` take the reset one edge late and fails on a toggle that changes in a control-reset edge with `axi_active` high. Both fail on release 1.2's RTL (`make check-csr-eco-bad`: `cmd_toggle went from 111 to 000`, `R6: STATUS 00000001`) and pass on 1.3's.
- The change-list generator for 1.3 takes a net as a literal only when its logic reads nothing but the registers and ports of that value. Its first list matched toggles 1 and 2 to their write logic on every random pattern, which S14's equivalence and RTL checks found (runs/cl13_release_1_3.rst).
- Release 1.2 (77e5e78, CL12, S13 and R13) stays buildable: main's `make signoff` rebuilds its database and checks its sha256 before the 1.3 ECO starts.
- The 1.2 rule: a miss register that has taken a fill error is not requested again (eco/ifu_miss.patch; doc/interface.rst and doc/specification.rst state both cases). The new bench case `+test=refusals` (32 scenarios) and L2-13, the model's counterexample, run in `signoff`'s bench, coverage, mutant and gate-level checks on the new RTL (S13: 100% lines, 99.4% branches, mutants 28 of 30 and 20 of 20, bench figures 128 bytes per cycle and 4 cycles).
- Hold at FF taken back in 1.2 and kept in 1.3: +8.0 ps in S13 and S15 against +1.3 ps in S10 (S8: +7.4 ps). 1.2's frozen round places HB1xp67 delay cells from the extracted wires of every unchanged net, and its own figure (+7.06 ps on its extraction) is within 1 ps of sign-off's.
- Release 1.0 (b9d07b8) and release 1.1 (bed7e13) stay buildable from their own commits with `make signoff` in a clean clone of each (runs/cl3_clean_signoff.rst, runs/cl10_release_1_1.rst); release 1.1's database is also rebuilt by main's `make signoff`, which checks its sha256 before the 1.2 ECO starts.
- The clock tree meets the port window at its own stage: flow/cts.tcl takes balancing buffers out above late port registers and puts buffers in above early ones until every group lies in the window derived for it in doc/floorplan.rst, and `make check-port-clocks` holds the stage to those windows at SS and TT; it passed in CL13. On CL4's placement the line registers came from +46.6 to +54.0 ps to +22.4 to +29.8 ps after the mean, and the fill registers from -60.3 to -17.0 ps (runs/c8_port_windows.rst).
- Hold delay at the input ports: the resizer leaves the input port nets alone from the tree stage on, so no HB cell sits between a port and its buffer, and the delay goes on the loads that need it.
- ECO scripts: flow/eco.tcl makes release 1.1's three rounds, flow/frozen_eco.tcl makes release 1.2's change with every start cell locked, no clock net split, setup repair by threshold-voltage and pin swaps only, and a stop before routing unless every start cell is where it was, and flow/csr_eco.tcl makes release 1.3's change the same way on 1.2's database, with hold repair only at the pins that its change list reconnects. In CL13 the first 1.1 round met DRT-1231 and its retry routed to 0 markers, as in CL10 and CL12.
- The timing models carry the early side and are written on the extracted wires: flow/views.tcl writes the check arcs from the block's own derated paths and ifu_<corner>_early.lib, read with `read_liberty -min`, with the clock-to-output arcs of the earliest paths, one corner a session. In S13's views every input, `rst_n` and `axi_rst_n` included, matched the block within 0.1 ps at SS, TT and FF, and every output within 0.6 ps (37db8a7 and 9f01a1b, runs/cl12_release_1_2.rst), and CL13's views of 1.3 passed the same check with no port outside the tolerance, and the model check fails write_timing_model's late-only model at FF (VM3) and its own reset arcs (VM7).
- The outline at RTL freeze, with the centre column 105.82 um wide, the feed points on the chip's 40 um lattice within 20 nm, and the fill bus aligned bit for bit, all held by scripts/check_floorplan.tcl (CI25, and on the routed database in CL13's `make check-final`).
- Repeatable synthesis and placement: clean clones give byte-identical netlists and databases through placement (runs/rb1_rebuild.rst), and on this machine kind through release 1.1's final database (CL7, CL9, CL10, CL12, CL13) and release 1.2's (CL12, CL13).
- The routing check serves the seven-layer stack with the kit's V9 via kept on M7 (RT1, and S15's routing check, 7 of 7 items).
- The hand-off views of release 1.3 from CL13's database (build/csr_eco/6_final.odb), with their checks passing in CL13's make, the pin orders in doc/pins written by those views, the grid description with feed points and currents from S15 (doc/integration.rst, doc/grid_feeds.rst), and the layout picture from CL13's final DEF.
- The protocol models with the release 1.2 rule: ifu_l2 with the invariant that a miss register with an error is never requested again, 2,364,920 states in 84 s, and ifu_pipe with the failed register's tag write, 756,520 states in 227 s; release 1.1's rule breaks the invariant in 12 steps, which became case L2-13 of the 1.2 testbench (M1, doc/models.rst). `bash scripts/install_deps.sh --models` installs Rumur.
- Mutant survivors 16 and 19 are caught by bound checks in `make check-internal` (doc/models.rst and runs/runs.rst, F7). Sign-off's mutant check cannot see bound checks, so its draw still shows 28 of 30, which passes its bar.

Open:
- Release 1.3 was not signed off by one uninterrupted `make signoff` from an empty build/ at its own commit. CL13 built release 1.1's and 1.2's databases from an empty build/ at a1431a4 (3 h 48 min, beside CI24 and a trial) and ran 1.3's steps at the later commits (55 min at 204be1d); the inputs of the earlier stages are the same at both commits and both sha256 were checked. One such run would take about 4 h 40 min on this machine kind, past the aim of 4.5 hours, against 3 h 41 min for release 1.2 in CL12.
- The bound check that stands for the reset tree's skew runs only in `make check-internal`, because it forces an internal register; `signoff`'s bench, which also runs on netlists, cannot tell 1.3's toggles from 1.2's in a zero-delay run, so a change that undoes the mend is caught by the bound check, as on release 1.2's RTL, and not by `signoff`.
- Equivalence in `signoff` compares the 1.3 layout with release 1.1's synthesized netlist plus both change lists (build/csr_eco/1_synth_eco.v, which scripts/eco_csr_changes.py checks against the new RTL's synthesis by simulation), not with a fresh synthesis of the new RTL, against which release 1.2's check left 8 tag parity inputs undecided at its fixed conflict limit (S11). The `rtl` check compares the layout with the new RTL itself and proved all but 15 of 31,908 points (S15).
- The worst setup path at SS runs through a cell of release 1.2's ECO, the OR on `u_miss.written[15]`'s input (+9.0 ps in S15, +8.8 ps in S13, against +10.0 ps in S10).
- The view sessions' own extraction, from which the hand-off SPEF and the timing models are written, reads that path 3.3 ps worse than sign-off's extraction (+5.49 against +8.81 ps on release 1.2's database, EP1; not measured again on 1.3's). That side is pessimistic; the difference between the two extractions was not traced.
- Two costs of the 1.2 rule remain, found by the model work and not changed: a miss register with a refused beat and no error still requests its line again after an invalidate has cancelled it, although that answer cannot be installed either, and a failed fill whose two beats were both refused still marks its victim way invalid although that line's data was never overwritten.
- Test weaknesses of the 1.2 cases: ERROR_RESENT of `+test=refusals` (an error on a beat of a request sent again) and L2-13c (no error on the first request, an error on the second) pass on release 1.1's RTL as well, since they check the part of the rule that did not change; and the exit cycle of the BOTH_REFUSED cases (the fault leaves 12 cycles after the second refused beat, `MISS_TO_LINE + 3`) was read from a run of the RTL, not derived from the specification alone.
- `make signoff` took close to nine hours on the earlier Intel Xeon machine kind (CL4 to CL6), above the aim, because of the router's cost per pass over the die (runs/dr1_route_time.rst), and a release 1.1 database with 1.1's sha256 has been rebuilt only on the AMD EPYC machine kind.
- The models leave out what doc/models.rst lists, among them the pipeline model's second bank, second set and invalidate command, and ifu_pipe takes 227 of its 300 seconds (M1). The models were not run in CL12 or CL13.
- DRC in S15 ran the kit's deck on 103 of the die's 512 windows, as `signoff` draws them, leaving 146,649 markers of the classes that stock blocks also break unjudged, and the RTL comparison proved 9,506 of 9,513 register next states and 1,634 of 1,642 macro inputs, the rest resting on 64 random runs of 20,000 cycles. Neither was widened.

Own checks, beside `signoff` (`make signoff` runs them all beside the sign-off run): `make check-scan` (shift through every chain of the routed netlist), `make check-reset-x` (four-state Icarus run on the synthesized netlist), `make check-clocks` (insertion delay of both trees within 30 ps at every corner), `make check-port-clocks` (every port register of `clk` inside its clock window at the end of the tree stage, at SS and TT), `make check-final` (utilization, SLVT share, feed points, fill bus, macros, pins, chains and layers on the routed database), `make check-internal` (the bench with bound checks on the FTQ enqueue stage, the replay registers and the command toggles in a control reset, with `axi_active` taking the reset one edge late) and `make check-views` (SDC, abstract and timing models). In release 1.3's `make signoff` they run on the ECO's database, its netlist, the new RTL's synthesis and the patched RTL and testbench in build/csr_eco. Skew at the port registers after routing is measured by `signoff` itself. Flat timing across a hierarchy does not apply: the block is one flat level. Each own check was seen to fail once on a bad input made by a script in tests/cases/bad_inputs: the scan simulation on a netlist with one scan enable tied low (`FAIL chain 3: 123 of 256 bits wrong after 1343 shifts`), the reset run on a netlist whose `bp_ready` register loads X during reset (`FAIL 170.0 ns, both released, cycle 1: bp_ready = 0000000x`), the clock check on C1's database with the `axi_clk` root buffers bypassed (`FAIL slow: axi_clk minus clk mean insertion -198.1 ps (limit 30)`), check_floorplan.tcl on a database with one data macro turned to R0 and on E7's database, whose feed points lie off the lattice and whose fill bits are apart (`FAIL VDD feed point at (18.752, 139.515) um is 0.278 um off the lattice`, `FAIL lsu_fill_in[1] enters -0.048 um from where lsu_fill_out[1] leaves`), the bound checks on hand-made copies of mutants 16 and 19, the view checks on an SDC that sources a file, an abstract with a pin on M8, the slow model read at FF (`FAIL timing model ifu_fast.lib at fast`) and write_timing_model's late-only model at FF, the kind of model that release 1.0 delivered (`bp_ready hold: 127.2 ps in the block, 147.1 ps in the model (+19.8, limit 3.0)` in VM3, on the extracted wires), the port window check on a tree with three buffers added after the fill clock gate (`FAIL fill: 303 of 304 port registers outside -30.0 to 45.0 ps at slow`), the grid table's generator on an IR file with a line cut short, the model check on write_timing_model's own reset arcs (`rst_n setup: ... (+209.1, limit 43.9)` at FF), the 1.2 ECO's start check on a database other than release 1.1's (`build/flow/5_5_eco.odb: FAILED`), its change-list generator against release 1.1's own RTL (`FAIL 128 register inputs differ`), and in `make check-csr-eco-bad` the 1.3 ECO's start check on release 1.1's database (`build/flow/6_final.odb: FAILED`), its generator against release 1.2's own RTL (`FAIL 9 register inputs differ`), and the control-reset case and its bound check on release 1.2's RTL (`cmd_toggle went from 111 to 000 ...`, `R6: STATUS 00000001 ...`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 kit, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's Python module, and Rumur for the models (Debian's `rumur` package, outside CI).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by .ci/run: `signoff run signoff/ifu_csr_eco.toml --only lock,design,bench,coverage,mutants` on the 1.3 RTL and testbench beside the flow through placement with its checks, then `signoff run signoff/ifu.toml --early` on the placed database |
| `make signoff` | Every stage of release 1.1 to its final database, release 1.2's ECO on it, release 1.3's ECO on that, the GDS and the views, then `signoff run signoff/ifu_csr_eco.toml` in full beside every own check (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make platform` | build/platform/asap7, the kit without M8, M9, V7 and V8, with the V9 via kept on M7 |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage; a stage is redone only when its inputs' content changes |
| `make cts`, `make route`, `make gds` | Clock trees with the port registers in their windows; routing with the ECO rounds of flow/eco.tcl, the third of which routes only if it changes a net; the final database, DEF, netlist and GDS |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF with an early library for each, netlist, SPEF, SDC of both modes, pin order of each edge (compared with doc/pins) |
| `make check-flow` | OpenROAD's checks and the floorplan and scan checks on the placed database |
| `make check-scan`, `check-reset-x`, `check-clocks`, `check-port-clocks`, `check-final`, `check-internal`, `check-views` | The own checks, one at a time; `make check-views-bad` and `make check-port-clocks-bad` run the view checks and the port window check on their bad inputs |
| `make model` | The two protocol models, outside CI |
| `make eco`, `make csr-eco`, `make release` | Release 1.2's ECO on 1.1's routed database (the start checked against 1.1's sha256, the change list checked against 1.2's RTL's synthesis, then flow/frozen_eco.tcl into build/eco); release 1.3's ECO on 1.2's (the start checked against 1.2's sha256, eco/csr's change list checked against 1.3's RTL's synthesis, then flow/csr_eco.tcl into build/csr_eco); and `signoff run signoff/ifu_csr_eco.toml --release` after `make signoff`. `make check-eco-bad` and `make check-csr-eco-bad` run each ECO's checks on bad inputs |
| `make eco-paths` | After `make signoff`: the worst setup and hold path through each cell that the ECOs added, at SS, TT and FF on the sign-off run's parasitics (build/csr_eco/paths_<corner>.tsv) |
| `make picture`, `make grid-table GRID_RUN=...` | The layout picture, and doc/grid_feeds.rst from the routed database and the named sign-off run |
| `make ir-estimate` | Static drop estimate on the placed database |

build/ holds every result; only the layout picture, the pin orders and the grid table are kept in the repository, each with its generator.
Release notes are in doc/release_notes.rst.
