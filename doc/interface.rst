Interface
=========

The block `ifu` sits between the branch predictor and the backend on the west, the predecoder on the north, the L2 on the south and the control bus on the east.
Every port is synchronous to `clk` except the AXI4-Lite port, which is synchronous to `axi_clk`.
Every output leaves a register.
All widths below use `IW`, the FTQ index width, which is `$clog2(FTQ_DEPTH)` from `ifu_pkg` (5 for its 24 entries).

Addresses
---------

Virtual and physical addresses are 48 bits.
A line is 64 bytes and a page is 4 KB.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - Line address
     - VA[47:6] or PA[47:6]
     - 42-bit line address on every port that carries one
   * - Bank
     - VA[6] (equal to PA[6])
     - 0 is the even bank, 1 the odd bank
   * - Set
     - VA[12:7]
     - 64 sets per bank
   * - Virtual page
     - VA[47:12]
     - 36 bits, sent to the ITLB
   * - Frame, tag
     - PA[47:12]
     - 36 bits, from the ITLB, held in the tag macro

Set bit 12 lies above the page offset, so one physical line can be held in two sets.
The cache is read-only, so both copies always hold the same bytes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - `clk`
     - in
     - Core clock, 1.176 ns
   * - `axi_clk`
     - in
     - Control clock, 2.352 ns, divided by two outside the block from the source of `clk`, rising edges aligned with `clk`
   * - `rst_n`
     - in
     - Core reset, active low, asserted asynchronously, released to the logic through a two-flop synchroniser on `clk`
   * - `axi_rst_n`
     - in
     - Control reset, active low, the same on `axi_clk`

Each reset may be asserted alone, at any time, for at least two cycles of its clock.
No port accepts a transfer while the logic behind it is in reset.

A `clk` reset (`rst_n` low):

* From the second `clk` edge after `rst_n` falls until the sweep ends, `bp_ready`, every `line_*_valid`, `commit_info_valid` and `l2_req_valid` are low and `tlb_*_req_valid` is low.
* It empties the FTQ, the pipeline and the miss registers, clears the way predictor, the counters and the sticky status bits, and sets the epoch to 0.
* After `rst_n` rises, the synchroniser releases the logic two `clk` edges later, and a sweep of 64 cycles then writes every tag row of both banks invalid. `bp_ready` rises in the cycle after the sweep ends, and an enqueue is accepted in that first cycle.
* Fills that arrive while `rst_n` is low or during the sweep are dropped and are not counted.
* The L2 must discard every outstanding request of the block while `rst_n` is low. Beats of a fill that the L2 had already started may still arrive later. After the sweep such a beat is dropped and counted unless its id and line address match a live miss register whose request the L2 has taken and which still expects that beat number. A beat that does match carries the same bytes, because the cache is read-only.
* The AXI4-Lite slave keeps working. Its registers keep their values, and counters and status read as zero in a read accepted after `rst_n` has been low for two `clk` cycles.
* A command written while `rst_n` is low is discarded, because the core side loads its copy of each command toggle from the register while in reset.

A control reset (`axi_rst_n` low):

* `s_axi_awready`, `s_axi_wready`, `s_axi_arready`, `s_axi_bvalid` and `s_axi_rvalid` are low from the second `axi_clk` edge after `axi_rst_n` falls until the first `axi_clk` edge after the synchroniser releases the slave. A transfer in flight is abandoned, and the master must start it again.
* Every control register returns to its reset value, and fetch continues under those values. `CTRL` and `ERRINJ` take it from the second `axi_clk` edge after `axi_rst_n` falls, and the `CMD` toggles from the third. Counters and status on `clk` keep counting.
* No command fires, in whatever order the reset reaches the slave's registers. The toggles clear one `axi_clk` edge after the core side stops taking commands, and while `axi_rst_n` is low the core side's copy of each command toggle follows the register.
* After release, a transfer offered in the first `axi_clk` cycle in which the ready signals are high is accepted.

