# Iasi-IFU

Iasi-IFU is the decoupled instruction fetch unit of one core of a 96-core server processor.
It queues fetch blocks from the branch predictor in a fetch target queue, reads them as 64-byte lines from a 32 KB, 4-way, two-bank instruction cache built from ten SRAM macros, and sends up to two untrimmed lines per cycle to the predecoder.
Misses and prefetches go to the L2, and the L2's 288-bit fill bus to the load-store unit passes through the block in one register stage.
The block is one flat level, `ifu`, on ASAP7 with M8 and M9 removed, at 850 MHz.

It is **not signed off**.
The whole flow has run from synthesis to a routed database and GDS on M1 to M7, and `signoff run signoff/ifu.toml` has been made on it in full (run S1).
S1 ends in SIGNOFF FAIL with 23 checks passed and five failed: four hold endpoints short by up to 12.2 ps at FF, clock slew at 75 clock pins, 4 data slews, the routing check's own router, which cannot read the seven-layer technology LEF, and the missing run record.
Each stands in [signoff/pending](signoff/pending) with its figure.
The RTL is that of commit f3eb025; the layout of S1 is run R3, made with the flow of commit 94345a5 and the GDS streaming of 5bdd0d8, read by the final stage straight from R3's DEF because the ECO stage (E5) had not finished.

![Routed layout](doc/images/routed.png)

Run R3's routed DEF, drawn by `make picture`: M4 (the macros' pins and obstructions, tan), M5 (green), M6 (blue) and M7 (red), with the supply straps as the regular lattice, the eight data macros under the north edge and the two tag macros at the south centre.

## Targets against results

