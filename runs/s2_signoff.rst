S2: sign-off after the ECO round
================================

S2 is `signoff run signoff/ifu.toml --record` in full on E5's database, built in this checkout by `make build/flow/6_final.gds` (the final stage reading E5's DEF) from the files of commit 187c6da, and it wrote runs/signoff.csv.
It took 20 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL ifu (not signed off): 24 passed; failed: slack, record; open: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

`slack` and `record` failed only on rows of signoff/pending that S1 had needed and that nothing failed under any more (both hold rows and the record row); those rows were removed and `signoff run --only slack,record` made again on the same database (S2b).

Worst paths by mode and corner
------------------------------

.. code-block:: text

   setup/func/SS   0.014701 ns   bp_start_1[0] to u_prefetch.read_index[3]$_SDFFE_PN0P_/D
   setup/func/TT   0.18232 ns    bp_start_1[0] to u_prefetch.read_index[3]$_SDFFE_PN0P_/D
   setup/func/FF   0.25695 ns    l2_req_ready to u_miss.u_gate_request.u_icg/ENA
   setup/shift/SS  4.9106 ns     rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   setup/shift/TT  5.1901 ns     rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   setup/shift/FF  5.3439 ns     rst_n to u_ftq.g_entry[2].u_gate.u_icg/ENA
   hold/func/SS    0.007079 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/func/TT    0.009768 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/func/FF    0.001335 ns   u_csr.counter[7]$_SDFF_PP0_/QN to u_csr.s_axi_rdata[7]$_SDFF_PN0_/D
   hold/shift/SS   0.007079 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/shift/TT   0.009768 ns   scan_in[4] to u_miss.g_buffer[1].g_slot[1].data_q[172]$_DFF_P_/SI
   hold/shift/FF   0.003669 ns   u_bank_even.f2_data[106]$_SDFF_PN0_/QN to u_line_out.line_even_data[106]$_SDFF_PN0_/D

Setup and hold are met in both modes at every corner; total negative slack is zero throughout.

.. list-table:: S1 against S2
   :header-rows: 1

   * - Figure
     - S1 (R3)
     - S2 (E5)
   * - Setup, `func` SS
     - +9.4 ps
     - +14.7 ps
   * - Hold, `func` FF
     - -12.2 ps, 4 endpoints
     - +1.3 ps
   * - Hold, `shift` FF
     - -4.4 ps, 2 endpoints
     - +3.7 ps
   * - Port skew, `clk`
     - 56.3 ps
     - 56.7 ps (58.8 allowed)
   * - Clock slew at TT
     - 99.8 ps, 75 pins over 60
     - 99.8 ps, 75 pins over 60
   * - Data slew at SS
     - 4 pins over 0.32 ns
     - 4 pins over 0.32 ns
   * - Router markers in the check
     - the check's router stops on the LEF
     - the same
   * - DRC deck
     - 0 (103 windows)
     - 0 (103 windows)
   * - IR drop
     - 2.69%
     - 2.69% (18.8 mV)
   * - Power
     - 70.7 mW
     - 70.7 mW
   * - Utilisation
     - 47.5%
     - 47.5%

Own checks on the same database: `make check-scan` passes on 6_final.v (every chain shifts through), `make check-clocks` gives `axi_clk` minus `clk` of -12.1 ps at SS and -4.2 ps at FF, and `make check-final` passes with 8.0% SLVT of 64,172 cells.
`make check-reset-x` passed on the synthesized netlist of this session.
S2b then read:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 152 s
   PASS  record       4 of 4 items passed, 0 s

`make views` then wrote the hand-off views from E5's final database, one session a corner: ifu_slow.lib, ifu_typical.lib and ifu_fast.lib (2,736 pins each), ifu.lef, ifu.spef, ifu.v, ifu_func.sdc, pin_order.csv and ifu.gds in build/views.
