S1: the first full sign-off run
===============================

S1 is `signoff run signoff/ifu.toml` in full on R3's routed database, read by the final stage straight from R3's DEF and streamed by scripts/stream_gds.py of commit 5bdd0d8.
It ran from a second checkout of the flow of 94345a5 outside the project folder, so its `lock` check found no locked copy and reported N/A; `signoff lock` passes in the project.
The run took 26 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL ifu (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Worst paths by mode and corner
------------------------------

Setup and hold from the `slack` check, with extracted parasitics, 5% OCV and the SRAMs' typical views (their paths are estimates):

.. code-block:: text

   setup/func/SS   0.009436 ns   u_bank_even.f2_frame[33]$_SDFF_PN0_/QN to u_miss.g_mshr[1].u_gate.u_icg/ENA
   setup/func/TT   0.1821 ns     bp_start_1[0] to u_prefetch.read_index[3]$_SDFFE_PN0P_/D
   setup/func/FF   0.25718 ns    l2_req_ready to u_miss.u_gate_request.u_icg/ENA
   setup/shift/SS  4.9119 ns     rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   setup/shift/TT  5.191 ns      rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   setup/shift/FF  5.3446 ns     rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   hold/func/SS    0.006929 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/func/TT    0.007645 ns   u_miss.fill_q_addr[0]$_SDFF_PN0_/QN to u_bank_even.f2_row[249]$_SDFF_PN0_/SI
   hold/func/FF   -0.012182 ns   u_csr.inject_parity[0]$_SDFFE_PN0P_/QN to u_bank_even.u_tag.u_macro/wd_in[229]; 4 of 20727 endpoints miss, by 0.02894 ns in all
   hold/shift/SS   0.006929 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/shift/TT   0.007645 ns   u_miss.fill_q_addr[0]$_SDFF_PN0_/QN to u_bank_even.f2_row[249]$_SDFF_PN0_/SI
   hold/shift/FF  -0.004449 ns   u_miss.g_buffer[0].g_slot[0].data_q[144]$_DFF_P_/QN to u_bank_even.u_data_3.u_macro/wd_in[16]; 2 of 20727 endpoints miss, by 0.004936 ns in all
   output_setup/func/SS  0.1969 ns   u_line_gen.g_odd_line[27]$_SDFF_PN0_/QN to tlb_odd_req_vpn[0]
   output_hold/func/FF   0.014226 ns u_line_out.line_odd_data[83]$_SDFF_PN0_/QN to line_odd_data[83]

Setup is met in both modes at every corner, with 9.4 ps to spare at SS on the enable of an MSHR clock gate.
The hold misses are all on macro write-data inputs, whose 50 ps hold requirement sits on a typical-only view; the ECO stage's own estimate on R3's SPEF had found 20 such endpoints and repaired them with 14 delay cells, but its routing did not finish before S1.

Clocks and electrical
---------------------

.. code-block:: text

   port_skew/func/SS/clk  0.056341 ns (at most 0.0588), u_ftq.commit_info_valid[1]$_SDFF_PN0_/CLK at 0.4092, mean 0.3528; 0 of 2465 port registers over
   slew/func/TT           99.754 ps (at most 60), u_ftq.g_entry[18].start_q[31]$_SDFF_PN0_/CLK; 75 of 9508 pins over
   slew/func/SS           4 pins over; worst output11916/A 0.3377 ns (at most 0.32), u_fill_pipe.fill_out[159]$_DFF_P_/D 0.3334 ns (at most 0.32)

The port registers sit within the 5% bar thanks to C11's balancing step, with 2.5 ps to spare on the same FTQ register that was 88 ps late in C7.
Of the 75 clock pins over 60 ps of slew, 73 are start-address registers of FTQ entries (`u_ftq.g_entry[*].start_q`) and 2 the `axi_rst_n` synchroniser (66.6 ps).
The worst sits on a leaf net behind the clock gate of entry 18 that a BUFx12 drives with 10 loads, so the load alone does not explain the edge; the leaf's wire and input slew were not traced in this session.

Layout checks
-------------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 151011 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR routing      6 of 7 items passed
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

Power on the workload was 70.7 mW (52.5 mW macros, 5.3 mW clock, 1.4 mW leakage), and the static drop 2.69% (18.8 mV), fed only at the M7 pin shapes (32 for VDD, 28 for VSS), against 3%.
IR1's figure of 4.98% came from the project's own estimate (scripts/ir_estimate.tcl, default activity, 77.6 mW, on placement); sign-off's analysis replaces it.
The routing check's opens, shorts, inside, platform and top-layer items pass; its rules item needs OpenROAD's router, which refuses a technology whose V9 has no via.

After S1, flow/views.tcl wrote the hand-off views from the same final database in the same second checkout, one session a corner: ifu_slow.lib, ifu_typical.lib and ifu_fast.lib (2,736 pins each), ifu.lef (2,736 pins on M4 to M7), ifu.spef, ifu.v, ifu_func.sdc, pin_order.csv and ifu.gds.
Not made here: the ECO stage's result and a sign-off run on it.
