# Iasi-IFU

Iasi-IFU is the decoupled instruction fetch unit of one core of a 96-core server processor.
It queues fetch blocks from the branch predictor in a fetch target queue, reads them as 64-byte lines from a 32 KB, 4-way, two-bank instruction cache built from ten SRAM macros, and sends up to two untrimmed lines per cycle to the predecoder.
Misses and prefetches go to the L2, and the L2's 288-bit fill bus to the load-store unit passes through the block in one register stage.
The block is one flat level, `ifu`, on ASAP7 with M8 and M9 removed, at 850 MHz.

It is **not signed off**.
The block has been taken through the clock trees and global routing with every timing repair, and detailed routing of that database (run R1) came down to one router marker by its twentieth iteration but had not reached its last iteration, which writes the database, when the session ended, so the GDS, the hand-off views and the full `signoff run` are not made yet.
That layout is of the RTL as it stood at commit 876e8ba (last changed in 431bb25).
The RTL now has the fixes of the second plan review (cd5ad5e), taken through placement and the clock trees once (runs P3 and C2), and the fix of R14 after them, which has not been synthesised yet.

![Placed layout](doc/images/placed.png)

The picture is run P2's placed database: the eight data macros along the north edge, the two tag macros back to back at the south centre, cells in grey and the M7 supply straps in red. `make picture` draws the routed database once it exists.

## Targets against results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, `clk` 1.176 ns, 5% OCV, 35 ps uncertainty | WNS >= 0 at sign-off | +0.3 ps after the clock tree (placement parasitics); -11.5 ps, TNS -28.5 ps at global route after repair | C1, a52aaf9; G1, 876e8ba |
| Hold at FF, 8 ps uncertainty | >= 0 | +6.6 ps after the clock tree with 6,073 hold buffers; -8.0 ps at global route | C1; G1 |
| `axi_clk` 2.352 ns, synchronous to `clk`, trees aligned | met; insertion delays within 30 ps, 30 ps of port skew on crossing paths | 444.1 against 435.1 ps at SS, 266.2 against 254.9 ps at FF (placement parasitics); port skew in the SDC from b492c25 | C1; E4 |
| Throughput, workload run | >= 128 bytes per cycle | 128 | F6, f3eb025 |
| Redirect at the pin to first line | <= 5 cycles | 4 | F6, f3eb025 |
| Cells | about 48,000 | 47,369 logic cells, buffers and ties aside (55,958 in all); 56,172 in all at f7f63be | S3, 431bb25; P4 |
| SLVT share | <= 25% of cells | 9.0% of 54,408 placed cells at f7f63be; not yet measured after routing | P4 |
| Outline | 2:1, 46% starting utilization | 318.06 x 159.03 um; 46.0% at S1, 44.7% at P4 | S1, P4 |
| Layers | M1 to M7 only | routing limited to M2 to M7; no GDS yet | R1 |
| Routing | no overflow, no DRC | no overflow at global route (20.6% of resources); router markers 26,428, 6,664, 5,863, 371 and 72 after iterations 0 to 4, and 1 from iteration 20 on; not finished | G1, R1 |
| Static IR drop | 3% per rail | 4.98% VDD, 3.60% VSS (estimate, default activity) | IR1 |
| Port budgets, both modes | as locked | `signoff --early` passes sdc, constrained and exceptions | E3, f7f63be |
| Scan, `shift` at 100 MHz | full scan, balanced chains | 7 `clk` chains of 1,342 or 1,343 and 1 `axi_clk` chain of 72; the shift simulation passes on the placed netlist | P2; `make check-scan` on 3_3_place |
| Equivalence, RTL match, gate simulation, structure, crossings | pass | pass on the clock-tree database | L1, L2, a52aaf9 |
| DRC, LVS, power, sign-off timing | SIGNOFF PASS | not run yet | - |

Runs are recorded in [runs/](runs/runs.rst). Figures whose run names a commit come from that commit's files.

## What is closed and what is open

Closed:
- `signoff run --only lock,design,bench,coverage,mutants` passes on f3eb025 (run F6): 28 of 30 mutants in the general draw, 20 of 20 in the control draw, 100% of lines and 99.4% of branches.
- On the clock-tree database of the earlier RTL, `signoff` passes size, structure, crossings, equiv, rtl and gatesim (L1, L2).
- Both plan reviews are worked: R1 to R20 in [doc/design_review.rst](doc/design_review.rst), each with its test or run. R16 and R18 changed the RTL, R20 the clock tree and the SDC, and R15, R17 and R19 were already handled.
- The specification ([doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst), [doc/microarchitecture.rst](doc/microarchitecture.rst)), the review table with both plan reviews ([doc/design_review.rst](doc/design_review.rst)), the two Rumur protocol models ([doc/models.rst](doc/models.rst)), the floorplan and clocking ([doc/floorplan.rst](doc/floorplan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)), the RTL, the testbench, the constraints of both modes, and every flow stage from synthesis to GDS and the views are in place.

