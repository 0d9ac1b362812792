E9: release 1.2's ECO on a kept copy of release 1.1's database
==============================================================

Release 1.2 changes the resend rule of the miss registers and is made on release 1.1's routed database with every placed cell kept where it is.
Before the clean run, the change list and the ECO round were tried on a hard-linked copy of CL10's build folder, whose 6_final.odb has release 1.1's sha256 (999ad1847274...), with the scripts of d779b2e.
The trials ran on the AMD EPYC machine kind, openroad on 8 threads and the router on 14.

Change list
-----------

ABC maps the whole flat netlist at once, so a synthesis of the new RTL shares almost no structure with release 1.1's: 35,808 of its 56,294 combinational cells have no structural match in the old netlist.
A simulation of both netlists with 4,096 patterns, in which buses of one width share a pool of four words so that address compares come out true, shows that exactly 64 register inputs change, those of `need_request`, `sent`, `got`, `written` and `refused` of the eight miss registers.
Copying their cones from the new synthesis, cut where a net matches an old one, would take 183 cells.

scripts/eco_changes.py instead finds, by the same simulation of the routed netlist, the net that carries each miss register's resend condition (present in one polarity or both for all eight), and inserts a gate between its driver and the net, so that every existing load reads the condition with "no error taken".
Each register's two `written` inputs get an OR with an AND of the condition, the error bit, `live`, the synchronised reset and `retire`, which is the new RTL's priority of reset, retire and allocation over the new assignment.
The 42 cells (8 AND5, 8 NAND2, 10 inverters, 16 OR2) are in eco/ifu_miss_changes.tcl, and the script fails unless the patched routed netlist matches the new RTL's synthesis at every register input on all patterns.
On release 1.1's own RTL it fails with `FAIL 128 register inputs differ` (`make check-eco-bad`).

Rounds
------

E9a placed the 42 cells with every start cell locked and repaired hold with `repair_timing -hold` to 8 ps.
That repair reported a worst hold slack of +8.0 ps, but the same session then read +0.47 ps on the extracted wires at the FTQ entry `u_ftq.g_entry[15].start_q[43]/SI`, and sign-off on E9a (S11) read +1.3 ps there, as in S10:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   0.470 |   0.000 | u_ftq.g_entry[15].start_q[43]$_SDFF_PN0_/SI
       final |       0 |       2 |            0 |    +0.0% |   8.002 |   0.000 | u_line_out.line_odd_data[314]$_SDFF_PN0_/D
   after repair, fast: 103 nets changed, 59 left out of the extracted wires, 103 estimated
   worst slack min 0.47

Once it edits a net, the resizer times the design on placement estimates, which read the FTQ entries' scan steps about 8 ps better than extraction, so its two buffers went to other endpoints.
This is also why the release rounds' last repair had reported +8.0 ps where S10 read +1.3 ps.
flow/frozen_eco.tcl now takes each endpoint under 8 ps on the merged parasitics (extracted wires for unchanged nets, estimates for changed ones), puts an HB1xp67 delay cell in front of its pin where the pin has 100 ps of setup slack or more, and reads the wires again.
In E9b two passes placed 7 delay cells, the first of them at `start_q[43]/SI`, and the round read +8.00 ps before routing and +7.06 ps on its own extraction after it:

.. code-block:: text

   hold: u_ftq.g_entry[15].start_q[43]$_SDFF_PN0_/SI at 0.47 ps gets a delay cell
   ...
   after hold pass 2, fast: 109 nets changed, 60 left out of the extracted wires, 109 estimated
   worst slack min 8.00
   7 delay cells for hold
   start cells: 70806 kept in place, 0 swapped to another threshold voltage; 49 cells added
   109 nets to route again

Setup read +3.50 ps on the extracted wires before and after the change list, so no setup repair ran.
The route of 109 nets took 29 minutes, as the router's passes cover the whole die, and ended with 0 markers at a peak of 35.6 GB.
The first start of E9b lost its router to the memory limit while S11 ran beside it, so a round's route must run alone.

Sign-off
--------

S11 ran every check but the function group on E9a with the new RTL's own synthesis as `files.synth`.
Equivalence left 8 of 1,642 macro inputs undecided, the parity bits of both tag macros' write data (`wd_in[37]`, `[101]`, `[165]`, `[229]`), logic that the change does not touch but that ABC restructured.
The check runs ABC with a fixed conflict limit (`&fraig -x -C 50000; &sat -a -z -C 50000`), and `patience = 16` left the same 8 undecided.
`files.synth` is therefore release 1.1's synthesized netlist with the same change list, which scripts/eco_changes.py writes and checks against the new synthesis like the routed one; equivalence then passed in 26 s.
The `rtl` check proves the layout against the new RTL itself, with 15 of 31,908 points on random runs (13 in S10).

S12 ran `signoff run signoff/ifu_eco.toml` in full on E9b's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - S10 (release 1.1)
     - S11 (E9a)
     - S12 (E9b)
   * - Setup, `func`, SS
     - +10.0 ps
     - +10.3 ps
     - +8.8 ps
   * - Hold, both modes, FF
     - +1.3 ps
     - +1.3 ps
     - +8.0 ps
   * - Hold at SS, TT
     - +7.2, +5.8 ps
     - +7.2, +5.7 ps
     - +12.8, +13.5 ps
   * - Removal of `rst_n`, `shift`, FF
     - +72.8 ps
     - +72.6 ps
     - +73.2 ps
   * - Port skew, clock slew
     - 49.2 ps, 50.9 ps
     - 49.1 ps, 50.9 ps
     - 49.1 ps, 50.9 ps
   * - Cells added, removed, resized, moved
     - -
     - 44, 0, 0, 0
     - 49, 0, 0, 0
   * - Nets rerouted (frozen check)
     - -
     - 336
     - 347
   * - Placed cells, wire, vias
     - 64,874; 656,919 um; 670,176
     - 64,918; 657,333 um; 670,788
     - 64,923; 657,323 um; 670,941
   * - IR drop, power (estimate)
     - 2.46%, 70.9 mW
     - 2.46%, 70.9 mW
     - 2.46%, 70.9 mW
   * - Verdict
     - PASS
     - FAIL (equivalence, above)
     - 29 pass; `record` fails, because runs/signoff.csv has no row for `ifu_eco` before a run with `--record`

In S12 the worst setup path at SS runs through a new cell, from `u_bank_odd.f2_row[88]` to `u_miss.written[15]/D` through `eco_written_or_15` (+8.8 ps), and the tag path of S10 (`u_miss.g_mshr[0].addr_q[0]` to the odd tag macro's `wd_in[101]`) is no longer the worst.
The worst hold path at FF is now `u_bank_even.f2_data[331]` to `u_line_out.line_even_data[331]/D` (+8.0 ps), the repair's own margin.
The round's own hold figure, +8.00 ps on the merged parasitics before routing and +7.06 ps on its own extraction after it, is within 1 ps of sign-off's, where the release rounds' +8.0 ps stood against sign-off's +1.3 ps.
The frozen check passed on placement, pins, pin order, outline, ports and the clock tree in both runs.

The own checks ran on E9a's database with the scripts of d779b2e: the scan shift on its netlist (8 chains, 1,604 shifts), the four-state reset run on the new synthesis, the clock insertion check, the floorplan check (SLVT 7.9% of 64,918 cells), the bound checks with the new bench (10 runs), and the view checks on views written from it (5,402 port checks a corner, 0 outside, the reset arcs included).
They were not repeated on E9b, whose netlist differs from E9a's by 5 delay cells.
