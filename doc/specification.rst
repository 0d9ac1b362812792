Iasi-IFU specification
======================

Iasi-IFU is the decoupled instruction fetch unit of one core of a 96-core server processor.
It takes fetch blocks from the branch predictor into a fetch target queue (FTQ), turns the queue's entries into line reads of a 32 KB, 4-way instruction cache split into an even and an odd bank, and sends up to two untrimmed 64-byte lines per cycle north to the predecoder.
Misses and prefetches go south to the L2 as requests, and fills come back as two 256-bit beats.
The L2's 288-bit fill bus to the load-store unit crosses the block through one register stage.

The block is one flat level, `ifu`, built on ASAP7 with M8, M9, V7 and V8 removed, so it routes and feeds its grid on M1 to M7.
It runs at 850 MHz at the slow corner (SS, 0.63 V, 100 C).
Its ports and registers are specified in :doc:`interface`, the units as built in :doc:`microarchitecture`, the layout in :doc:`floorplan`, and the protocol models in :doc:`models`.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock `clk`
     - 1.176 ns (850 MHz) at SS 0.63 V 100 C with 5% OCV; hold also at FF; uncertainty 35 ps setup, 8 ps hold
   * - Control clock `axi_clk`
     - 2.352 ns (425 MHz), divided by two outside the block, synchronous to `clk`
   * - Modes
     - `func`, and `shift` (scan shift) at 100 MHz; full scan and clock gating throughout
   * - Port budgets, `func` (input / output delay)
     - West 530 / 470 ps, north 470 ps out, south 640 / 590 ps, pass-through 590 ps each side, east 940 / 940 ps
   * - Outline
     - 2:1 rectangle, long edges north and south, 46% starting utilization, fixed at RTL freeze
   * - Layers
     - M1 to M7; nothing above M7 in the routed database or the GDS
   * - Static IR drop
     - 3% per rail, with 3 mW per data macro and 2 mW per tag macro
   * - Threshold voltage mix
     - SLVT at most 25% of cells; LVT open
   * - Throughput
     - 128 bytes per cycle when the two oldest pending lines fall in opposite banks and hit their predicted ways
   * - Redirect to first line
     - At most 5 cycles, from the redirect at the pin to the first line on the north pins
   * - Size
     - About 48,000 standard cells and ten SRAM macros; `FTQ_DEPTH` from 24 to 48 moves it most. At 32 entries the first synthesis gave 55,431 logic cells and at 24 entries 47,369, buffers and ties aside, so `FTQ_DEPTH` is 24

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - FTQ
     - `ifu_ftq`
     - Circular queue of `FTQ_DEPTH` entries in flops. Two enqueues per cycle, tail rollback on a redirect, head advance on commit, fetch and prefetch positions
   * - Line generation
     - `ifu_line_gen`
     - Takes the two oldest unfetched entries, or the enqueue at the pins, cuts them into lines, and registers at most one line per bank per cycle in program order, across a taken branch
   * - Way predictor
     - `ifu_way_pred`
     - 2 bits per set per bank in flops (64 sets by 2 banks), written on a replay and on a fill
   * - Bank
     - `ifu_bank`, two copies
     - Address select, four data macros and one tag macro, tag and frame registers, replay register, compare, parity, hit encode and predicted-way check
   * - Line output
     - `ifu_line_out`
     - Output registers of the two north slots
   * - Miss unit
     - `ifu_miss`
     - Eight miss registers, L2 requests, the two-beat fill buffer of each bank, tag read-modify-write and the invalidation sweep
   * - Prefetcher
     - `ifu_prefetch`
     - Walks FTQ entries ahead of the fetch position and probes the tags in idle bank cycles
   * - Control registers
     - `ifu_csr`
     - AXI4-Lite slave on `axi_clk` with control, command, error-injection and status registers; counters and sticky status on `clk`
   * - Fill pass-through
     - `ifu_fill_pipe`
     - 288 registers on `clk`, with no reset and no clock gate
   * - Wrappers
     - `ifu_data_ram`, `ifu_tag_ram`, `ifu_clock_gate`, `ifu_reset_sync`
     - The only modules that name kit cells or macros

Prefetching follows the fetch-directed scheme that the Skia paper describes in its introduction: the FTQ holds the predicted path, and the prefetcher requests its lines ahead of fetch.
Lines leave untrimmed because the predecoder looks for branches in the bytes outside the fetch block, as Skia's "shadow branches" section explains.

Fetch blocks and the FTQ
------------------------