Predictor enqueue (west)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `bp_valid`
     - in
     - 2
     - Bit k enqueues block k. Bit 1 may be set only with bit 0
   * - `bp_start_0`, `bp_start_1`
     - in
     - 48
     - Start virtual address of block 0 and 1
   * - `bp_end_0`, `bp_end_1`
     - in
     - 6
     - Offset from the start address of the block's last byte, 0 to 63
   * - `bp_taken`
     - in
     - 2
     - Block k ends with a predicted taken branch
   * - `bp_info_0`, `bp_info_1`
     - in
     - 64
     - Predictor field, returned at commit
   * - `bp_ready`
     - out
     - 1
     - The FTQ has at least four free entries
   * - `bp_tail`
     - out
     - IW
     - FTQ index that the next enqueued block takes

A fetch block is the byte range from `bp_start` to `bp_start + bp_end`, so it touches one line or two.
Block 0 takes index `bp_tail` and block 1 the next index, modulo `FTQ_DEPTH`.
An enqueue is accepted in every cycle in which `bp_ready` is high, and an enqueue that comes with a redirect is accepted whatever `bp_ready` shows.
`bp_ready` and `bp_tail` are registered, so they show the state after the previous cycle's enqueue, commit and redirect.
Because `bp_ready` falls while fewer than four entries are free, the cycle after it falls still has room for two blocks.
While `bp_ready` is low, a redirect may bring an enqueue only if it discards at least as many entries as it enqueues, so that redirects in a row cannot overfill the queue.
A redirect that discards fewer comes alone, and the predictor keeps its blocks until `bp_ready` is high.
During the sweep after a `clk` reset the queue is empty and `bp_ready` is low, so no redirect may bring an enqueue.
An enqueue while `bp_ready` is low and without a redirect is a protocol error and is dropped.
The taken flag travels with the block and returns on the north slot of the block's last line, so that the predecoder can check that a branch stands at the predicted end.

Redirect and commit (west)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `redirect_valid`
     - in
     - 1
     - Redirect
   * - `redirect_index`
     - in
     - IW
     - First FTQ entry to discard
   * - `commit_valid`
     - in
     - 2
     - Bit 0 frees the head entry, bit 1 the entry after it. Bit 1 may be set only with bit 0
   * - `commit_info_valid`
     - out
     - 2
     - Bit k: `commit_info_k` holds the predictor field of an entry freed in the previous cycle
   * - `commit_info_0`, `commit_info_1`
     - out
     - 64
     - Predictor fields of the freed entries, in order

A redirect discards the entries from `redirect_index` to the tail, sets the tail to `redirect_index`, and discards every line that has not yet reached the output registers, from every entry.
Fetch restarts at `redirect_index`, with the blocks enqueued in the same cycle or later.
Lines of older entries that had not yet reached the output registers are not fetched again, because the redirect means that everything after the redirecting instruction is on the wrong path.
The epoch bit flips at each redirect.
`redirect_index` must lie between the entry after the last one committed in the same cycle and the tail, both included.

A commit frees entries from the head.
The backend commits only entries whose lines it has received, at the earliest in the cycle after the last of them is on the north pins, or entries whose remaining lines a redirect has discarded.

Instruction TLB (west)
----------------------

One port per bank, with `b` standing for `even` or `odd`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `tlb_b_req_valid`
     - out
     - 1
     - Translation request for a line of bank `b`
   * - `tlb_b_req_vpn`
     - out
     - 36
     - Virtual page, VA[47:12]
   * - `tlb_b_resp_pfn`
     - in
     - 36
     - Frame, PA[47:12]
   * - `tlb_b_resp_miss`
     - in
     - 1
     - The ITLB has no translation yet
   * - `tlb_b_resp_fault`
     - in
     - 1
     - The page may not be fetched

The ITLB answers every request in the next cycle, with no handshake.
The response inputs are read only in the cycle after a request.
A demand line whose translation misses is fetched again, with every younger line, as soon as the pipeline allows. The ITLB is expected to fill itself in the meantime.
A demand line whose translation faults leaves with `line_b_fault` set and its data undefined. It makes no L2 request.
A prefetch probe whose translation misses or faults is dropped.

Decode stall (west)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `decode_stall`
     - in
     - 1
     - The decode queue can take no more than the lines in flight

`decode_stall` is registered.
Line generation issues no new demand line in a cycle that follows a cycle with `decode_stall` high.
Lines already issued still leave, so up to eight lines (four cycles of two) may leave after the first cycle with `decode_stall` high, and the decode queue must have room for them.
Prefetch probes continue.

