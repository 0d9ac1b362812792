Runs
====

Each row is one run of the flow or of `signoff`, with the commit whose files it used.
Placement figures have ideal clocks and placement parasitics; setup is at SS and hold at FF.
From C1 on, clocks are propagated through the built trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - f33f9d7
     - synthesis, `FTQ_DEPTH` 32
     - -
     - -
     - -
     - -
     - -
     - 21,741 um2 with macros; 62,426 cells
     - :doc:`s1_first_synthesis`
   * - P1
     - f33f9d7
     - global placement
     - -0.335
     - -843.0
     - -0.014
     - -
     - -
     - not kept
     - :doc:`p1_input_paths`
   * - P1b
     - working tree before 431bb25
     - global placement
     - -0.098
     - -6.63
     - -0.014
     - -
     - -
     - 23,108 um2, 46.6%
     - :doc:`p1_input_paths`
   * - IR1
     - working tree before 431bb25
     - static drop estimate on P1b
     - -
     - -
     - -
     - -
     - -
     - 77.6 mW
     - :doc:`ir1_estimate`
   * - S3
     - 431bb25
     - synthesis, `FTQ_DEPTH` 24
     - -
     - -
     - -
     - -
     - -
     - 21,067 um2 with macros; 55,958 cells
     - :doc:`s1_first_synthesis`
   * - P2
     - a78db7a
     - global placement with setup repair
     - +0.0003
     - 0.00
     - -0.014
     - -
     - -
     - 22,203 um2, 45%
     - :doc:`p2_placement`

   * - C1
     - a52aaf9
     - clock trees, setup and hold repair, shift hold
     - +0.0003
     - 0.00
     - +0.007
     - -
     - -
     - 23,771 um2, 48%; 6,073 hold buffers
     - :doc:`c1_clock_tree`
   * - G1
     - 876e8ba
     - global route with repair
     - -0.011
     - -0.028
     - -0.008
     - 0
     - -
     - 23,901 um2, 48%; 770,454 um of global route
     - :doc:`g1_global_route`
   * - R1
     - 0cc6d46
     - detailed route, stopped in iteration 27 of up to 64 at the end of the session
     - -
     - -
     - -
     - 0
     - router markers 26,428, 6,664, 5,863, 371, 72 and 31 after iterations 0 to 5; 1 from iteration 20 on
     - 653,347 um of wire and 727,957 vias after iteration 0
     - :doc:`r1_detail_route`
   * - P3
     - cd5ad5e
     - global placement with setup repair
     - +0.0001
     - 0.00
     - -0.013
     - -
     - -
     - 22,219 um2, 45%; 55,887 cells after synthesis
     - :doc:`c2_second_rtl`
   * - C2
     - cd5ad5e
     - clock trees; hold repair stopped at its buffer limit
     - +0.00003
     - 0.00
     - -0.049
     - -
     - -
     - 6,261 hold buffers at the limit
     - :doc:`c2_second_rtl`
   * - C3
     - f4404ee, on C1's placed database
     - clock trees with the macro clocks higher; hold repair stopped at its buffer limit
     - +0.001
     - 0.00
     - -0.014
     - -
     - -
     - 6,255 hold buffers at the limit
     - :doc:`c2_second_rtl`
   * - P4
     - f7f63be
     - global placement with setup repair, then `make check-flow`
     - +0.002
     - 0.00
     - -0.016
     - -
     - -
     - 22,298 um2, 45%; utilization 44.7% at the floorplan, SLVT 9.0% of 54,408 cells; floorplan and scan checks pass
     - :doc:`c2_second_rtl`
   * - C4
     - f7f63be, on P4
     - clock trees; hold repair stopped at the raised limit of 15%
     - +0.0005
     - 0.00
     - -0.024
     - -
     - -
     - 9,456 hold buffers at the limit
     - :doc:`c2_second_rtl`
   * - C5
     - db7db1d, on P4
     - clock trees with `-delay_buffer_derate 0.5`; same as C4
     - -
     - -
     - -
     - -
     - -
     - stopped before repair ended, since the tree equalled C4's
     - :doc:`c2_second_rtl`
   * - C6
     - working tree of f4576fb, on P4
     - clock trees with 11 of 48 balancing buffers taken out; hold repair stopped at the limit
     - +0.0004
     - 0.00
     - -0.041
     - -
     - -
     - 9,456 hold buffers at the limit
     - :doc:`c2_second_rtl`
   * - P5
     - 3c7bf89
     - placement from a clean build
     - 0.000
     - 0.00
     - -0.016
     - -
     - -
     - 22,298 um2, 45%
     - :doc:`c7_delay_cells`
   * - C7
     - 3c7bf89 with flow/hold.tcl, on P5
     - clock trees, hold repair with HB delay cells
     - -0.0002
     - -0.0002
     - +0.0099
     - -
     - -
     - 23,513 um2, 47%; 835 hold buffers
     - :doc:`c7_delay_cells`
   * - C8
     - C7 with `-balance_levels`
     - clock trees
     - as C7
     - as C7
     - as C7
     - -
     - -
     - as C7
     - :doc:`c7_delay_cells`
   * - C9
     - C8 with `-no_insertion_delay`
     - clock trees
     - -0.063
     - -0.45
     - +0.0098
     - -
     - -
     - 23,431 um2; 6,357 hold buffers
     - :doc:`c7_delay_cells`
   * - C10
     - C7 with scan chains ordered again by leaf net
     - clock trees
     - +0.0002
     - 0.00
     - +0.0095
     - -
     - -
     - 23,170 um2; 866 hold buffers
     - :doc:`c7_delay_cells`
   * - G2
     - 3c7bf89 with flow/hold.tcl and M3 adjustment 0.45, on C7
     - global route with repair
     - +0.0006
     - 0.00
     - -0.0075
     - none (21.6% used)
     - -
     - 764,073 um of global routes
     - :doc:`c7_delay_cells`
   * - C11
     - 51bd28f with the balancing-chain step, on P5
     - clock trees, one balancing buffer out
     - -0.0002
     - -0.0002
     - +0.0096
     - -
     - -
     - 23,438 um2, 47%; 1,035 hold buffers
     - :doc:`c7_delay_cells`
   * - G3
     - as C11, on C11
     - global route with repair
     - +0.0006
     - 0.00
     - +0.0052
     - none (21.5% used)
     - -
     - 23,559 um2, 48%
     - :doc:`c7_delay_cells`
   * - R2
     - 51bd28f, on G2
     - detailed routing, stopped in iteration 0 for R3
     - -
     - -
     - -
     - -
     - not finished
     - -
     - :doc:`c7_delay_cells`
   * - R3
     - 94345a5, on G3
     - detailed routing, 30 iterations on 14 threads, 80 minutes
     - +0.0094 (S1)
     - 0.00 (S1)
     - -0.0122 (S1, 4 endpoints)
     - -
     - 1 router marker; 0 in the DRC deck (S1)
     - 642,529 um of wire, 654,393 vias
     - :doc:`r3_detail_route`
   * - E5
     - 3b62052, on R3
     - ECO round: three tries stopped by DRT-1231, the fourth routed clean in 47 minutes
     - +0.0076 (repair's own estimate)
     - 0.00
     - +0.0033 (repair's own estimate)
     - -
     - 0 router markers
     - 23,561 um2, 48%; 14 hold buffers; 642,597 um, 654,518 vias
     - :doc:`r3_detail_route`
   * - CL1
     - 9de1427, a clean clone, `make signoff` after CI3's placement
     - clock tree and global route in 18 minutes; stopped in detailed routing at the session's end
     - +0.0003 (global route's own estimate)
     - 0.00
     - +0.0017 (the same)
     - none; 21.7% used
     - -
     - 2,459 hold buffers at the tree against C11's 1,035; 760,743 um of global route
     - :doc:`e7_clock_rounds`
   * - E6
     - 5484365, on R3
     - ECO round with a first clock split: 24 nets split, 6 slew misses buffered, 85 hold buffers
     - +0.0156 (S3)
     - 0.00 (S3)
     - -0.0050 (S3, SS; -0.0005 at FF)
     - -
     - 0 router markers
     - 642,559 um, 656,402 vias
     - :doc:`e7_clock_rounds`
   * - E7
     - c7865d9, on R3
     - two ECO rounds (5_3_eco, 5_4_eco) with the recursive clock split: 26 nets split, 124 hold buffers, 45 and 40 minutes
     - +0.0084 (S4)
     - 0.00 (S4)
     - +0.0026 (S4)
     - -
     - 0 router markers after each round; 0 in the DRC deck (S4)
     - 23,578 um2, 47.6%; 642,733 um, 656,604 vias
     - :doc:`e7_clock_rounds`
   * - SD1 to SD5
     - 37e9088 to d4ae323, clean clones
     - synthesis twice in each environment, compared
     - -
     - -
     - -
     - -
     - -
     - equal only with `sort` after `splitnets`; 6,876,542 bytes in every clone from d4ae323
     - :doc:`rb1_rebuild`
   * - GP1
     - 37e9088, on E7's floorplan
     - global placement with a time stamp on every line; stopped at the second reweighting point
     - -
     - -
     - -
     - -
     - -
     - 15 minutes from the first reweighting point to the second, mostly one thread rebuffering 49,307 pins
     - :doc:`rb1_rebuild`
   * - GPD
     - 8e9cf30, new outline
     - timing-driven global placement, placement and clock trees
     - +0.0007 (the tree's repair)
     - 0.00
     - +0.0100 (the repair's margin)
     - -
     - -
     - 17.4 minutes of global placement; 22,300 um2 placed; 275 hold buffers at the tree
     - :doc:`rb1_rebuild`
   * - GPBn
     - 8e9cf30, new outline, routability-driven only
     - global placement and placement
     - -0.0016
     - -0.0016
     - -
     - -
     - -
     - 2.9 minutes of global placement; 22,920 um2 placed; 378 cells resized
     - :doc:`rb1_rebuild`
   * - CL2
     - 9c1aa5e, a clean clone, `make signoff`
     - stopped in global route, which needed extra iterations for overflow
     - -0.0010 (the tree's repair)
     - -0.0019
     - -0.0369 (the tree's repair; RSZ-0064)
     - extra iterations
     - -
     - `clk` insertion 441.4 ps at SS; 339 hold buffers at the tree
     - :doc:`rb1_rebuild`
   * - CL3
     - 97a4054, a clean clone, `make signoff SIGNOFF_ARGS=--record`; resumed from the first changed stage at 1cac658 (first ECO round), a9201fd (second round), 39d9eec, f226f2e and 09aa591 (port clocks), b9d07b8 (last repair round)
     - GDS and views, and sign-off runs S5 to S8
     - +0.0069 on the last round's extracted wires (flow's own)
     - 0.00
     - +0.0033 on the last round's extracted wires (flow's own)
     - none after 3 extra iterations at global route; 22.7% used
     - 0 router markers after detailed route and after each ECO round
     - 23,663 um2, 49%; 655,886 um after the last round
     - :doc:`cl3_clean_signoff`
   * - CL4
     - b5f6032 (stage scripts of b9d07b8), a clean clone on a new machine, `make signoff SIGNOFF_ARGS=--record`, uninterrupted
     - detailed route, and the first ECO round's repair (52 clock nets split, 96 setup endpoints, 292 hold buffers, as in CL3); not ended when recorded
     - -
     - -
     - -
     - none after 3 extra iterations at global route, as in CL3
     - 0 router markers after detailed route
     - 23,445 um2, 49% after the clock trees; 654,302 um and 663,240 vias after detailed route
     - :doc:`cl4_rebuild`
   * - CL10
     - bed7e13, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`, uninterrupted
     - GDS, views and sign-off run S10, 3 h 29 min on the AMD EPYC machine
     - +0.0076 on the third round's extracted wires (flow's own)
     - 0.00
     - +0.0080 on the third round's extracted wires (flow's own)
     - none after 4 extra iterations at global route, as in CL7
     - 1 router marker after detailed route, 0 after each ECO round
     - 49.0%; 656,919 um and 670,176 vias
     - :doc:`cl10_release_1_1`
   * - CL11
     - d779b2e, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - ended by the session stop during the retry step of the first release 1.1 round, before the ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`cl12_release_1_2`
   * - CL12
     - 77e5e78, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`, uninterrupted
     - release 1.1's 6_final.odb with its sha256, release 1.2's frozen ECO, GDS, views and sign-off run S13, 3 h 41 min on the AMD EPYC machine
     - +0.0030 on the ECO round's own extraction
     - 0.00
     - +0.0071 on the ECO round's own extraction
     - as in CL10
     - 0 router markers after the ECO round
     - 49.0%; 657,323 um and 670,941 vias
     - :doc:`cl12_release_1_2`

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - F1
     - working tree of cc9eb47
     - `--only lock,design,bench`
     - PASS; bench_line_bytes_per_cycle 128, bench_redirect_to_line_cycles 4, 1.99 s of simulation
   * - E1
     - P1b's database
     - `--early`
     - PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing; 48,650 timed endpoints, 8 exceptions
   * - F3
     - a78db7a
     - `--only lock,design,bench,coverage,mutants` (the CI run)
     - bench and coverage pass; mutants 23 of 30 in the general draw (open), control draw passes
   * - F4
     - b3e2e3c
     - `--only lock,design,bench,coverage,mutants`
     - PASS on all five; mutants 28 of 30 (general) and 19 of 20 (control)
   * - E2
     - a78db7a
     - `--early` on P2's database
     - PARTIAL with lock (N/A in a clone without the locked copy), placement (taps), exceptions, constrained and sdc passing; 44,818 timed endpoints, 8 exceptions
   * - L1
     - a52aaf9, C1's database
     - `--only size,structure,crossings`
     - size passes (47,369 of 96,000 planned cells); structure and crossings fail until the unread write bits, the reset crossings and the related clocks are listed, and then pass
   * - L2
     - a52aaf9, C1's database
     - `--only equiv,rtl,gatesim`
     - PASS; rtl rests on 20,000 random cycles for 13 of 31,806 points (tag macro `wd_in` bits)
   * - F5
     - cd5ad5e
     - `--only lock,design,bench,coverage,mutants`
     - PASS; mutants 28 of 30 (general) and 20 of 20 (control), lines 100%, branches 99.4%
   * - F6
     - f3eb025
     - `--only lock,design,bench,coverage,mutants`
     - PASS; CASE R14 passes; mutants 28 of 30 and 20 of 20, lines 100%, branches 99.4%
   * - L3
     - 876e8ba, G1's database
     - `--only placement,macros,grid`
     - placement and macros pass; grid fails on the supply pins of cells added after the last global_connect (31,916), which the detailed-route and final stages connect
   * - E3
     - f7f63be
     - `--early` on P4's database (the CI run's last step)
     - PARTIAL with placement (taps), exceptions, constrained and sdc passing
   * - E4
     - working tree of fcfead4 with the port skew in the SDC, on P4's database
     - `--early`
     - PARTIAL with placement (taps), exceptions, constrained and sdc passing
   * - S1
     - 94345a5 with the final stage reading R3's DEF and the GDS streaming of 5bdd0d8, in a second checkout
     - `signoff run signoff/ifu.toml`, in full, on R3
     - FAIL: 23 pass; slack (hold at FF), clocks (slew at TT), electrical (4 slews), routing (the check's router stops on the LEF), record; lock N/A outside the project folder
   * - S2
     - 187c6da, on E5, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - FAIL only on three stale rows of signoff/pending (slack, record); open: clocks (slew at TT), electrical (4 slews), routing (the check's router stops on the LEF); 24 pass; setup +14.7 ps, hold +1.3 ps
   * - S2b
     - the same database, with those rows removed
     - `--only slack,record`
     - PARTIAL with slack (45 of 45) and record passing
   * - CI2
     - 5484365, a clean clone with an empty HOME
     - .ci/run (`make ci`, function checks beside the flow)
     - pass in 1,433 s, while E7's first round ran beside it
   * - CI3
     - 9de1427, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,898 s with nothing else running; synthesis 2 minutes, global placement 19
   * - S3
     - 5484365, on E6
     - `--only slack,clocks,electrical,routing`
     - FAIL: hold -5.0 ps at SS and -0.5 ps at FF, clock slew 111.8 ps at 15 pins, port skew 59.1 ps against 58.8; electrical passes; routing open on its tool row
   * - S4
     - c7865d9, on E7, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - OPEN: 27 pass, routing open only on its tool row (the check's router stops on the LEF); setup +8.4 ps, hold +2.6 ps, clock slew 43.2 ps, port skew 43.9 ps
   * - RT1
     - 5080ac8's platform, on E7's database with `VIA9Pad` added
     - `--only routing`
     - PASS, 7 of 7 items, 707 s; the router reads the seven-layer LEF
   * - CI4
     - 9c1aa5e, a clean clone with an empty HOME, routability-driven placement
     - .ci/run
     - pass in 896 s, beside CL2; the flow returned to timing-driven placement after CL2
   * - CI5
     - d2c46d8, a clean clone with an empty HOME, timing-driven placement
     - .ci/run
     - pass in 1,941 s, beside CL3; global placement about 19 minutes
   * - CI6
     - 1cac658, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,908 s, beside CL3's first ECO round
   * - CI7
     - b9d07b8, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,578 s, beside CL3's last repair round
   * - S5
     - a9201fd, CL3 after the second ECO round, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - FAIL: setup -117.7 ps (28 endpoints behind input hold buffers), hold -8.5 ps at FF, port skew 85.2 ps against 58.8 (597 port registers over), 2 data slews over 0.32 ns; 24 pass
   * - S6
     - 39d9eec, CL3 after the first port-clock stage, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - FAIL on slack only: setup -146.3 ps on 24 line registers behind two new HB4xp67 at input ports, hold -2.1 ps at FF; port skew 47.9 ps; 26 pass
   * - S7
     - 4b44945, CL3 after the second port-clock stage, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - FAIL: 49 input ports unconnected in the netlist (structure, equiv, rtl, gatesim, power, ir), setup -23.7 ps, hold -28.3 ps at FF, one slew 0.3207 ns; clocks pass; 19 pass
   * - S8
     - b9d07b8, CL3 after the last repair round, with `--record`
     - `signoff run signoff/ifu.toml`, in full
     - PASS: 27 pass; setup +1.6 ps at SS, hold +7.4 ps at FF in both modes, removal +1.8 ps (`shift`, FF, `rst_n` to the synchroniser), port skew 47.6 ps, clock slew 42.6 ps, IR drop 2.46%; every own check passes
   * - R1
     - b9d07b8, CL3's database of S8, with S8's runs/signoff.csv
     - `signoff run signoff/ifu.toml --release`
     - PASS: 28 pass, the record among them; lock, frozen, antenna, rebuilt, levels and faults not applicable
   * - CI8
     - 3d594e5 (flow files of b9d07b8), a clean clone with an empty HOME
     - .ci/run
     - pass in 837 s with nothing else running: synthesis 3 minutes, global placement 6.7; databases byte-identical to CL3's through 3_3_place
   * - CI9
     - b5f6032, a clean clone with an empty HOME, on a new machine
     - .ci/run
     - pass in 2,047 s, beside CL4's synthesis and placement; synthesis and placement byte-identical to CL4's
   * - VM1
     - b9d07b8's and b5f6032's flow/views.tcl, on CL4's 5_2_detail_route.odb in a scratch folder
     - timing models at SS and FF with and without the driving cell, each through scripts/check_timing_model.tcl
     - all four pass; setup of the model minus the block's, median, 0.0 ps at SS and -1.5 ps at FF with the driving cell, +12.8 and +5.1 ps with ideal ports; hold +15.4 and +8.6 ps with the driving cell (runs/cl4_rebuild.rst)
   * - CI10
     - 238b3fa, a clean clone with an empty HOME
     - .ci/run
     - pass in 2,807 s, beside CL4's first ECO round (14 threads of detailed routing)
   * - C8
     - working tree before 11c3220 (the tree stage without the input port nets left alone), on CL4's 3_3_place.odb in a scratch folder
     - clock trees with the port registers brought into their windows, shift hold, global route
     - every port register group inside its window at SS (-26.1 to +41.5 ps); 6,678 hold buffers, 128 of them HB cells between a west input port and its buffer; global route +1.34 ps setup, hold -18.5 ps after the incremental route (runs/c8_port_windows.rst)
   * - C9
     - 11c3220, on CL4's 3_3_place.odb in a scratch folder
     - the same, and `make check-port-clocks` on its tree stage and on a tree with the fill registers made late
     - PASS at SS and TT, line registers +22.4 to +29.8 ps at SS; the bad tree fails (303 fill registers outside); no HB cell on a west input port net; global route +0.24 ps setup and +5.06 ps hold with 144 hold buffers, 780,270 um (runs/c8_port_windows.rst)
   * - VM2
     - eda9bd2, on CL4's 5_2_detail_route.odb as build/flow/6_final.odb
     - timing models of three corners with their early libraries, each through scripts/check_timing_model.tcl, and release 1.0's late-only model at FF as a bad input
     - all three pass; hold of the model minus the block's at most +1.4 ps (median +1.4 at FF, +1.2 at TT, 0.0 at SS) against +16.7 ps at FF and +32.5 at SS for release 1.0's model, which fails on all 2,700 ports (runs/vm2_timing_models.rst)
   * - E8
     - 91ed201, on a copy of CL4's 5_2_detail_route.odb, router on 8 threads
     - one repair round of the single ECO script, and dry runs of the second round and of a change list
     - 52 clock nets split, 1,148 cells added, 69,963 of 70,005 cells in place, no net renamed, 2,330 nets routed again to 0 markers in 1 h 56 min; on its extracted wires -29.41 ps setup and -17.92 ps hold, for the second round (runs/e8_one_eco.rst)
   * - CI11
     - 1469642, a clean clone with an empty HOME
     - .ci/run
     - pass in 2,167 s, beside E8's route; synthesis and placement byte-identical to CL4's
   * - DR1
     - CL4's logs and E8's route
     - where detailed routing spends its time: per iteration, markers by layer, a profile of an ECO route, and the first tenth of an iteration with routing cells of twice the size
     - 90.5% of an ECO route's first pass in building the die's workers; the larger cells gained nothing in the first tenth (runs/dr1_route_time.rst)
   * - DR2
     - 1469642's flow with M2 and M3 at 60% and 55% in the global route, on C9's 4_2_shift_hold.odb
     - global route and the first iteration of detailed routing on 14 threads
     - no overflow, 780,686 um, +0.14 / +5.02 ps; 21,993 markers in 31.8 min against CL4's 23,294 in 35.1 min; not taken (runs/dr1_route_time.rst)
   * - CI13
     - d663496, a clean clone with an empty HOME
     - .ci/run
     - pass in 2,200 s, beside the dry run and route of E8's second round; synthesis and placement byte-identical to CL4's
   * - C10
     - d663496, in CI13's clean clone after its placement
     - `make check-port-clocks check-port-clocks-bad`, which builds the tree stage through make
     - 4_1_cts.odb byte-identical to C9's; PASS at SS and TT with C9's figures; the late fill tree fails as it must (`FAIL fill: 303 of 304 port registers outside -30.0 to 45.0 ps at slow`); 1,411 s
   * - HT1
     - a copy of 5e5cd42's flow/eco.tcl that stops where repair starts, on CL4's 5_2_detail_route.odb
     - FF hold endpoints under 10 ps on the extracted wires alone and at the start of the first ECO round's repair
     - 111 and 218 endpoints under 5 and 8 ps before any edit, 982 and 1,224 at the start of repair, 634 of them macro pins; the even data macros' required times 17 to 19 ps later on the estimated clock nets (runs/e8_one_eco.rst)
   * - CL5
     - 5e5cd42, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - synthesis to the first 90 minutes of detailed routing, then stopped for VM3's fix
     - 3_3_place.odb and 4_1_cts.odb byte-identical to C10's; stages 4, 2, 21, 3, 28, 2 and 7 minutes to global routing
   * - VM3
     - 5bcbc44, on CL4's 5_2_detail_route.odb as build/flow/6_final.odb
     - timing models of three corners on the extracted wires read back through SPEF, their checks, and the late-only and other-corner models at FF
     - every view session had timed pin loads only (66,598 unannotated drivers); on the wires all three models pass, hold at most +0.9 ps optimistic, 264 inputs up to 26.9 ps optimistic on setup; the late-only model fails on 2,232 checks (runs/vm3_model_wires.rst)
   * - CL6
     - a4f7514, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - synthesis to the route of the first ECO round (5_3_eco), stopped with its session
     - stages 4, 2, 17.5, 2, 21, 2.4 and 6.6 minutes to global routing, 4_1_cts.odb byte-identical to C10's; detailed routing 175 minutes on 14 threads to 1 marker (Metal Spacing on M3, VSS against net18820), 666,222 vias; the first ECO round read -1.72 ps setup and -6.71 ps hold on the extracted wires, split 54 clock nets and repaired 77 setup and 525 hold endpoints; the clone and its databases were gone with the machine when the next session began, so it could not be resumed
   * - CL7
     - 0f007f1 (the flow of a4f7514; the two commits after it change records and documents only), a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - synthesis to the repair of the third ECO round, started at 14:58 on a machine of the same kind with AMD EPYC cores, stopped there at 17:43 by RSZ-0074
     - stages 2.2, 1, 9.8, 1.1, 9.7, 1.1 and 4.1 minutes to global routing, detailed routing 55 minutes on 14 threads to CL6's marker and via count; the first round's router stopped with DRT-1231 and its second try in the same session ended at 2,263 markers, which the second round's route cleared to 0; the third round's setup repair stopped on a net whose global route reached 1 of its 3 pins (runs/cl7_clean_run.rst)
   * - CI15
     - 0f007f1, a clean clone with an empty HOME
     - .ci/run, on the new machine
     - pass in 1,127 s beside CL7's first stages; synthesis and 3_3_place.odb byte-identical to CL7's
   * - E9
     - 5ee0e5f's flow/eco.tcl, the third round on CL7's 5_4_eco
     - repair with sizing, threshold-voltage and pin swaps only, and the route
     - +7.81 ps setup and +8.00 ps hold in the round's own report; 3 cells resized, 2 pin swaps, 4 hold buffers, 29 nets routed again to 0 markers in 27 minutes (runs/cl7_clean_run.rst)
   * - E10
     - 5ee0e5f's flow/eco.tcl, the first round on CL7's 5_2_detail_route, router on 6 threads
     - repair and the first 40% of the route's first iteration, then stopped to leave memory for S9
     - CL7's repair to the number (70,111 cells kept, 554 added, 1,153 nets); no DRT-1231 on 6 threads, so the route of a second try in its own session did not run
   * - S9
     - E9's database, with a0e4872's views, in E9's worktree
     - final stage, GDS, views, `signoff run signoff/ifu.toml` and every own check
     - FAIL on removal in `shift` at FF (-1.0 ps, `rst_n` to its synchroniser), every other check passing; setup +7.4 ps at SS, hold +1.3 ps at FF, port skew 49.2 ps, clock slew 50.9 ps, IR drop 2.46%, 0 router markers (runs/cl7_clean_run.rst)
   * - VM4
     - a0e4872's and 0f007f1's flow/views.tcl on S9's database
     - timing models of three corners and their checks
     - with each input counted from the port and its lumped driver delay off, every input arc matches the block to 0.1 ps at every corner, against up to 28.1 ps of setup optimism at 262 inputs before; outputs unchanged, 2.6 to 6.2 ps early (runs/cl7_clean_run.rst)
   * - E11
     - 7865f5e's flow/eco.tcl, a fourth round on S9's database, stopped before its route
     - repair with the hold exception of `rst_n` lifted
     - the removal at the synchroniser found at -7.2 ps against the 8 ps margin and taken to +65.4 ps with one HB4xp67; 3 hold buffers in all
   * - CL8
     - a0e4872, a clean clone with an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - global placement, stopped after 14 minutes for E11's fix
     - none
   * - CI16
     - 7865f5e, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,068 s beside CL9's first stages
   * - E12
     - 9ee62cb (the flow of 6a6f9f6), the first ECO round through make on CL9's 5_2_detail_route
     - the round and its retry as a Makefile step
     - DRT-1231 on CL9's pin; the stopped session ended and the second session routed to 0 markers in seven iterations (2,948 after the first); 44 minutes, make status 0 (runs/cl7_clean_run.rst)
   * - CI17
     - 6a6f9f6, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,122 s beside E12's first round
   * - CL9
     - 7865f5e, a clean clone with build/ a link of its own and an empty HOME, `make signoff SIGNOFF_ARGS=--record`
     - synthesis to the first ECO round, started at 19:07, ended at 20:51 when the memory limit killed the round's stopped session
     - global routing at 19:37, detailed routing to CL7's marker at 20:33; the first round stopped with DRT-1231 on CL7's pin, and its second try, started from the stopped session, went on alone to 0 markers in seven iterations (2,948 after the first) and then stopped on a `return` outside a procedure (runs/cl7_clean_run.rst, CL8 and CL9)
   * - CI18
     - bed7e13, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,106 s beside CL10's first stages
   * - CI19
     - b303967, a clean clone with an empty HOME
     - .ci/run
     - pass in 991 s, alone on the machine
   * - VM5
     - 9f01a1b's flow/views.tcl, on CL7's 5_4_eco.odb as build/flow/6_final.odb
     - timing models at SS and FF and their checks, before and after the change
     - before, every output read early as in VM4 (SS setup +5.3 to +6.2 ps, hold -5.6 to -5.0 ps), because the SDC's 4 fF on the clock port slows the block's routed driver and the slew into the first clock buffer by 15.2 ps at the reference register (SS, nominal) and the lumped driver by 10.3 ps; with the clock tables moved by the lumped driver less that growth, outputs read setup +0.1 to +0.4 ps and hold -0.6 to -0.1 ps at SS, +0.1 to +0.4 and -0.4 to -0.1 ps at FF; inputs unchanged at 0.0
   * - VM6
     - 9f01a1b's flow/views.tcl on CL10's 6_final.odb, in a worktree of its own
     - timing models of three corners and their checks
     - outputs: setup +0.1 to +0.4 ps, hold -0.6 to -0.1 ps (SS), -0.3 to +0.1 ps (TT), -0.4 to -0.1 ps (FF), against S10's views' +2.6 to +6.2 and -5.6 to -2.4 ps; inputs within 0.0 ps as in S10; every check passes
   * - S10
     - bed7e13, CL10's final database, with `--record`
     - `signoff run signoff/ifu.toml`, in full, in CL10's make
     - PASS: 27 pass; setup +10.0 ps at SS, hold +1.3 ps at FF in both modes, removal +72.8 ps (`shift`, FF), port skew 49.2 ps, clock slew 50.9 ps, IR drop 2.46%; every own check passes; release 1.1 (runs/cl10_release_1_1.rst)
   * - VM7
     - 37db8a7's flow/views.tcl on CL10's 6_final.odb, in a clone of its own
     - timing models of three corners with the reset arcs from the block's own paths, and their checks
     - `rst_n` and `axi_rst_n` setup within 0.001 ps of the block at SS, TT and FF (S10's views: +319.0/+322.2 ps at SS, +236.8/+241.9 at TT, +190.5/+196.0 at FF); 5,402 port checks a corner, 0 outside; write_timing_model's own reset arcs fail on exactly those two ports (tests/cases/bad_inputs/model_reset_credit.tcl)
   * - M1
     - working tree of 00b7efb, `make -C model`, Rumur 2025.02.02 on 4 threads
     - both protocol models with the release 1.2 rule, and ifu_l2 with the rule of release 1.1 and the new invariant
     - ifu_l2 2,364,920 states in 84 s and ifu_pipe 756,520 states in 227 s, no error; the old rule breaks the invariant in 12 steps (L2-13, doc/models.rst)
   * - F8
     - d779b2e's eco/ifu_tb.patch in a scratch clone with the new RTL
     - `--only design,bench,coverage,mutants`
     - PASS; 10 bench runs, 776 of 776 lines and 338 of 340 branches, mutants 28 of 30 and 20 of 20; every error-and-refusal case of `+test=refusals` and L2-13 fails on release 1.1's RTL
   * - E9a
     - 54249ee's flow/frozen_eco.tcl on a hard-linked copy of CL10's build
     - the change list and `repair_timing -hold` on 5_5_eco, route
     - 42 cells and 2 hold buffers, every start cell in place, 0 router markers; the repair's +8.0 ps of hold was +0.47 ps on the extracted wires (runs/e9_frozen_eco.rst)
   * - S11
     - E9a's database with the new RTL's own synthesis as files.synth
     - every check but the function group
     - FAIL: equivalence left 8 tag parity inputs undecided; setup +10.3 ps, hold +1.3 ps at FF; frozen check passes
   * - E9b
     - d779b2e's flow/frozen_eco.tcl on the same copy
     - the change list, delay cells on the extracted wires, route
     - 42 cells and 7 delay cells, 70,806 start cells in place, 109 nets routed in 29 minutes to 0 markers; the round's hold +8.00 ps before routing and +7.06 ps on its own extraction
   * - S12
     - d779b2e, E9b's database
     - `signoff run signoff/ifu_eco.toml`, in full
     - 29 pass, `record` fails for want of an `ifu_eco` row; setup +8.8 ps at SS, hold +8.0 ps at FF, removal +73.2 ps; frozen: 49 cells added, 0 removed, resized or moved, 347 nets rerouted
   * - R12
     - d779b2e, E9b's database
     - `signoff run signoff/ifu_eco.toml --release`, stopped when CL11 reached detailed routing, so that the router would not meet the memory limit
     - the 21 checks that ran before the stop passed, through `power`; `rtl`, `ir`, `routing`, `drc`, the timing group, `goals` and `record` did not run
   * - CI20
     - 00b7efb, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,428 s beside CL11's first stages and S12
   * - CI21
     - 77e5e78, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,054 s beside CL12's first stages
   * - S13
     - 77e5e78, CL12's final database (build/eco), with `--record`
     - `signoff run signoff/ifu_eco.toml`, in full, in CL12's make
     - PASS: 28 pass, frozen included; setup +8.8 ps at SS, hold +8.0 ps at FF in both modes, removal +73.2 ps (`shift`, FF), port skew 49.1 ps, clock slew 50.9 ps, IR drop 2.46%; frozen: 49 cells added, 0 removed, resized or moved, 347 nets rerouted; every own check passes; release 1.2 (runs/cl12_release_1_2.rst)
   * - EP1
     - scripts/eco_paths.tcl on CL12's final database, by hand after S13
     - worst setup and hold through each of the 49 added cells in `func` at SS, TT and FF, on S13's parasitics and on the view sessions' extraction
     - on S13's parasitics the worst, +8.81 ps at SS through `eco_written_or_15`, equals S13's worst setup; on the views' extraction the same path reads +5.49 ps; every added cell has 20 ps of hold or more at FF (runs/cl12_release_1_2.rst)
   * - R13
     - 77e5e78, CL12's final database, after S13
     - `make release`: `signoff run signoff/ifu_eco.toml --release`, in CL12's clone, 14 minutes
     - PASS: 29 pass; `record` compares the 18 recorded figures with S13's `ifu_eco` rows; lock not applicable in the clone (runs/cl12_release_1_2.rst)
   * - CI22
     - ed2f2ba, a clean clone with an empty HOME
     - .ci/run
     - pass in 969 s, alone on the machine after CL12
   * - CI23
     - a099c53, a clean clone with an empty HOME
     - .ci/run
     - pass in 966 s, alone on the machine
   * - F9
     - 0e469d5's eco/csr patches in a scratch copy of release 1.2's sources, `scripts/check_internal.py`
     - the bench with the bound checks, `+test=review +case=R6`, on release 1.2's RTL and on 1.3's, then all ten runs on 1.3's
     - release 1.2's RTL fails: the bound check sees `cmd_toggle` go from 111 to 000 with `axi_active` high, and R6 reads `STATUS` 0x1 (sticky bits cleared, a sweep running); 1.3's RTL passes all ten runs
   * - F10
     - 0e469d5, `signoff run signoff/ifu_csr_eco.toml --only lock,design,bench,coverage,mutants`
     - function checks of release 1.3
     - PASS; 777 of 777 lines and 340 of 342 branches, mutants 28 of 30 and 20 of 20 (survivors 16 and 19, as before)
   * - CI24
     - 0e469d5, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,385 s beside the rebuild of release 1.1's clock trees and detailed route
   * - T1
     - 0e469d5's flow/csr_eco.tcl, stopped before the route, on release 1.1's 5_2_detail_route database and SPEF
     - the change list (4 cells), estimates, hold scope, legalisation with every start cell locked
     - 4 cells added, 70,156 start cells in place, 0 delay cells (the reconnected pins at +24.7 ps of hold or more), 20 nets to route
   * - CL13
     - a1431a4, then 440b90c, ef37303 and 204be1d in the same clone (runs/cl13_release_1_3.rst)
     - `make eco` from an empty build/, then `make signoff SIGNOFF_ARGS=--record` at each later commit
     - release 1.1's and 1.2's databases with their sha256 (999ad1847274..., 68e47a5dc5b1...); 1.3's round: 4 cells, 70,855 start cells in place, 12 nets routed to 0 markers
   * - S14
     - ef37303, CL13's database from 440b90c's change list, with `--record`
     - `signoff run signoff/ifu_csr_eco.toml`, in full, in CL13's make
     - FAIL on `equiv` and `rtl`: `u_csr.cmd_toggle[1]` and `[2]` differ, because the change list took the toggles' write logic for their values; 26 pass, frozen included; setup +9.0 ps, hold +8.0 ps at FF; every own check passes
   * - CK1
     - 440b90c, `make check-csr-eco-bad` in CL13's clone
     - the start check, the change-list generator and the control-reset case on bad inputs
     - each fails as it must: `build/flow/6_final.odb: FAILED`, `FAIL 9 register inputs differ`, and on release 1.2's RTL the bound check and R6 fail
   * - S15
     - 204be1d, CL13's final database (build/csr_eco), with `--record`
     - `signoff run signoff/ifu_csr_eco.toml`, in full, in CL13's make
     - PASS: 28 pass, frozen included; setup +9.0 ps at SS, hold +8.0 ps at FF in both modes, removal +73.1 ps (`shift`, FF), port skew 49.2 ps, clock slew 50.9 ps, IR drop 2.46%; frozen: 4 cells added, 0 removed, resized or moved, 208 nets rerouted; `equiv` proves every register; every own check passes; release 1.3 (runs/cl13_release_1_3.rst)
   * - R14
     - 204be1d, CL13's final database, after S15
     - `make release`: `signoff run signoff/ifu_csr_eco.toml --release`, in CL13's clone, 18 minutes
     - PASS: 29 pass; `record` compares the 18 recorded figures with S15's `ifu_csr_eco` rows; lock not applicable in the clone (runs/cl13_release_1_3.rst)
   * - CI25
     - ab5add7, a clean clone with an empty HOME
     - .ci/run
     - pass in 1,323 s, alone on the machine
