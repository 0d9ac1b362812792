E6, E7 and S4: clock nets split in the ECO rounds
=================================================

S2 left two clock items open on E5: 75 clock pins over the 60 ps slew limit at TT (99.8 ps worst), and 4 data pins over 0.32 ns at SS.
The clock misses lay on leaf nets of the FTQ entry clocks and on one `axi_clk` net.
Each had 6 to 10 sinks spread over 60 to 115 um, with the driving BUFx12 at one end, so the far registers saw the edge after a long resistive wire:

.. code-block:: text

   71.1 um   99.8 ps  10 BUFx12_ASAP7_75t_L  clknet_4_14__leaf_u_ftq.g_entry[18].entry_clk
   81.2 um   92.6 ps   9 BUFx12_ASAP7_75t_L  clknet_4_15__leaf_u_ftq.g_entry[13].entry_clk
  115.2 um   66.6 ps   6 BUFx12_ASAP7_75t_L  clknet_1_0_0_axi_clk_regs

(driver to farthest sink, worst sink slew at TT on S2's parasitics, sinks, driver, net).

E6: one round with a first split
--------------------------------

flow/eco.tcl of commit 5484365 gave every clock net with a sink edge over 50 ps at SS a second driver of the same cell on the same input, carrying the half of the sinks farther from the first driver, and ran `repair_design` again.
It split 24 nets, buffered the 6 slew misses and routed with no marker.
`signoff run --only slack,clocks,electrical,routing` on it (S3) read:

.. code-block:: text

   FAIL  clocks   slew/func/TT 111.77 ps (at most 60), u_axi_rst_sync.stages[0]$_DFF_PN0_/CLK; 15 of 9508 pins over
                  port_skew/func/SS/clk 0.059121 ns (at most 0.0588), u_ftq.commit_info_valid[1]$_SDFF_PN0_/CLK at 0.4101, mean 0.351
   FAIL  slack    hold/func/SS -0.005 ns, scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
                  hold/func/FF -0.000481 ns, u_ftq.g_entry[13].start_q[27]$_SDFF_PN0_/QN to u_ftq.g_entry[12].start_q[27]$_SDFF_PN0_/SI

The data slews passed.
Three faults showed.
First, the far half was chosen by the driver's side of the median, so where the driver stood between the two halves the nearer half moved and the `axi_clk` net got worse.
Second, the split made the far FTQ registers earlier, the mean of the port registers fell by 2 ps, and the latest ones, the FTQ head and commit registers on leaves 77 and 78 of the ungated tree, went over the port-skew limit.
Those leaves hang on `clknet_3_4_0_clk_regs`, which runs 115 um west from its driver to seven leaf buffers and four even-bank data-macro clock buffers, with edges of 150 to 170 ps at their inputs.
Third, hold was repaired in the same session as the split, so the new nets had no parasitics (EST-0027) and two paths were left a few picoseconds short.

E7: two rounds with a recursive split
-------------------------------------

flow/eco.tcl now moves each such driver to the middle of its sinks, and halves the sinks along the net's longer side as long as one lies more than 30 um from that middle, each half getting its own driver in its own middle.
Every register clocked more than 45 ps after the mean also puts each net of its clock path whose sink sees an edge over 50 ps on the list, which brings in `clknet_3_4_0_clk_regs`.
The even-bank data macros move with that net; their inputs had at least 161 ps of setup slack at SS in S3.
The hold margin is 5 ps, and the stage runs twice through the Makefile: 5_3_eco from detailed routing and 5_4_eco from the first round, each reading the parasitics that the stage before extracted.

.. list-table::
   :header-rows: 1

   * - Round
     - Clock nets split
     - Setup repair
     - Hold buffers
     - Nets routed again
     - Router markers
     - Time
   * - 5_3_eco (on R3)
     - 26, from 25 listed
     - 114 endpoints from -26.5 ps, 15 cells resized
     - 84
     - 286
     - 0 after 17 iterations
     - 45 minutes
   * - 5_4_eco (on 5_3)
     - none: no clock edge over 50 ps, and no register 45 ps late through such a net
     - 1 endpoint from -11.2 ps
     - 40
     - 82
     - 0 after 5 iterations
     - 40 minutes

S4: sign-off in full
--------------------

`signoff run signoff/ifu.toml --record` on E7's GDS and database took 23 minutes and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  slack        45 of 45 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 175 s
   OPEN  routing      6 of 7 items passed, 241 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   SIGNOFF OPEN ifu (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

`record` is not applicable because this run wrote runs/signoff.csv.
The one open item is the routing check's rule item, whose router cannot read the seven-layer technology LEF (a `tool:` row of signoff/pending).
`make check-route` stands in for it and passes on 5_4_eco's router report; it fails on R3's report, which holds one marker.

.. list-table:: S2 against S4
   :header-rows: 1

   * - Figure
     - S2 (E5)
     - S4 (E7)
   * - Setup, `func` SS / TT / FF
     - +14.7 / +182 / +257 ps
     - +8.4 / +166 / +250 ps
   * - Hold, `func` SS / TT / FF
     - +7.1 / +9.8 / +1.3 ps
     - +17.4 / +9.7 / +2.6 ps
   * - Hold, `shift` FF
     - +3.7 ps
     - +4.8 ps
   * - Clock slew at TT
     - 99.8 ps, 75 pins over 60
     - 43.2 ps, none over
   * - Port skew, `clk` at SS
     - 56.7 ps (58.8 allowed)
     - 43.9 ps
   * - Data slew at SS
     - 0.338 ns, 4 pins over 0.32
     - 0.298 ns, none over
   * - IR drop
     - 2.69%
     - 2.69% (18.8 mV, VSS)
   * - Power
     - 70.7 mW
     - 70.8 mW
   * - Placed cells, utilisation
     - 64,172, 47.5%
     - 64,314, 47.6%
   * - Wire, vias
     - 642,597 um, 654,518
     - 642,733 um, 656,604

The worst setup path at SS is still `bp_end_1[5]` to `u_prefetch.read_index[3]`, an input path, and the worst hold at FF is the AXI read-data register behind a counter (`u_csr.counter[12]` to `u_csr.s_axi_rdata[12]`).
The own checks on E7 pass: `make check-clocks` gives `axi_clk` minus `clk` of -9.1 ps at SS and -3.6 ps at FF, `make check-final` 8.0% SLVT of 64,314 cells, `make check-scan` shifts every chain of 6_final.v, and `make check-reset-x` passes on the synthesized netlist.

Not run: `make signoff` as one command from a clean checkout.
A clean clone of 5484365 ran .ci/run with an empty HOME and passed in 1,433 s, then was stopped at the clock tree, since its detailed routing would have shared the 47 GB with E7's.
Its synthesized netlist differed from this checkout's, and a second `make synth` in that clone differed from its first, in the same place: the order of the BUFx2 cells that synthesis puts on assigned nets, and which name each one drives (870 of 366,073 lines, with 518 such cells in every netlist).
A stage is redone from committed files, but not bit for bit, so a clean run would start from an equal design with a different netlist.
A second clean clone, of 9de1427, ran .ci/run (CI3) and then `make signoff` (CL1).
From its own netlist and placement it reached global route with +0.3 ps of setup and +1.7 ps of hold on the flow's estimates, no overflow and 21.7% of the routing resources used, against +0.6 ps, +5.2 ps and 21.5% for G3; its clock-tree stage inserted 2,459 hold buffers where C11 inserted 1,035.
Its detailed routing was stopped when the session ended, so the ECO rounds and the sign-off run of a clean checkout are still to be seen.