Lines to the predecoder (north)
-------------------------------

One slot per bank, with `b` standing for `even` or `odd`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `line_b_valid`
     - out
     - 1
     - The slot holds a line
   * - `line_b_data`
     - out
     - 512
     - The whole 64-byte line, byte 0 in bits 7:0
   * - `line_b_addr`
     - out
     - 42
     - Virtual line address, VA[47:6]
   * - `line_b_start`
     - out
     - 6
     - Offset in the line of the fetch block's first byte
   * - `line_b_end`
     - out
     - 6
     - Offset in the line of the fetch block's last byte
   * - `line_b_index`
     - out
     - IW
     - FTQ index of the fetch block
   * - `line_b_epoch`
     - out
     - 1
     - Epoch of the block when the line was issued
   * - `line_b_fault`
     - out
     - 1
     - The ITLB reported a fault, or the line's own fill came back with an error; the data is undefined
   * - `line_b_taken`
     - out
     - 1
     - The line is the last of its fetch block, and the block ends at `line_b_end` with a predicted taken branch (`bp_taken`)
   * - `line_odd_first`
     - out
     - 1
     - With both slots valid, the odd slot's line is the older one

There is no back-pressure.
Lines of one epoch leave in program order: lines of a cycle are older than those of the next, and within a cycle `line_odd_first` gives the order.
A block that crosses a line boundary leaves as two lines, with `line_b_end` = 63 on the first and `line_b_start` = 0 on the second.
Lines leave untrimmed, so bytes outside the start and end offsets are the line's own bytes.
A redirect stops every line in flight, so no line issued before a redirect is on the north pins after the redirect's own cycle.
Lines on the pins in that cycle carry the previous epoch.
The epoch lets the predecoder tell those lines apart in its own pipeline.

Fill pass-through (south to north)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `lsu_fill_in`
     - in
     - 288
     - The L2's fill bus to the load-store unit
   * - `lsu_fill_out`
     - out
     - 288
     - The same bus, one `clk` cycle later

The bus passes through one register stage with no reset and no function.
It is not affected by either reset.

L2 requests and fills (south)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `l2_req_valid`
     - out
     - 1
     - Request
   * - `l2_req_ready`
     - in
     - 1
     - The L2 takes the request in this cycle
   * - `l2_req_addr`
     - out
     - 42
     - Physical line address, PA[47:6]
   * - `l2_req_id`
     - out
     - 3
     - Miss register number, 0 to 7
   * - `l2_req_prefetch`
     - out
     - 1
     - The request comes from the prefetcher
   * - `l2_fill_valid`
     - in
     - 1
     - A fill beat
   * - `l2_fill_id`
     - in
     - 3
     - Miss register number of the request
   * - `l2_fill_beat`
     - in
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - `l2_fill_addr`
     - in
     - 42
     - Physical line address of the request
   * - `l2_fill_data`
     - in
     - 256
     - Beat data, byte 0 of the beat in bits 7:0
   * - `l2_fill_error`
     - in
     - 1
     - The L2 could not supply the beat's data

A request stays valid, unchanged, until the cycle in which `l2_req_ready` is high.
Requests of different miss registers may go in any order.
The L2 answers each request with exactly two beats, one of each number, in either order, the first of them in the cycle after the one in which the L2 takes the request, or later. It may interleave beats of different requests, at most one beat per cycle.
There is no back-pressure on fills.
A beat is taken only when its id and line address match a live miss register whose request the L2 has taken and which has not yet taken that beat number. Any other beat is dropped and counted, and sets the sticky status bit.

Such a beat is refused if, in the cycle after it is on the pins, its bank's fill buffer is full and the first line after a redirect holds that bank.
The first line after a redirect is every line of the first group issued after it, in either bank, also when its blocks come later or `decode_stall` or a sweep holds it.
A refused beat is neither written nor counted as dropped.
The error bit of a refused beat counts as that of any other beat.
Once both beats of the request are in, and every beat taken from it has been written, a miss register with a refused beat does one of two things:

