VM3: the timing models on the extracted wires
=============================================

VM3 wrote the timing models of all three corners with flow/views.tcl and compared them with scripts/check_timing_model.tcl, on the same database as VM2 (CL4's 5_2_detail_route.odb as build/flow/6_final.odb, before the ECO rounds), in a build folder of its own, on 4 to 6 threads beside CL5.
It started as a trace of VM2's uniform input hold pessimism and found that every view session had timed the block without its wires.

Cause
-----

flow/views.tcl and the block side of scripts/check_timing_model.tcl ran `extract_parasitics` and then timed in the same one-corner session.
The timer never took up the extraction there:

.. code-block:: text

   Found 66598 unannotated drivers.
   Net clk
    Pin capacitance: 6.191-6.783
    Wire capacitance: 0.000

After the same extraction was written as SPEF and read back, 1,050 drivers were left unannotated (ports and cells with no load, and the tree's dummy loads) and `clk` had 7.90 fF of wire.
`decode_stall` read -11.73 ps of hold at FF without the wires and +31.80 ps with them.
So VM1's and VM2's figures, the models of release 1.0 and the model check all rested on pin loads alone, and the check passed because both of its sides lacked the same wires.
The routed branch of scripts/check_port_clocks.tcl had the same fault; the flow runs that check on the tree stage, on placement estimates, so no figure of C9 or C10 depends on it.

With the wires read back, the late-only model that write_timing_model gives failed at FF on every output by 23.5 to 27.2 ps of hold optimism.
Three more faults showed once the wires were there:

- The SDC's BUFx2 on `clk` drives 14.7 fF of routed net, and the timer folds that delay (21.0 ps early, 24.2 ps late at FF) into the edges from the port to its loads. write_timing_model keeps it in every clock-to-output arc, and the check arcs took it in through the clock latency, so the chip's timer, which drives the model's pin itself, counts it twice.
- write_timing_model adds the SDC's 4 fF port load to each input pin's capacitance (`decode_stall` 4.83 fF against 0.83 fF of wire and pin) and to the load of each output arc, so the neighbour's load is counted twice as well. Setting the port loads to 0 has no effect, and a new load is used only after the parasitics are read again, because the timer keeps the loads it reduced them with.
- The data part of each check arc was counted from the port, and with the driver delay folded into the port's edges it held the input's driver too.

Fix
---

5bcbc44 reads the extracted wires back through SPEF in every view session, in the model check and in the port window check.
Before the model is written, flow/views.tcl measures the driver delay of each clock port as the chip's timer gives it at a lumped pin: the port net's parasitics are replaced by one capacitance equal to its whole load (`sta::set_pi_model` with an Elmore delay of 0 to each load), and the arrival at the loads is read (17.19 ps early at FF, equal to the wrapper's 17.19 ps).
That delay comes off the clock side of every check arc and every clock-to-output and clock-tree arc.
The data part of a check arc is counted from the port's first load on the path.
The ports' loads are set to 0.0001 fF and the parasitics read again before write_timing_model.

A first try subtracted the arrival at the nearest load instead, which holds the wire of the clock port's net as well; the models then read 5.2 ps more input hold slack than the block at FF, so the lumped delay was taken.

Results
-------

.. list-table:: Model slack minus block slack at FF (VM3), median (range) in ps, over ports with timing on both sides
   :header-rows: 1

   * - Model
     - Ports
     - Setup
     - Hold
   * - write_timing_model alone, late only (the kind of model of release 1.0)
     - 955 inputs
     - +21.4 (-2.7 to +40.4)
     - +3.4 (-3.3 to +36.9)
   * - the same
     - 1,745 outputs
     - -11.4 (-11.4 to -7.7)
     - +19.3 (+12.7 to +27.8)
   * - 5bcbc44, both libraries
     - 955 inputs
     - +0.1 (0.0 to +26.9)
     - +0.1 (-22.2 to +0.6)
   * - the same
     - 1,745 outputs
     - +2.7 (+2.7 to +3.1)
     - -2.4 (-2.8 to -2.4)

At TT the inputs read +0.1 (0.0 to +25.2) for setup and +0.1 (-20.9 to +0.9) for hold, and the outputs +3.9 and -3.4; at SS the outputs read +5.4 (+5.3 to +6.3) and -5.1, and the check passed with no port outside its tolerance.
A positive difference is optimistic.
The hold side is at most 0.9 ps optimistic at any port and corner measured, and all three models pass:

.. code-block:: text

   slow: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared
   PASS timing model ifu_slow.lib at slow
   typical: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared
   PASS timing model ifu_typical.lib at typical
   fast: 5400 port checks compared, 0 outside the tolerance, rst_n and axi_rst_n not compared
   PASS timing model ifu_fast.lib at fast

The bad inputs still fail: the late-only model at FF with 2,232 port checks outside (`bp_ready hold: 127.2 ps in the block, 147.1 ps in the model (+19.8, limit 3.0)`), and the slow model read at FF with 5,099.
The standalone SDCs of both modes and the abstract passed their checks.

Limits
------

264 inputs read more than 5 ps more setup slack in the model than in the block, up to 25.4 ps at SS and 26.9 ps at FF (`bp_start_0[16]`), with their hold as much pessimistic: 180 of them are `lsu_fill_in` bits and 74 are `bp_start_0` and `bp_start_1` bits, whose port nets run far inside the block.
Their data part starts at the first load, so the wire of the port's own net is left out of the arc.
All of them are inside the check's setup tolerance of 10% of the path plus 5 ps.
Counting the data from the port with the lumped driver delay of each input taken off, as for the clocks, was written and not finished in this session, so these models keep the limit, and doc/integration.rst gives it.

The outputs read 2.7 ps (FF) to 5.4 ps (SS) early in the model at every output, which is optimistic for setup and pessimistic for hold; the cause was not traced.

Not covered
-----------

The models were measured on the database before the ECO rounds and not on a signed-off one.
`make views`, `make check-views` and `make check-views-bad` were not run as make targets, for the reason given in VM2; the sessions and checks were run with their recipes' commands and variables, and the other bad inputs of `make check-views-bad` were not run again.
The reset ports' arcs were not measured again.