A fetch block is a start virtual address and the offset of its last byte, at most 64 bytes long, so it touches one or two lines.
An FTQ entry holds the start address (48 bits), the end offset, the taken flag, and the 64-bit predictor field that returns to the predictor at commit.
The queue has 24 entries.
The queue has four positions: the head (oldest uncommitted entry), the fetch position (entry and line of the next demand line), the prefetch position, and the tail.
`bp_ready` falls while fewer than four entries are free, so the cycle after it falls still has room for two blocks.
While it is low, a redirect may bring no more blocks than it discards, so the enqueue that comes with a redirect has room however many redirects follow.
After a reset the queue is empty and `bp_ready` stays low until the sweep ends, so no redirect can bring a block before every tag row has been written.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - G
     - Line generation registers each bank's next line, from the FTQ or, for an enqueue at the pins in this cycle, straight from the pins. Redirect, commit and enqueue update the FTQ positions. `decode_stall` is registered
   * - F0
     - The ITLB request of each bank leaves the G register. Way predictor read and address select per bank, in the priority below. The select drives the address pins of the bank's five macros
   * - F1
     - The macros read. The ITLB answers. Tag row, frame number and data are registered at the end of F1
   * - F2
     - Tag compare against the frame number, parity, hit encode and predicted-way check. A hit on the predicted way loads the output register. A hit on another way replays into F0 of the next cycle. A miss allocates or joins a miss register and rewinds the fetch position
   * - F3
     - Output registers drive the north pins

F0 serves, in each bank and in this order: the first line after a redirect, a fill buffer that holds two beats, a way replay, a fill buffer that holds one beat, a tag read-modify-write or sweep step, a demand line, and a prefetch probe.

The way-replay loop runs from the F1 tag and frame registers through the compare, the hit encode, the predicted-way check and the F0 address select to the address pins of all ten macros.
It is one cycle long, and only the squash signal crosses between the banks.

Fill buffer
-----------

Fills have no back-pressure, and the L2 may send a beat in every cycle, all of them to one bank.
Each bank buffers two beats and writes one per cycle, so the buffer fills up only after a cycle in which the first line or a replay took F0 from a waiting beat while another beat arrived.
If a full buffer outranked the first line, a run of beats that keeps arriving would hold the first line back until the run ends, so that eight beats to one bank after a replay would put it on the pins in cycle 9.

The first line therefore outranks the full buffer as well, and a beat that arrives for that bank in that cycle is refused.
It is not written and not counted as dropped. Once both beats of the request are in and every beat taken has been written, the miss register sends the same request again, and the tag write waits for the beats of the new request.
If either beat of the first request carried an error, the request is not sent again, as described under fill errors.
A refusal needs two such cycles within one run of back-to-back beats to one bank, the second of them a first line, and costs one more L2 round trip for that line.

A buffer deep enough to need no refusal would cost about 3,100 flops.
Redirects may come in every other cycle, each with a first line that takes F0, while eight miss registers send 16 beats to one bank in a row, so up to eight beats would wait, six more slots of 256 bits in each bank.

Fill errors
-----------

A fill with an error on either beat is not installed, and its tag write leaves the victim way invalid.
The demand line that waited on that fill for its own line leaves once, with its fault bit set and no new request, so an L2 error that persists becomes a fetch fault and not an endless refetch.
A line that waited on the fill only because the fill evicts its way is fetched again.

A miss register whose fill had a refused beat and an error on either beat does not request the line again, since the second answer could never be installed either.
Once every beat taken is written, its `written` register is set to both beats, and the usual ready condition starts the tag write one cycle later than for a fill without a refused beat.
Where no beat was written at all, the victim way still holds its old, valid line up to that tag write, which reads the row and marks the way invalid like any other failed fill.
Only a miss register that took no error sends its request again, and an error on either beat of the second request keeps the line out.
This saves the L2 one request and two beats, and the waiting demand line leaves with its fault bit one L2 round trip sooner than if the line were requested again.

Hazard rules
------------

These rules keep lines in program order and keep the tag state owned by one writer. :doc:`design_review` gives the failing case behind each.