* If neither beat carried the error bit, it sends the same request again with the same id, and the L2 answers it as a new request. An error bit on either beat of that second request keeps the line out, as for any failed fill.
* If either beat carried the error bit, taken or refused, the line can never be installed, so the request is not sent again. The miss register goes on to the tag write of a failed fill, which starts one cycle later than it would if both beats had been taken and written at the same times. The L2 sees one request and two beats for the miss, and a demand line waiting on it leaves with `line_b_fault` set after that tag write, as below.

A fill with the error bit set on either beat is not installed. After both beats its tag write marks the victim way invalid, because its data may have been overwritten. The miss register is then freed, the error is counted once for the fill, and the sticky status bit is set.
The demand line that waited on that fill for its own line leaves once, with `line_b_fault` set and its data undefined, and makes no further request.
A demand line that waited on it only because the fill evicts the line's way is fetched again.
At most four miss registers of one bank can be live for one set, one for each way. A fifth miss to that set is fetched again until one of them frees.

Control port (east)
-------------------

An AXI4-Lite slave with 32-bit data and an 8-bit byte address, on `axi_clk`.
Write and read channels are independent. The slave has no protection inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - `s_axi_awvalid`, `s_axi_awready`
     - in, out
     - 1
   * - `s_axi_awaddr`
     - in
     - 8
   * - `s_axi_wvalid`, `s_axi_wready`
     - in, out
     - 1
   * - `s_axi_wdata`
     - in
     - 32
   * - `s_axi_wstrb`
     - in
     - 4
   * - `s_axi_bvalid`, `s_axi_bready`
     - out, in
     - 1
   * - `s_axi_bresp`
     - out
     - 2
   * - `s_axi_arvalid`, `s_axi_arready`
     - in, out
     - 1
   * - `s_axi_araddr`
     - in
     - 8
   * - `s_axi_rvalid`, `s_axi_rready`
     - out, in
     - 1
   * - `s_axi_rdata`
     - out
     - 32
   * - `s_axi_rresp`
     - out
     - 2

The slave takes a write when both the address and the data are offered, and holds `s_axi_awready` and `s_axi_wready` low until its response has been taken.
It takes one read at a time in the same way.
A write and a read accepted in the same cycle are both served, and a read of the register that is being written returns the value from before the write.
`s_axi_wstrb` selects the bytes written.
An address with bits 1:0 not zero gets SLVERR (2'b10), whatever it names, and an address that names no register gets DECERR (2'b11). Neither changes any register, and such a read returns zero.
Writes to read-only registers and to read-only fields are ignored and get OKAY.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - `ID`
     - RO
     - 0x49465501
     - Block identifier and version
   * - 0x04
     - `CTRL`
     - RW
     - 0x00000083
     - [0] prefetch enable, [1] tag parity check enable, [7:4] prefetch distance in FTQ entries ahead of the fetch position (8)
   * - 0x08
     - `CMD`
     - RW
     - 0
     - Command toggles: [0] invalidate the cache, [1] clear the counters, [2] clear the sticky status bits. Writing 1 to a bit inverts it and issues the command; writing 0 leaves it. Reads give the toggles
   * - 0x0C
     - `ERRINJ`
     - RW
     - 0
     - [0] even bank, [1] odd bank: while set, every tag write of that bank stores the parity bit inverted in every slot that the write changes (the way written, a copy that an install clears, and every slot of a sweep step)
   * - 0x10
     - `STATUS`
     - RO
     - 0
     - [0] a sweep is running or waits to start, [1] tag parity error seen, set by such a lookup as `PARITY` counts, [2] fill error seen, [3] fill beat dropped. Bits 1 to 3 are sticky
   * - 0x20
     - `LINES`
     - RO
     - 0
     - Lines delivered on the north slots
   * - 0x24
     - `MISSES`
     - RO
     - 0
     - Demand lines that missed and allocated or joined a miss register
   * - 0x28
     - `REPLAYS`
     - RO
     - 0
     - Way replays
   * - 0x2C
     - `PREFETCHES`
     - RO
     - 0
     - Prefetch requests sent to the L2
   * - 0x30
     - `PARITY`
     - RO
     - 0
     - F2 lookups of demand lines, replays and probes that find bad parity in any slot of the row, while `CTRL[1]` is set
   * - 0x34
     - `DROPPED`
     - RO
     - 0
     - Fill beats dropped for matching no live miss register
   * - 0x38
     - `REDIRECTS`
     - RO
     - 0
     - Redirects
   * - 0x3C
     - `FILLERR`
     - RO
     - 0
     - Fills with the error bit set, also of miss registers that an invalidate cancelled

