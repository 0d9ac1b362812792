C1: clock trees, macro clocks and hold repair
============================================

C1 is the clock tree stage (`flow/cts.tcl`) and the shift-mode hold stage (`flow/shift_hold.tcl`) of commit f79ce82 on the placed database of P2, with the scan stitch fixed so that no tie drives a net named after a `scan_out` port.
Setup is at SS and hold at FF, with placement parasitics and clock wires estimated on M5.

Three trees were built before the one that was kept.
In each, the macros' clock pins were taken off the clock net before the tree was built.

.. list-table::
   :header-rows: 1

   * - Try
     - Macro clock
     - Worst hold before repair (FF)
     - What it showed
   * - C1a
     - pin joined to the nearest leaf net that clocks registers
     - -183 ps, fill buffer register to `wd_in` of a data macro
     - three or four macros (25 fF each) on one leaf net 16 to 63 um long; the macro clock came 177 ps after the register's
   * - C1b
     - a copy of the nearest leaf buffer beside each macro, on that buffer's input
     - -130 ps on the same path
     - the macros now follow their leaves, but registers under different clock gates spread from 233 to 308 ps at FF
   * - C1 (kept)
     - as C1b, with all 85 clock gates sized from ICGx1 to ICGx4
     - -128 ps, 7,014 endpoints
     - the spread is smaller; the remainder is left to hold repair

The spread in C1b, by clock gate at FF (mean latency of each gate's registers), ran from 236 ps under the data-register gates of 512 registers to 290 to 305 ps under the way-predictor and MSHR gates of 16 to 46 registers.
Of the hold misses in C1b, 1,442 were macro inputs (the bulk of the negative slack), 2,197 scan inputs, 263 register inputs from ports and 429 register-to-register paths.

axi_clk's tree is brought to the insertion delay of clk by BUFx8 buffers at its root, so the two trees end together, as the port alignment of the two clocks calls for.
Nine buffers were added:

.. code-block:: text

   insertion clk 435.1 axi_clk 234.1 ps at SS, 0 buffers
   insertion clk 435.1 axi_clk 396.8 ps at SS, 7 buffers
   insertion clk 435.1 axi_clk 419.4 ps at SS, 8 buffers
   insertion clk 435.1 axi_clk 442.1 ps at SS, 9 buffers
   insertion at slow: clk 435.1 axi_clk 444.1 ps
   insertion at fast: clk 254.9 axi_clk 266.2 ps

Setup repair after the tree, with the SDC read again so that port budgets count from the mean arrival, and hold repair at a 10 ps margin:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS   |  EnTNS  | Viol
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -74.637 | -2020.6 |   99
  final |       1 |      37 |       12 |      0 |   2 | +0.0% |   0.356 |     0.0 |    0
  [INFO RSZ-0046] Found 7014 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -127.744 | -105833.859 | u_bank_odd.u_data_1.u_macro/wd_in[44]
  final |       0 |    6073 |            0 |    +4.8% |   10.002 |       0.000 | u_ftq.g_entry[15].info_q[15]$_SDFF_PN0_/SI
  Design area 23771 um^2 48% utilization.

The worst setup endpoints before repair were the enables of the FTQ's clock gates, which see the gate's own early clock.

The functional SDC holds `scan_en` low, and both scan ports are constant in every mode, so no repair had seen their nets: `scan_en` alone drove all 9,474 scan registers, which global routing reported (GRT-0281).
The shift stage lifts the case analysis on both ports for `repair_design`, which put 171 buffers on four nets, and then repairs hold with the shift SDC alone: 7 endpoints, the worst -21.3 ps on the `axi_rst_n` synchroniser, took 4 buffers.

Not yet done here: a check of clock slew at the macros' pins, and the spread of latency at port registers, which sign-off judges on extracted parasitics.
