C2: the RTL of the second review through the clock tree
=======================================================

C2 is the flow of commit cd5ad5e (the RTL with the fixes of R16 and R18) with the clock tree stage of commit 0cc6d46, in a build of its own, started while R1 was routing.
It stopped in the clock tree stage.

Synthesis gave 55,887 cells (21,064 um2 with the macros), 71 more than S3, and placement P3 met setup with the same outline:

.. code-block:: text

   Design area 22219 um^2 45% utilization.
   Sequential cell                        9508    3465.72
   Total                                 59954   22219.18
   worst slack max 0.14
   worst slack min -12.86

The tree matched C1: 85 gates sized up, `axi_clk` brought to 420.7 ps against 424.6 ps for `clk` at SS (252.4 and 248.6 ps at FF) by eight buffers.
Setup repair after the tree closed 71 endpoints from -101 ps, all enables of clock gates.
Hold repair then stopped at its limit of 10% of the instances with the macro inputs still short:

.. code-block:: text

   [INFO RSZ-0046] Found 6983 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -129.476 | -117636.164 | u_bank_odd.u_data_1.u_macro/wd_in[62]
    final |       0 |    6261 |            0 |    +3.7% |  -48.648 |  -23818.229 | u_bank_odd.u_data_1.u_macro/wd_in[40]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

C1 needed 6,073 buffers on the RTL before the fixes, just under the limit, so the limit and not the RTL change decided the outcome.
The cause is the same in both: each data macro's clock buffer hangs on the input of a leaf buffer whose registers sit late in the tree, while the fill buffer registers that drive `wd_in` over 1 to 20 um sit early, so every one of the 1,024 data inputs needs 100 ps or more of delay.

Next run: hang each macro's clock buffer one level higher in the tree, which moves the macro clock about one buffer delay earlier, and judge the setup of the macro address paths (the way-replay loop ends there) against the hold buffers saved, before any change of the limit.
Not run past this stage: global and detailed routing and sign-off of this RTL.

C3: macro clocks higher in the tree
-----------------------------------

C3 repeated C1's clock tree stage on C1's placed database, with each macro's clock buffer hung up the ungated tree until its input was clocked 60 ps ahead of the registers' mean at SS (371.0 ps against a mean of 431 ps), so that only the tree, and not the RTL, differed from C1.
Every macro's buffer landed on the input of a second-level buffer of the register tree (353 ps):

.. code-block:: text

   macro u_bank_even.u_data_0.u_macro beside a copy of clkbuf_2_0_0_clk_regs, above leaf clkbuf_leaf_71_clk_regs 62.7 um away, input at 353.1 ps
   [INFO RSZ-0046] Found 6934 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -159.703 | -91258.977 | u_csr.cmd_copy[0]$_DFF_P_/SI
    final |       0 |    6255 |            0 |    +4.4% |  -14.375 |  -1851.773 | u_bank_even.u_tag.u_macro/wd_in[191]
   [ERROR RSZ-0060] Max buffer count reached.

The total hold miss before repair fell from -105.8 ns (C1) to -91.3 ns, but the tag macros, whose inputs come from the F2 row registers beside them, now wanted their clock later, and repair stopped at the limit with -14.4 ps left, where C1 had converged with 6,073 buffers.
The change was reverted, and the limit of hold buffers after the tree was raised from 10% to 15% of the instances, which the 48% utilization leaves room for.
A choice of clock point for each macro by its own input paths, rather than one rule for all ten, is left for later.

C4: the current RTL with a limit of 15%
---------------------------------------

C4 is the clock tree stage of commit f7f63be on P4's placement (the RTL with the R14 fix), with hold repair allowed 15% of the instances.
The trees matched C1 (`clk` 423.1 ps and `axi_clk` 420.6 ps at SS, 244.9 and 252.4 ps at FF), setup repair closed 0.5 ps above zero, and hold repair again stopped at its limit:

.. code-block:: text

   [INFO RSZ-0046] Found 6723 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -143.749 | -130680.234 | u_bank_odd.u_data_1.u_macro/wd_in[49]
    final |       1 |    9456 |            0 |    +5.1% |  -24.389 |    -792.335 | u_ftq.stage_valid[0]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

So the limit is not the cause.
Tracing the tree of C1b up from its clock gates showed why the registers under small gates come late:

.. code-block:: text

   u_way_pred.g_bank\[0\].g_group\[0\].u_gate.u_icg: delaybuf_18_clk <- clkbuf_leaf_8_clk <- delaybuf_25_clk <- delaybuf_27_clk
       <- delaybuf_26_clk <- delaybuf_28_clk <- delaybuf_29_clk <- delaybuf_30_clk <- clkbuf_1_0_0_clk <- clkbuf_0_clk <- clk
   u_miss.g_mshr\[0\].u_gate.u_icg: clkbuf_leaf_14_clk <- delaybuf_11_clk <- ... <- delaybuf_14_clk <- clkbuf_1_1_0_clk <- clkbuf_0_clk <- clk
   u_bank_even.u_gate_data.u_icg: clkbuf_leaf_6_clk <- clkbuf_1_0_0_clk <- clkbuf_0_clk <- clk

The tree builder's latency balancing puts six or seven BUFx12 ahead of each small gate to match the subtree it expects below the large ones, and those branches end 50 to 70 ps after the large ones, about half of the delay it added.
Run C5 builds the tree with half of the balancing delay (`-delay_buffer_derate 0.5`) on P4's placement.

C5 and C6: the balancing chains
-------------------------------

C5 built the tree on P4's placement with `-delay_buffer_derate 0.5`.
The tree builder still inserted the same 47 delay buffers, and the insertion delays and the hold misses before repair were those of C4 to the picosecond, so the option does not reach these chains; it was taken out again.

C6 took every second buffer out of each chain of delay buffers after the tree was built (`remove_buffers` with the names; odb's own instance removal stopped OpenROAD with an assertion).
Chains branch, so 11 of the 48 came out, and the mean insertion of `clk` at SS fell from 423.1 to 411.1 ps.
Hold before repair improved by a third, but repair then ended further from zero:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints before repair
     - Worst and total before repair
     - Buffers
     - Worst and total after repair
   * - C4
     - 6,723
     - -143.7 ps, -130.7 ns
     - 9,456 (limit)
     - -24.4 ps, -0.79 ns
   * - C6
     - 6,335
     - -113.6 ps, -80.2 ns
     - 9,456 (limit)
     - -40.7 ps, -12.1 ns

In C6 the worst misses left were scan inputs (`u_bank_even.replay_line[25]`/SI), where the chain's previous register sits under another branch of the tree.
The chains were stitched by position before the tree existed, so a chain step often crosses from an early branch to a late one, and each such step needs several hold buffers on a path that has none of its own logic.
The next change is to order each chain again after the tree by its leaf buffers, so that neighbours on a chain share a leaf, and then to judge the remaining hold repair; C6's chain removal was not kept.