`CTRL`, `CMD` and `ERRINJ` live on `axi_clk` and are read by the core logic as synchronous values.
Counters and `STATUS` live on `clk`, so that no event is lost, and the slave reads them as synchronous values.
Counters are 32 bits and wrap.
A command takes effect on `clk` within four `clk` cycles of the write response.
Command toggles of one bit must be written at least four `axi_clk` cycles apart.

The invalidate command runs the same 64-cycle sweep as a reset.
While it runs, line generation issues no line and `STATUS[0]` is set.
Every miss register live when the sweep starts completes without installing its line.
Lines issued before the command may still hit the old contents. Lines issued after the sweep ends see an empty cache.

A tag parity error makes the way that shows it count as invalid for that read, so the line misses and is filled again.
With `CTRL[1]` clear the parity bit is ignored.
When a fill installs its line, its tag write also clears any other way of the set that holds the same tag.
This removes the copy with the parity error, which would otherwise hit beside the new copy once `CTRL[1]` is cleared.

Latency and throughput
----------------------

The cycle in which a redirect with its enqueue is on the pins is cycle 0.
Its first line is on the north pins in cycle 4 when it hits its predicted way, whatever the fill traffic, unless `decode_stall` was high in the cycle before or a sweep runs.
A way replay adds 3 cycles to that line.
A miss adds the L2's latency and the fill: with no other traffic, the line is on the north pins 9 cycles after the cycle in which the second beat of its fill is on the `l2_fill_` pins.

Two lines leave in a cycle when the two oldest pending lines lie in opposite banks and both hit their predicted ways.
The sustained rate is then 128 bytes per cycle.
A fill beat costs its bank one read cycle and the tag read-modify-write two more.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill beat and a demand line or probe in the same bank cycle
     - The beat is written first; the line waits a cycle
   * - Way replay and a fill beat in one bank
     - The replay goes first, unless the bank's two-beat fill buffer is full, in which case the beat goes first
   * - First line after a redirect and a fill beat
     - The line goes first. A beat that arrives for that bank in the same cycle while its fill buffer is full is refused, and the line is requested again
   * - Redirect with an enqueue in the same cycle
     - The blocks are written from `redirect_index` on and fetched first
   * - Redirect with a commit in the same cycle
     - Both take effect; the redirect index must lie after the committed entries
   * - Redirect with a replay, a miss or a translation miss in the same cycle
     - The replay, the miss's rewind and the refetch are cancelled. A miss register already allocated stays live and installs its line
   * - Redirect with a fill beat in the same cycle
     - The beat is taken as usual
   * - Two demand misses, or a demand miss and a prefetch, to one line and set
     - The second joins the live miss register; one request goes to the L2
   * - Prefetch probe of a line that has a live miss register, that hits, or that finds no free miss register
     - The probe is dropped
   * - Read of a line whose fill is in progress
     - The victim way counts as invalid from the first beat written until the end of the cycle after the tag write, so the read misses and waits on that miss register
   * - Read of a line in the victim way of a fill in progress (a line being evicted)
     - The victim way counts as invalid, so a demand line waits on that fill and misses again after it, and a probe is dropped
   * - Older line of a group whose bank writes a fill beat, younger line in the other bank
     - Both lines wait, and enter F0 in the same cycle
   * - Demand line waiting on a fill of its own line that comes back with an error
     - The line leaves once with `line_b_fault` set
   * - Fill beat with the error bit, and a refused beat of the same request (either one may carry the error)
     - No second request. The tag write of the failed fill follows once every beat taken is written, and a waiting demand line leaves with `line_b_fault` set
   * - One physical line missed through two sets
     - Each set has its own miss register and its own request
   * - Fill beats of two requests interleaved
     - Each beat is written to its own line
   * - AXI write and read of one register in the same cycle
     - The read returns the value from before the write
   * - Command written while either domain is in reset
     - Discarded; no command fires when either reset ends
   * - Invalidate command while misses are live
     - Those misses complete without installing their lines
