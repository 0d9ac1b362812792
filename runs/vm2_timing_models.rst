VM2: the early side of the timing models
========================================

VM2's figures were taken without the extracted wires, which the view sessions did not read (runs/vm3_model_wires.rst), and VM3 replaces them.

VM2 wrote the timing models of all three corners with flow/views.tcl as committed with this record and compared each with the block's own timing through scripts/check_timing_model.tcl.
The database was CL4's detailed-routed 5_2_detail_route.odb, copied to build/flow/6_final.odb, so the figures are from the database before the ECO rounds and not from the signed-off one.
The same scripts measure the signed-off database when it exists.

Cause
-----

write_timing_model sets the SDC's derates aside while it builds the model, so every arc it writes is nominal.
Setting the late derate to the early values (0.95) before the command, or to 1.0, gave a model byte for byte equal to the default one at FF.
Each clock-to-output arc follows the latest path to the output, and each setup or hold arc is the nominal clock arrival at the register against the nominal data delay.
The chip's timer derates the clock-to-output arcs as it does any cell's delay, which is why setup at the outputs agreed with the block, but it does not derate check arcs (a derate without `-cell_check` leaves them alone).
So the models were optimistic in three places: hold at the outputs by the spread between the latest and earliest path, hold at the inputs by 5% of the clock and data delays, and setup at the inputs by the same 5%.
The last was hidden in VM1's summary, which gave the median over all ports, most of them outputs.

VM1's summary also counted ports unconstrained in both the block and the model as a difference of NaN, which upsets the sort, so its maxima and some medians were a few picoseconds off.
The release 1.0 figures below are those of VM2 with such ports left out.

Fix
---

flow/views.tcl keeps write_timing_model's own output in build/flow (ifu_<corner>_late_only.lib) and writes two libraries of the corner from it.
The check arcs of both are written again from the block's own derated paths: for each input and edge, the worst over the registers it reaches of late data against the early clock for setup, and of early data against the late clock for hold, counted from the pin after the driving cell as write_timing_model counts them.
With the derates unset, the same procedure gave write_timing_model's own values within 1.7 ps (median -0.1 ps) on all 3,822 check values at FF.
ifu_<corner>.lib keeps the clock-to-output arcs of the latest path, and ifu_<corner>_early.lib has each of them moved earlier by the output's spread, the latest minus the earliest nominal arrival (median 7.3 ps and at most 16.1 ps at FF).
The two must be read as the maximum and minimum library of the corner (`read_liberty -max` and `-min` in OpenSTA).
A twin arc from the earliest path in the same file was tried first, but OpenSTA used only the first of two arcs with the same pins and type, and hold at the outputs did not move.

Each views session now takes about 7 minutes at FF against 1.5 before, because each input is traced once for each edge and each output once for each side.

Results
-------

.. list-table:: Model slack minus block slack over 2,700 ports each side (VM2), median / min / max in ps
   :header-rows: 1

   * - Corner
     - Model
     - Setup
     - Hold
   * - SS
     - release 1.0 (late only)
     - 0.0 / 0.0 / +44.7
     - +15.3 / +6.5 / +32.5
   * - SS
     - VM2, both libraries
     - 0.0 / -6.7 / +5.1
     - 0.0 / -8.0 / 0.0
   * - TT
     - VM2, both libraries
     - -1.4 / -4.6 / +3.3
     - +1.2 / -5.3 / +1.2
   * - FF
     - release 1.0 (late only)
     - -1.5 / -1.5 / +24.1
     - +8.2 / +3.5 / +16.7
   * - FF
     - VM2, both libraries
     - -1.5 / -3.3 / +2.2
     - +1.4 / -3.7 / +1.4

A positive difference is optimistic, and release 1.0's model was not measured at TT.
The hold side is now never more than 1.4 ps optimistic at any port, against 16.7 ps at FF and 32.5 ps at SS before, and the setup side at the inputs, 44.7 ps optimistic at SS before, is within 5.1 ps.
The input hold arcs read less slack than the block by nearly the same amount at every input (median 3.5 ps at FF, 5.0 at TT and 6.9 at SS), and the input setup arcs a little more (median 1.9, 2.3 and 3.2 ps).
The offset grows with the corner's delays and has opposite signs for setup and hold, as a clock arrival counted twice at the model's clock pin would, but it was not traced further.

The check now holds hold to 3 ps on the optimistic side, and keeps 10% of the port's path plus 5 ps for setup and for the pessimistic side of hold.
On the delivered models it printed::

   slow: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared (build/checks/timing_model/slow.rpt)
   PASS timing model ifu_slow.lib at slow
   typical: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared (build/checks/timing_model/typical.rpt)
   PASS timing model ifu_typical.lib at typical
   fast: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared (build/checks/timing_model/fast.rpt)
   PASS timing model ifu_fast.lib at fast

and on release 1.0's late-only model at FF, read alone as `make check-views-bad` reads it, where every one of the 2,700 ports failed on hold and none on setup::

   fast: 5400 port checks compared, 2700 outside the tolerance, rst_n and axi_rst_n not compared (build/checks/timing_model/late_only/fast.rpt)
     bp_ready hold: 70.3 ps in the block, 79.7 ps in the model (+9.4, limit 3.0)
     decode_stall hold: -11.7 ps in the block, -6.2 ps in the model (+5.5, limit 3.0)
     l2_fill_beat hold: 17.0 ps in the block, 21.1 ps in the model (+4.1, limit 3.0)
   FAIL timing model ifu_fast.lib at fast

The resets are still listed and not compared.
The new models read these setup slacks in excess of the block's latency-free bound (model minus block):

.. list-table:: Reset ports, setup slack of the model minus the block's (VM2)
   :header-rows: 1

   * - Corner
     - `rst_n` (ps)
     - `axi_rst_n` (ps)
   * - SS, release 1.0
     - +264.2
     - +331.5
   * - SS
     - +250.2
     - +309.6
   * - TT
     - +184.8
     - +225.6
   * - FF, release 1.0
     - +156.4
     - +190.4
   * - FF
     - +148.0
     - +178.2

The derates took 8 to 22 ps off, and the rest is the clock insertion that the setup arc credits against a bound that ignores it.

Not covered
-----------

`make views`, `make check-views` and `make check-views-bad` were not run, because their stamps would rebuild the flow from synthesis on this machine.
The view sessions and the checks were run with the same commands and variables as their recipes, the two bad inputs of the timing model included, and the other bad inputs were not run again.
The chip's own timer was not run on the models.
PrimeTime and other timers were not tried with the two libraries, and the integration notes give OpenSTA's commands only.
The uniform pessimism of the input hold arcs was not traced to its cause.