Figures are from sign-off run S1 unless the row names another run.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, `clk` 1.176 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 | +9.4 ps `func`, TNS 0; +4.91 ns `shift` | S1 on R3, 94345a5 |
| Hold at FF, 8 ps uncertainty | >= 0 | -12.2 ps `func` (4 endpoints, TNS -28.9 ps), -4.4 ps `shift` (2 endpoints, -4.9 ps); +6.9 ps at SS and +7.6 ps at TT | S1 |
| `axi_clk` 2.352 ns, synchronous to `clk`, trees aligned | insertion delays within 30 ps, port registers within 5% of the period | mean arrival 352.8 / 346.0 ps (`clk` / `axi_clk`) at SS, 209.6 / 208.3 ps at FF; port registers within 56.3 ps of the mean against 58.8 | S1; `make check-clocks` on R3: -11.9 ps at SS, -4.0 ps at FF |
| Clock slew | at most 60 ps at TT | 99.8 ps, 75 of 9,508 clock pins over | S1 |
| Throughput, workload run | >= 128 bytes per cycle | 128 | S1 |
| Redirect at the pin to first line | <= 5 cycles | 4 | S1 |
| Cells | about 48,000 | 47,712 logic cells (56,162 from synthesis, 64,158 placed with buffers) | S1 |
| SLVT share | <= 25% of cells | 8.0% of 64,158 cells | `make check-final` on R3 |
| Outline | 2:1, 46% starting utilization | 318.06 x 159.03 um; 44.7% at the floorplan, 47.5% routed | S1 |
| Layers | M1 to M7 only | nothing above M7 in the database (`routing` top_layer) or the GDS | S1 |
| Routing | no overflow, no DRC | no global-route overflow (21.5% used, G3); 1 router marker left in R3; `drc` passes with 0 markers (103 of 512 windows) | G3, R3, S1 |
| Static IR drop | 3% per rail | 2.69% (18.8 mV) at 70.7 mW | S1 |
| Power on the workload | reported | 70.7 mW, of which 52.5 mW macros (Liberty and the specification's macro figures), 5.3 mW clock, 1.4 mW leakage | S1 |
| LVS | pass | pass: every pin traced through the GDS's metal and vias | S1 |
| Port budgets, both modes | as locked | `sdc`, `constrained` and `exceptions` pass | S1 |
| Scan, `shift` at 100 MHz | full scan, balanced chains | 7 `clk` chains of 1,347 or 1,348 and 1 `axi_clk` chain of 72; the shift simulation passes on R3's routed netlist | `make check-scan` on R3 |
| Equivalence, RTL match, gate simulation, structure, crossings, coverage, mutants | pass | pass | S1 |

Runs are recorded in [runs/](runs/runs.rst). Figures whose run names a commit come from that commit's files.

## What is closed and what is open

Closed:
- The full flow from synthesis to GDS on M1 to M7 (runs P5, C11, G3, R3), with scan in both clock domains, clock trees with the macros on the register tree, hold repair with the HB delay cells, and the two trees within 12 ps of each other.
- `signoff run` in full on that layout (S1): lock aside (made outside the checkout, see below), 23 checks pass, among them setup in both modes at every corner, port skew, IR drop, power, DRC, LVS, equivalence, gate simulation, coverage (100% of lines, 99.4% of branches) and mutants (28 of 30, and 20 of 20 in control logic).
- The own checks on R3: scan shift through every chain on the routed netlist, the four-state reset run, clock insertion of both trees, and utilization, SLVT and the floorplan rules on the routed database.
- Both plan reviews are worked: R1 to R20 in [doc/design_review.rst](doc/design_review.rst), each with its test or run.
- The specification ([doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst), [doc/microarchitecture.rst](doc/microarchitecture.rst)), the two Rumur protocol models ([doc/models.rst](doc/models.rst)), the floorplan and clocking ([doc/floorplan.rst](doc/floorplan.rst)) and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open, each in [signoff/pending](signoff/pending):
- Hold at FF: 4 endpoints in `func` (-12.2 ps, all into tag and data macro inputs) and 2 in `shift` (-4.4 ps). The ECO stage (flow/eco.tcl) repairs them on R3's extracted wires; its router stopped twice with DRT-1231 on one scan enable pin, and its third try had not finished when S1 was made.
- Clock slew at TT: 99.8 ps at 75 clock pins against 60 ps: 73 start-address registers of FTQ entries and the two `axi_rst_n` synchroniser stages (66.6 ps). The worst leaf is driven by a BUFx12 with 10 loads, so its wire and input slew are to be traced.
- Four data pins over the 0.32 ns slew limit at SS (0.338 ns worst). The ECO stage's first try ran `repair_design`, which found and buffered six such nets; it was left out of the later tries while the router's stop was being traced, and is to go back in, since the stop came without it too.
- The routing check's router stops with DRT-0233 because the seven-layer LEF keeps V9 and Pad with no via on V9; the flow's router gets a via of its own there. R3's own router report has one spacing marker on M3. The platform script is to drop V9 and Pad as well, which needs the whole flow again.
- runs/signoff.csv: S1 was made without `--record`.
- S1 ran from a second checkout outside the project folder (the flow of 94345a5 with the final stage reading R3's DEF), so its `lock` check reported N/A; `signoff lock` passes in this checkout.
- The hand-off views were written by flow/views.tcl from S1's database in the same second checkout (Liberty at SS, TT and FF, one session each, LEF, SPEF, netlist, SDC, pin order, GDS), but not yet by `make views` in this checkout, whose final stage now reads the ECO stage's DEF.
- `make ci` took 43 minutes in a clean clone (run P2), against an aim of 20; timing-driven global placement takes about 30 of them.
- Weaknesses not yet mended: mutant survivors 16 (an FTQ stage valid bit) and 19 (the even bank's replay-register reset) change no output value that the interface defines: 16 alters only `commit_info_1` and `tlb_*_req_vpn` while their valid bits are low, and 19's extra replay clears at the second reset edge, which every legal reset reaches; this rests on a side-by-side simulation of about 410,000 cycles each outside the bench, not on a proof. The pipeline model leaves out the second bank, the second set and the invalidate command, and does not model the refused beat's second request or the fault delivery of R18 (doc/models.rst).

Own checks, beside `signoff` (`make signoff` runs them all): `make check-scan` (shift through every chain on the routed netlist), `make check-reset-x` (four-state Icarus run on the synthesized netlist: no control output unknown after either reset), `make check-clocks` (insertion delay of both trees within 30 ps at every corner), and `make check-final` (utilization, SLVT share, macros, pins, chains and layers on the routed database). Skew at the port registers is measured by `signoff` itself (`clocks`), so no own script repeats it. Flat timing across a hierarchy does not apply: the block is one flat level. Each own check was seen to fail once on a bad input made by a script in tests/cases/bad_inputs: the scan simulation on a netlist with one scan enable tied low (`FAIL chain 3: 123 of 256 bits wrong after 1343 shifts`) and the chain tracer on one with a register left off its chain, the reset run on a netlist whose `bp_ready` register loads X during reset (`FAIL 170.0 ns, both released, cycle 1: bp_ready = 0000000x`), and the clock check on C1's database with the `axi_clk` root buffers bypassed (`FAIL slow: axi_clk minus clk mean insertion -198.1 ps (limit 30)`). check_floorplan.tcl fails on the placed database with one data macro turned to R0 (`FAIL macro u_bank_even.u_data_1.u_macro is R0, planned MX`). On the routed database the clock check first failed for a fault of its own (one extraction with both corners loaded annotated only one of them, 52.0 ps at SS); it now reads the parasitics once for each corner and agrees with sign-off within 7 ps.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 kit, OpenROAD, Yosys, Verilator, KLayout, and Rumur for the models.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by .ci/run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make platform` | Builds build/platform/asap7, the kit without M8, M9, V7 and V8 |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage; a stage is redone only when its inputs' content changes |
| `make check-flow` | OpenROAD's checks and the floorplan and scan checks on the placed database |
| `make cts`, `make route`, `make gds` | Clock trees, routing with the ECO round, and the final database, DEF, netlist and GDS |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order |
| `make signoff` | Every stage to GDS, the views, `signoff run signoff/ifu.toml` in full, and the own checks |
| `make ir-estimate` | Static drop estimate on the placed database |
| `make model` | The two protocol models, outside CI |
| `make picture` | The layout picture, from the routed database |

build/ holds every result; nothing built is committed.
