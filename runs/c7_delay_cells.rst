C7 to C10: hold repair with delay cells
=======================================

C4 to C6 showed that hold repair after the tree ran out of buffers on the current RTL whatever was done to the tree.
Each macro input and each scan step between branches needs 50 to 140 ps at FF, and the only buffers that repair could use were BUFx2 and larger, at about 13 ps each.
The kit's HB delay cells give about 34 ps (HB4xp67 at FF, smallest load) for a fifth more area than a BUFx2, but the platform's `*xp*` pattern bars them.
From C7 on they are freed for hold repair alone and barred again after it (flow/hold.tcl), in the tree, shift-mode and global-route stages.

All four runs start from the same placement of the current RTL (P5, from synthesis at commit 3c7bf89 with the hold and route changes of this record), run with the same tree settings as C4, and differ only as the table says.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold endpoints before repair
     - Worst and total before repair
     - Buffers added
     - Setup after repair
   * - C4
     - BUFx2 and larger only (earlier placement)
     - 6,723
     - -143.7 ps, -130.7 ns
     - 9,456, stopped at the limit with -24.4 ps
     - +0.5 ps
   * - C7
     - HB cells freed for hold repair
     - 6,857
     - -107.2 ps, -93.0 ns
     - 835, met with the 10 ps margin
     - +0.1 ps, -0.2 ps after legalisation
   * - C8
     - C7 with `-balance_levels`
     - same as C7 to the picosecond
     - 
     - 835
     - same
   * - C9
     - C7 with `-balance_levels -no_insertion_delay`
     - 6,163
     - -190.9 ps, -54.7 ns
     - 6,357
     - -63.3 ps, 11 endpoints
   * - C10
     - C7 with each scan chain ordered again by leaf net after the tree
     - 2,953
     - -105.3 ps, -77.8 ns
     - 866
     - +0.2 ps

C7's stage log after legalisation:

.. code-block:: text

   [INFO RSZ-0046] Found 6857 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -107.166 | -92985.617 | u_csr.increment_q[10]$_SDFF_PN0_/SI
    final |     125 |     835 |            0 |    +3.2% |  10.001 |   0.000 | u_line_out.line_even_data[154]$_SDFF_PN0_/D
   Design area 23513 um^2 47% utilization.
   worst slack max -0.22
   worst slack min 9.93
   insertion at slow: clk 407.5 axi_clk 398.0 ps
   insertion at fast: clk 235.4 axi_clk 239.0 ps

The delay cells, and not the tree, decided the outcome, so C7 is the flow from here on.
C10 cut the scan steps that cross between leaf nets from 7,193 to 1,698 and the hold endpoints by more than half, but with delay cells those steps cost one cell each, and it needed more buffers than C7 in all; the reordering was not kept.
A first try of C10 ordered each chain from its scan_in port nearest first, ended chain 5 in the middle of the block, and missed setup on `scan_out[5]` by 143 ps in the functional mode.
C8 shows that `-balance_levels` does not change this tree, and C9 that the tree without insertion delays is worse for both setup and hold.

Clock arrival at the port registers
-----------------------------------

Sign-off holds registers on port paths to within 5% of the period of the mean arrival (58.8 ps for `clk`).
On C7's tree at SS (placement parasitics) most registers lie within 40 ps of the mean of 407.5 ps, but a few leaf nets come 45 to 88 ps late:

.. code-block:: text

   u_ftq.commit_info_valid[1]   +87.6     leaf 78 on clkbuf_3_4_0_clk_regs
   u_line_gen.stall_q           +87.4     leaf 78
   u_ftq.head[0]                +82.9     leaf 77
   u_csr.increment_q[2]         +82.4     leaf 42 on clkbuf_3_7_0_clk_regs
   u_line_out.line_odd_valid    +56.7     leaf 47
   u_fill_pipe.fill_out[153]    +47.3     leaf 26 on clkbuf_3_3_0_clk_regs

Every leaf of the ungated register tree was late, by 22 to 88 ps, while the registers behind clock gates lay around the mean.
The tree builder had put a chain of five BUFx12 (delaybuf_34 to delaybuf_38) ahead of the ungated tree to match the gated branches, and overshot.
Splitting the most loaded third-level buffers, tried first on C7's database, moved no register by more than 2 ps, since the wire to a copy was as long as the one it replaced.

C11: one balancing buffer out
-----------------------------

C11 is C7 with a step in flow/cts.tcl that takes buffers out of that chain while the ungated registers' mean lies more than half a buffer's delay after the overall mean.
One came out:

.. code-block:: text

   balancing buffer delaybuf_34_clk out: ungated registers 2.1 ps from the mean at SS, 41.3 before
   insertion at slow: clk 387.2 axi_clk 374.9 ps
   insertion at fast: clk 226.1 axi_clk 225.3 ps
   [INFO RSZ-0046] Found 6426 endpoints with hold violations.
    final |     119 |    1035 |            0 |    +2.9% |  10.001 |   0.000 | u_line_out.line_even_data[154]$_SDFF_PN0_/D
   worst slack max -0.24
   worst slack min 9.64

Every register now lies within 48.5 ps of the mean at SS (`u_ftq` from -23.7 to +48.5 ps, `u_line_gen.stall_q` +48.3 ps) and within 41.3 ps at FF, against 58.8 ps allowed, for 200 more hold buffers than C7.
C11 replaced C7 for global and detailed routing.
C11 and G3 ran in a second build folder with the same scripts, while R2 used the project's; their databases were then copied into build/flow with stamps of the same inputs' hashes, so that make continued from them.

G2: global route of C7
----------------------

G2 is flow/global_route.tcl on C7's database after the shift-mode stage (225 more hold buffers on scan paths at FF), with the M3 adjustment raised from 0.30 to 0.45.
In R1, M3 carried a third of the wire and most of the shorts that the router still had after its second iteration, while M5 used 17% and M7 2% of their resources.
With the higher adjustment M3 demand fell from 370,058 to 317,543 and M5 rose from 164,172 to 208,101, with no overflow:

.. code-block:: text

   M2              681972        223818           32.82%             0 /  0 /  0
   M3              756080        317543           42.00%             0 /  0 /  0
   M4              965967        210365           21.78%             0 /  0 /  0
   M5              959910        208101           21.68%             0 /  0 /  0
   M6              891389        147828           16.58%             0 /  0 /  0
   M7              975363         20153            2.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 764073 um

On global-route parasitics setup read -46.8 ps and hold -11.9 ps before repair.
Repair inside the incremental route took setup to +0.6 ps (43 cells resized, 17 buffers) and hold to +5.1 ps (158 buffers), and after the incremental route the stage's own report read:

.. code-block:: text

   Design area 23624 um^2 48% utilization.
   worst slack max 0.59
   worst slack min -7.50

G3: global route of C11
-----------------------

G3 is the same global-route stage on C11's database, after the shift-mode stage.
The route has no overflow (21.5% of the resources, 760,743 um), and repair left both corners positive for the first time at this stage:

.. code-block:: text

   [INFO RSZ-0046] Found 306 endpoints with hold violations.
    final |       0 |     273 |            0 |    +0.1% |   5.192 |   0.000 | u_bank_even.u_data_0.u_macro/wd_in[54]
   Design area 23559 um^2 48% utilization.
   worst slack max 0.59
   worst slack min 5.19

Detailed routing of G2 (run R2, 14 threads) was stopped in its first iteration, 25 minutes in, when G3 was ready; G3 went to detailed routing in its place.