Open, with no signoff/pending rows yet because the full run has not been made:
- Detailed routing of G1's database (R1), then the GDS, the views and the full `signoff run` with the own checks (`make signoff`).
- The layout is of the earlier RTL. On the current RTL, hold repair after the clock tree does not converge: it stopped at its limit of 10% of the instances (C2, -48.6 ps) and of 15% (C4, 9,456 buffers, -24.4 ps, TNS -0.79 ns). The cause is clock skew between branches of the `clk` tree: the tree builder puts six or seven delay buffers ahead of each small clock gate and none ahead of the large ones, and the small branches end 50 to 70 ps late. Three changes were tried and not kept: macro clocks higher in the tree (C3), the tree builder's balancing derate (C5, no effect), and taking out every second balancing buffer (C6, a third less hold before repair but -40.7 ps after it, mostly on scan steps between branches). The next change is to order each scan chain again after the tree by leaf buffer.
- Detailed routing took about an hour an iteration on 8 threads for its first three iterations, and one marker stayed from iteration 20 on; the stage is to run on every core and end at about iteration 25, with what is left mended by an ECO stage.
- Setup at global route misses by 11.5 ps on west inputs into the G registers, which the tree clocks 47 ps ahead of the mean arrival that the port budgets count from.
- Static IR drop over 3% in the estimate. The kit caps an M7 strap at 0.544 um, and each feed point lands on one strap.
- The outline was sized at S1 for 32 entries, so placement starts at 44.5%; it is to be sized again at RTL freeze.
- `make ci` took 43 minutes in a clean clone (run P2), against an aim of 20; timing-driven global placement takes about 30 of them.
- R14 is mended in the RTL (a fill's tag write clears any other way with the same tag; CASE R14 failed before the fix), but that RTL has not been through layout yet.
- Weaknesses not yet mended: mutant survivors 16 (an FTQ stage valid bit) and 19 (the even bank's replay-register reset) change no output value that the interface defines: 16 alters only `commit_info_1` and `tlb_*_req_vpn` while their valid bits are low, and 19's extra replay clears at the second reset edge, which every legal reset reaches; this rests on a side-by-side simulation of about 410,000 cycles each outside the bench, not on a proof. The pipeline model leaves out the second bank, the second set and the invalidate command, and does not model the refused beat's second request or the fault delivery of R18 (doc/models.rst).

Own checks, beside `signoff` (`make signoff` runs them all): `make check-scan` (shift through every chain on the routed netlist), `make check-reset-x` (four-state Icarus run on the synthesized netlist: no control output unknown after either reset), `make check-clocks` (insertion delay of both trees within 30 ps at every corner), and `make check-final` (utilization, SLVT share, macros, pins, chains and layers on the routed database). Flat timing across a hierarchy does not apply: the block is one flat level. Each own check was seen to fail once on a bad input made by a script in tests/cases/bad_inputs: the scan simulation on a netlist with one scan enable tied low (`FAIL chain 3: 123 of 256 bits wrong after 1343 shifts`) and the chain tracer on one with a register left off its chain, the reset run on a netlist whose `bp_ready` register loads X during reset (`FAIL 170.0 ns, both released, cycle 1: bp_ready = 0000000x`), and the clock check on C1's database with the `axi_clk` root buffers bypassed (`FAIL slow: axi_clk minus clk mean insertion -198.1 ps (limit 30)`). check_floorplan.tcl fails on the placed database with one data macro turned to R0 (`FAIL macro u_bank_even.u_data_1.u_macro is R0, planned MX`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 kit, OpenROAD, Yosys, Verilator, KLayout, and Rumur for the models.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by .ci/run: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make platform` | Builds build/platform/asap7, the kit without M8, M9, V7 and V8 |
| `make synth`, `make floorplan`, `make place` | The flow up to each stage; a stage is redone only when its inputs' content changes |
| `make check-flow` | OpenROAD's checks and the floorplan and scan checks on the placed database |
| `make cts`, `make route`, `make gds` | Clock trees, routing, and the final database, DEF, netlist and GDS |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order |
| `make signoff` | Every stage to GDS, the views, `signoff run signoff/ifu.toml` in full, and the own checks |
| `make ir-estimate` | Static drop estimate on the placed database |
| `make model` | The two protocol models, outside CI |
| `make picture` | The layout picture, from the routed database |

build/ holds every result; nothing built is committed.
