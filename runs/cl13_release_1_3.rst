CL13: the sign-off run of release 1.3
=====================================

CL13 is `make signoff SIGNOFF_ARGS=--record` in one clone of the repository, with build/ a link to a folder of its own under /var/cache and an empty HOME, on the machine kind with 15 AMD EPYC cores and 47 GB, openroad on 8 threads and the router on 14.
Release 1.3 makes the `CMD` toggles clear in a control reset only once `axi_active` is low, as an ECO on release 1.2's routed database.

How the clone was built
-----------------------

The clone was made at a1431a4 (release 1.2's records) at 22:26:05 on 2026-12-23, with an empty build/, and `make eco` rebuilt release 1.1's and release 1.2's databases in it by 02:14:24, 3 hours 48 minutes:

.. code-block:: text

   build/flow/6_final.odb: OK
   sha256sum build/eco/6_final.odb
   68e47a5dc5b1d8fe3cd8ea3683ab9361073b7d35155c7f2a89d70b1b8f005d62  build/eco/6_final.odb

The first line is `make eco-start` against release 1.1's sha256, and the second is release 1.2's database, equal to CL12's (68e47a5dc5b1..., doc/grid_feeds.rst of 1.2).
As in CL10 and CL12, the first 1.1 round stopped with DRT-1231 and its retry routed to 0 markers.
The change list of 1.3 was then generated from that database's netlist and committed with its sha256 (440b90c).

The clone was fast-forwarded three times, and `make signoff SIGNOFF_ARGS=--record` was run at each commit.
Each make redid only the steps whose inputs had changed. No stage of release 1.1 or 1.2 ran again, because no input of theirs differs between a1431a4 and the later commits.

.. list-table::
   :header-rows: 1

   * - Commit
     - Started
     - What make redid
     - End
   * - 440b90c
     - 02:34:24
     - the copy of the sources, the new RTL's synthesis, the change list, the round, the GDS, the views
     - stopped at the pin-order comparison: doc/pins named build/eco/6_final.odb in its header lines, the views build/csr_eco/6_final.odb; every pin line was equal
   * - ef37303 (doc/pins from the new views)
     - 03:18:25
     - the sign-off run S14 and the own checks
     - S14 SIGNOFF FAIL on `equiv` and `rtl`, every own check passing
   * - 204be1d (the change list's fix)
     - 03:37:37
     - the change list, the round, the GDS, the views, the sign-off run S15 and the own checks
     - S15 SIGNOFF PASS at 04:32:37, every own check passing; 55 minutes

So the release was not signed off by one uninterrupted run from an empty build/ at its own commit.
Its stages of release 1.1 and 1.2 were built from an empty build/ at a1431a4 in the same clone, and the checked sha256 of both databases ties them to CL10 and CL12.
A run of 204be1d from an empty build/ would take about 4 hours 40 minutes and did not fit the session once the change list existed.

S14: the change list picked a toggle's next value
-------------------------------------------------

The round of 440b90c added the 4 cells of the change list with every start cell in place, and S14 passed every check but two:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 266 s
           fail registers: 2 of 9508 registers' next states differ from the synthesised netlist: u_csr.cmd_toggle[1], u_csr.cmd_toggle[2]
   FAIL  rtl          4 of 6 items passed, 357 s
           fail registers: 2 of 9513 registers' next states differ from the RTL: u_csr.cmd_toggle[1], u_csr.cmd_toggle[2]
           error macros: 18 of 1642 macro inputs are undecided, with differences elsewhere: ...
   SIGNOFF FAIL ifu_csr_eco (not signed off): 26 passed; failed: equiv, rtl

scripts/eco_csr_changes.py takes each input of the new AO31 from a net of the routed netlist whose values match the wanted literal on 6,144 random patterns.
For toggle 0 that was the toggle's own output, but for toggles 1 and 2 it was `_27581_` and `_52533_`, the outputs of the toggles' write logic: the toggle's value, inverted where `CMD` is written with that bit set.
A write to `CMD` needs the address 0x08, the strobe and both handshakes in one pattern, which no random pattern gave, so the nets matched.
The new D input then differed from the RTL's in a state with the control reset asserted and a write pending, which equivalence finds with free register states.
The script's own comparison with the new RTL's synthesis, on the same patterns, could not see it, and the bench's zero-delay runs do not reach such a state.

The fix (204be1d) keeps a net as a literal only when its logic reads nothing but the registers and ports of the wanted value: the toggle's register for a toggle, `axi_active` for `axi_active`, and the synchroniser's second stage, `test_mode` and `axi_rst_n` for the reset.
For toggles 1 and 2 the list now takes `net12060` and `net12067`, release 1.1's hold buffers on the toggles' outputs.
Everything else in the list is unchanged.

The round
---------

The round of 204be1d (flow/csr_eco.tcl, log build/flow/logs/csr_eco.log) read release 1.2's database and the SPEF that 1.2's round extracted, and applied the change list:

.. code-block:: text

   release 1.2 on its extracted wires
   worst slack max 3.01
   worst slack min 7.06
   change list: 4 cells added
   after the change list, slow: 12 nets changed, 8 left out of the extracted wires, 12 estimated
   0 delay cells for hold
   reconnected u_csr.cmd_toggle[0]$_SDFFE_PN0P_/D: setup 827.40 ps, hold 32.58 ps
   reconnected u_csr.cmd_toggle[1]$_SDFFE_PN0P_/D: setup 828.43 ps, hold 31.47 ps
   reconnected u_csr.cmd_toggle[2]$_SDFFE_PN0P_/D: setup 746.71 ps, hold 38.37 ps
   start cells: 70855 kept in place, 0 swapped to another threshold voltage; 4 cells added
   12 nets to route again

The start's figures are those that 1.2's round read on its own extraction (+3.01 and +7.06 ps), and the change list moved neither, so no setup repair ran.
The three reconnected toggle inputs have 25 ps of hold or more at FF, so the round added no delay cell.
The route took the 12 nets from 378 markers to 0 in five iterations, and the round then read +3.12 ps of setup and +6.98 ps of hold on its own extraction, against S15's +9.0 and +8.0 ps.
The round took 29 minutes from the change list to the written database, most of it in the router (about 36 GB at its peak, 14 threads).

Sign-off
--------

S15 is `signoff run signoff/ifu_csr_eco.toml --record` in the make of 204be1d:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 517 s
   PASS  slack        45 of 45 items passed, 160 s
   PASS  clocks       16 of 16 items passed, 1012 s
   SIGNOFF PASS ifu_csr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable in the clone, which has no locked copy beside it; `signoff lock` passes in the project's own checkout.
`equiv` proved every register, output and macro input equal to release 1.2's netlist for equivalence with the change list (build/csr_eco/1_synth_eco.v), and `rtl` proved 9,506 of 9,513 register next states and 1,634 of 1,642 macro inputs equal to the new RTL, the rest resting on 64 random runs of 20,000 cycles with no difference, as in S13.
`record` wrote the 16 figures of `ifu_csr_eco` to runs/signoff.csv, which is committed from this run.

.. list-table:: S13 (release 1.2, CL12) against S15 (release 1.3, CL13)
   :header-rows: 1

   * - Figure
     - S13
     - S15
   * - Setup, `func`, SS / TT / FF
     - +8.8 / +145.5 / +209.4 ps
     - +9.0 / +145.4 / +209.4 ps
   * - Hold, both modes, SS / TT / FF
     - +12.8 / +13.5 / +8.0 ps
     - +13.1 / +13.7 / +8.0 ps
   * - Removal, `shift`, SS / TT / FF
     - +168.7 / +105.0 / +73.2 ps
     - +168.6 / +104.7 / +73.1 ps
   * - Port skew, `clk` at SS; clock slew at TT
     - 49.1 ps; 50.9 ps
     - 49.2 ps (limit 58.8); 50.9 ps (limit 60)
   * - Placed cells, logic cells, registers
     - 64,923, 47,754, 9,508
     - 64,927, 47,758, 9,508
   * - SLVT share
     - 7.9%
     - 7.9%
   * - Wire, vias
     - 657,323 um, 670,941
     - 657,389 um, 671,037
   * - IR drop, worse rail
     - 2.46% (17.2 mV, VSS)
     - 2.46% (17.2 mV, VSS)
   * - Power on the workload (estimate)
     - 70.9 mW
     - 70.9 mW
   * - Frozen, against the start
     - 49 added, 0 removed, resized or moved, 347 nets rerouted (against 1.1)
     - 4 added, 0 removed, resized or moved, 208 nets rerouted (against 1.2)
   * - Coverage, mutants
     - 776 of 776 lines, 338 of 340 branches; 28 of 30, 20 of 20
     - 777 of 777 lines, 340 of 342 branches; 28 of 30, 20 of 20

The worst setup path at SS is 1.2's, from `u_bank_odd.f2_row[88]` through 1.2's OR to `u_miss.written[15]/D`, and reads 0.2 ps better; the worst hold path at FF is 1.2's, into `u_line_out.line_even_data[331]/D`.
The new cells sit on `axi_clk` paths with more than 740 ps of setup slack.
The frozen check counts 208 rerouted nets against the 12 that the round routed again; as in 1.2, the router moved wires of neighbouring nets while it repaired the markers that the new wires made, which was not traced net by net.
Every view check passed: both SDC files, the abstract, and the three timing models with 5,402 port checks a corner and none outside the tolerance.

The own checks in the same make were `check-scan-final` (8 chains, 1,604 shift cycles), `check-reset-x` on the new RTL's synthesis (342 cycles), `check-clocks`, `check-port-clocks`, `check-final`, `check-internal` (10 runs on build/csr_eco/src with the bound checks of build/csr_eco/src/tb/internal, among them the new check of `ifu_csr`) and `check-views`.

The release run
---------------

R14 is `make release` (`signoff run signoff/ifu_csr_eco.toml --release --out build/signoff/release`) in CL13's clone on CL13's database, started at 04:33:54 after S15 and ended at 04:51:56, 18 minutes.
It ran every check with the release bars, and `record` compared the 18 recorded figures with the `ifu_csr_eco` rows that S15 had written to runs/signoff.csv:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ifu_csr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The control-reset case on release 1.2's RTL
-------------------------------------------

`make check-csr-eco-bad` ran in the same clone after `make eco` (F9).
Each of its three bad inputs failed, as it must:

.. code-block:: text

   build/flow/6_final.odb: FAILED
   FAIL u_csr.cmd_toggle[0]/D differs from the new RTL
   FAIL 9 register inputs differ
   FAIL test=review,case=R6,verilator+error+limit+100: %Error: ifu_internal_checks.sv:68: Assertion failed in ifu_tb.dut.u_csr.u_internal_checks: cmd_toggle went from 111 to 000 in an axi_clk edge of the control reset with axi_active high
   BENCH FAIL test=review seed=1 cycle 319: R6: STATUS 00000001 after axi_rst_n alone with every toggle at 1, expected fill error and dropped set and no sweep

The first is the start check on release 1.1's database, the second the change-list generator against release 1.2's own RTL, and the last two are 1.3's bench and bound checks on release 1.2's RTL.
There the toggles clear with `axi_active` still high, and the command copies fire all three commands: the sticky bits are cleared and an invalidate sweep runs.
On 1.3's RTL the same bench and checks pass all ten runs.
The bound check holds `axi_active` back by one `axi_clk` edge in every control reset, with a `force` of the internal register, so it stands for the reset tree's skew in a zero-delay simulation and is not seen by the sign-off bench, which runs on netlists as well.

What was not run
----------------

* The protocol models were not run; 1.3 does not touch the miss unit or the pipeline.
* The change list's trial before routing ran on release 1.1's 5_2_detail_route database (T1), and no routed trial was made.
* `make eco-paths` was not run on this database.