* A replay or a miss in F2 squashes every younger line in G, F0, F1 and F2 of both banks, and those lines are issued again after it. The output registers' load enable therefore depends on both banks' F2 results.
* A redirect kills every line, replay, probe and fetch-position rewind in G to F2. Every line carries the epoch of its block, which flips at each redirect, so the predecoder drops lines that were already in F3.
* A replay carries its frame number in the bank's replay register and squashes that bank's prefetch probes in F0 and F1, so a probe cannot change the frame that the replay is checked against.
* From the first fill beat written until the end of the cycle after the tag write, F2 treats the victim way of that set as invalid, and a miss of the fill's line joins its miss register. A read issued before the tag write reaches F2 by the cycle after it, so it is checked against both.
* The two lines of a group enter F0 in the same cycle, so the younger one never reads its bank before the older one.
* Tag writes of one bank are serialised through the miss unit, and the rules of :doc:`models` keep a probe or demand line that read a tag row before a tag write from allocating a second miss register for the same line.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Count
     - Size (um)
     - Organisation
   * - Data
     - `fakeram_256x128`
     - 8
     - 16.72 x 84.0
     - Row = {set[5:0], way[1:0]}; 128 bits, one quarter of a line; macro k holds bytes 16k to 16k+15 of the line
   * - Tag
     - `fakeram7_64x256`
     - 2
     - 33.25 x 46.8
     - Row = set; four 64-bit slots, way w in bits 64w+63 to 64w, each with tag[35:0] in bits 35:0, valid in bit 36 and parity in bit 37

The bank is PA bit 6 and the set VA[12:7].
The parity bit is the even parity of the tag and valid bits.
Beat 0 of a fill writes data macros 0 and 1, beat 1 writes macros 2 and 3, and the tag row is then written by read-modify-write.
The macros have no write mask and give unknown data when not enabled, so data is captured only in the cycle after a read.
The kit gives typical timing only for both macros and no simulation model for the tag macro.
The project's simulation models are in tb/models/, and every macro timing figure is an estimate with a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - `clk`
     - 1.176 ns
     - Everything except the AXI4-Lite slave and its control registers
   * - `axi_clk`
     - 2.352 ns
     - AXI4-Lite slave, `CTRL`, `CMD`, `ERRINJ`

`axi_clk` comes from the same source as `clk`, divided by two outside the block with rising edges aligned.
Each clock has its own tree in the block, and both trees end at one mean insertion delay, within 30 ps at every corner, which the integration notes give.
The two clock ports must therefore arrive edge-aligned, within 30 ps of each other.
Paths between the clocks are timed as synchronous paths of one `clk` period, with no synchroniser and no exception, and with those 30 ps of port skew added to the uncertainty of every path between the two clocks (65 ps for setup and 38 ps for hold).
A value sent between the clocks is held for at least two `clk` cycles, so a command is a toggle that the core side edge-detects.

Each reset is asserted asynchronously and released through a two-flop synchroniser of its clock, and acts as a synchronous reset everywhere else, because ASAP7 has no scan flop with an asynchronous reset.
What each reset alone does is given in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - `func`
     - `clk` 1.176 ns, `axi_clk` 2.352 ns
     - `scan_en` = 0, `test_mode` = 0
   * - `shift`
     - `clk` and `axi_clk` 10 ns
     - `scan_en` = 1, `test_mode` = 1

Every flop except the reset synchronisers is on a scan chain.
Chains 0 to 6 hold `clk` flops and chain 7 the `axi_clk` flops, and chains of one clock are balanced.
`test_mode` holds every clock gate open and hands both resets to the tester.

Latencies
---------

The redirect path, for a first line that hits its predicted way and whose block comes with the redirect:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage of the first line
   * - 0
     - Redirect and enqueue on the west pins; the line is registered in G from the pins
   * - 1
     - F0: ITLB request, way predictor read, macro address
   * - 2
     - F1: macro read and ITLB response
   * - 3
     - F2: compare and hit on the predicted way; the output register loads
   * - 4
     - F3: the line is on the north pins

The redirect-to-line latency is therefore 4 cycles, within the limit of 5, whatever the fill traffic, because the first line outranks the fill buffer.
Only `decode_stall` in the cycle before and a running sweep hold it back.
A way replay adds 3 cycles, and a miss adds the L2's latency and the fill, as :doc:`microarchitecture` gives.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - West input to first register
     - 1176 - 530 - 35 = 611 ps, less 5% derates
   * - Register to west or north output
     - 1176 - 470 - 35 = 671 ps, including clock-to-output
   * - South input / output
     - 501 / 551 ps
   * - Pass-through, in and out
     - 551 ps each, so the register stands near the middle of the die
   * - East, on `axi_clk`
     - 2352 - 940 - 35 = 1377 ps each way
   * - Way-replay loop
     - 1176 - 35 = 1141 ps from the F1 registers to the macros' address pins, including the macros' setup time

Verification
------------

The self-checking testbench in tb/ is written from this specification and :doc:`interface`.
It checks every line against a reference model of the block, and its workload run measures the throughput and the redirect latency and gives the activity for power.
The protocol models of :doc:`models` are checked with Rumur by `make model`.
