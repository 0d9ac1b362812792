Microarchitecture
=================

The block is built as five pipeline stages, G, F0, F1, F2 and F3, around two identical banks.
Line generation cuts FTQ entries into lines and registers at most one line per bank in stage G.
Each bank then reads its tag macro and four data macros, checks the tags against the ITLB frame in F2, and hands its result to the line output, which orders the two banks and loads the north slots.
The miss unit owns every tag write: fills, the tag read-modify-write and the invalidation sweep.
This document gives the design as written in rtl/; the ports and registers are specified in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 12

   * - Module
     - Registers
     - Flops
   * - `ifu_ftq`
     - `FTQ_DEPTH` entries of start address, end offset and predictor field; the enqueue stage (both blocks, their indices and valid bits); head and tail; `bp_ready`; the commit outputs
     - 3,213
   * - `ifu_line_gen`
     - Fetch position (entry, line of the entry, pending entries), registered `decode_stall`, the miss register a line waits on and whether it fills the line's own way, the failed-fill mark, the epoch, and one G register per bank
     - 152
   * - `ifu_prefetch`
     - Probe position (entry, line, distance ahead of the fetch position)
     - 12
   * - `ifu_way_pred`
     - 2 bits per set per bank, and the registered replay update of each bank
     - 274
   * - `ifu_bank` (each)
     - F1 line registers; F2 line, tag row, frame and data registers; replay register
     - 1,065
   * - `ifu_line_out`
     - The two north slots and `line_odd_first`
     - 1,149
   * - `ifu_miss`
     - Eight miss registers, the fill port register, two-beat fill buffer of each bank, read-modify-write state of each bank, sweep state, L2 request register
     - 1,900
   * - `ifu_csr`
     - AXI4-Lite slave, `CTRL`, `CMD`, `ERRINJ` on `axi_clk`; command copies, eight counters with their registered increments, and the sticky status bits on `clk`
     - 345
   * - `ifu_fill_pipe`
     - 288 pass-through registers
     - 288

Generic synthesis (Yosys, `synth -flatten`) counts 9,508 flops, 85 clock gates and ten macros at 24 entries.
A line is carried through the pipeline as its 42-bit virtual line address, start and end offsets, FTQ index, two bits that say whether it is the second line of its block and the last line of its block, its taken flag, and a bit that marks a line whose own fill failed.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work as built
   * - G
     - Line generation takes the two oldest pending lines, from the FTQ entries at the fetch position or, when no entry is pending or a redirect comes, from the enqueue on the pins. The second line is taken only if it lies in the other bank. The lines of one cycle form a group, and each is registered in its bank's G register with a bit that marks the older one. A bank whose G register holds no demand line may take a prefetch probe instead.
   * - F0
     - The G registers drive the ITLB requests. Each bank reads the way predictor for the G line's set, selects one operation (see F0 select), and drives its five macros. A group leaves G only when every bank that holds one of its lines has its F0 free; otherwise it waits and its ITLB request is repeated.
   * - F1
     - The macros read. The F1 registers hold the line and its predicted way. The ways of the line's set that are under refill are looked up in the miss registers.
   * - F2
     - The tag row, the frame (from the ITLB, or from the replay register for a replay), the data and the refill mask are registered at the start of F2. Each way is compared with the frame; a way hits when it is valid, its parity is good or unchecked, its tag equals the frame and it is not under refill. The line leaves on a hit in its predicted way or on an ITLB fault. A hit in another way is a replay; no hit is a miss; an ITLB miss is refetched.
   * - F3
     - The north slots hold the lines of the previous F2 and drive the pins.

F0 select
---------

Each bank serves one operation per cycle, in this order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Rank
     - Operation
     - Macros
   * - 1
     - First group after a redirect
     - Tag row and all four data macros read at {set, predicted way}
   * - 2
     - Fill beat, fill buffer holding two beats
     - Beat 0 writes data macros 0 and 1, beat 1 writes macros 2 and 3, at row {set, victim way}
   * - 3
     - Replay from the replay register
     - Tag row and data read at {set, way that hit}
   * - 4
     - Fill beat, fill buffer holding one beat
     - As rank 2
   * - 5
     - Tag operation of the miss unit: read-modify-write read or write, or a sweep step
     - Tag macro only
   * - 6
     - Demand group
     - As rank 1
   * - 7
     - Prefetch probe
     - Tag macro only

The select of every rank is decided from registers early in the cycle.
When the first group takes F0 from a full fill buffer, a beat that the fill port register hands to that bank in the same cycle is refused (see Miss registers).
A demand line is then dropped, and its macro enables held low, when F2 of either bank squashes in the same cycle, and a probe is dropped when its own bank replays.
This squash is the only signal that crosses between the banks, and the path from the F2 tag and frame registers through the compare, the parity check, the predicted-way check and the squash to the enable pins of all ten macros is the one-cycle loop of the design.
The replay itself is registered, so its address comes from a register.

Squash and epoch rules
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event in F2
     - Effect in the same cycle
   * - The oldest line in F2 is a replay, a miss or an ITLB miss
     - The younger line of the group does not leave. Every demand line in G, F0 and F1 of both banks is dropped, and no group is issued. The fetch position is set to the line after a replay, or to the line itself for a miss or an ITLB miss
   * - Replay
     - The line, the way that hit and its frame go to the bank's replay register, and the way predictor is written with that way one cycle later. The bank's probes in F0 and F1 are dropped. No group is issued before the cycle in which the replay goes to F0
   * - Miss
     - The miss unit joins or allocates a miss register (see Miss registers), and line generation issues no demand line until that register has written its tag
   * - Redirect
     - Every line, probe, replay, wait and rewind in G, F0, F1 and F2 is dropped, and the lines of the redirect's enqueue are registered in G. The epoch flips. A demand line or probe that misses in F2 in this cycle still joins or allocates a miss register, which stays live and installs its line

Because every line in G to F2 is dropped at a redirect, the epoch is kept once, in line generation, and is copied into a north slot when the slot loads.
Only lines already in F3 can leave with the previous epoch.

Miss registers
--------------

A miss register holds the physical line address, VA[12] (which with PA[11:7] gives the set), the victim way and the prefetch flag, and moves through these phases.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase
     - Meaning
   * - Request
     - Allocated; waiting for the request register, which presents the lowest such register to the L2
   * - Fill
     - Beats are taken when id and line address both match a live register whose request the L2 has taken and which has not yet taken that beat number. Any other beat is dropped and counted. Beats that arrive during the reset sweep are dropped without a count. A beat taken while its bank's buffer is full and the first group holds F0 is refused. Once both beats are in and every other beat taken has been written, a register with a refused beat returns to Request
   * - Tag write
     - Both beats of the last request written; the bank's read-modify-write reads the tag row, waits one cycle, then writes the victim slot with the tag and valid set, or with valid clear after a fill error or an invalidate. A fill's write also clears any other slot of the row that holds the same tag (R14)
   * - Retire
     - One cycle after the tag write, then free

The rules below follow :doc:`models` and keep one owner per line and set.

* A demand miss or a probe joins a live register of the same line and set, in any phase, including a cancelled one and one in its retire cycle. Reads that saw the tag row before a tag write reach F2 at most one cycle after it, so the retire cycle covers them.
* The victim is the first invalid way not held by a live register of the same set. Otherwise it is the first way not held, searching upward (modulo four) from the bank's rotation value. The rotation is a 2-bit counter per bank, 0 after reset, that steps by one at every allocation in that bank and at no other event. With every way held, no register is allocated and the line is refetched.
* From the first beat written until the register is freed, its victim way is masked in every read of that set, across a second request too. The mask is taken in F1, when it equals the state at the read.
* The beat count that starts the tag write counts the beats of the last request only, so that no beat of an earlier request can still wait in the fill buffer when the register is freed.
* A demand line whose tag matched only a masked way waits for the register that masks it. A probe in that case is dropped.
* A demand line may be issued again in the cycle of the tag write it waited on, because its own read comes after the write.
* Line generation records whether a waiting line joined or allocated the register for its own line, or waits because the fill evicts its way. When a register of its own line is freed after a fill error, the line is issued once more with a mark, and F2 lets it leave with its fault bit set whatever its tags show.
* A read-modify-write that loses its write cycle to a higher rank reads the row again. No sweep step is taken while a read-modify-write is in progress, and no read-modify-write starts while a sweep runs or waits.
* The invalidate command cancels every live register at once, so that none of them installs its line, then waits for both banks' read-modify-writes to finish and sweeps 64 rows per bank.

Latencies
---------

Redirect to first line, for a first line that hits its predicted way:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Activity
   * - 0
     - Redirect and enqueue on the pins; the first group is cut from the pins and registered in G
   * - 1
     - F0: ITLB request, way predictor read, rank 2 select, macro pins
   * - 2
     - F1: macro read, ITLB response
   * - 3
     - F2: compare and hit on the predicted way; the north slot loads
   * - 4
     - The line is on the north pins

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Cycles
     - Path
   * - Redirect or enqueue to line, predicted way
     - 4
     - As above
   * - Way replay
     - 3 more
     - F2 in cycle n, replay register in F0 in n+1, F2 in n+3, pins in n+4
   * - `MISS_TO_LINE`
     - 9
     - Defined below

`MISS_TO_LINE` is the number of cycles from the cycle in which the second fill beat is on the `l2_fill_` pins to the cycle in which the line is on the north pins, with no other traffic.
With beat 1 on the pins in cycle t, the fill port register holds it in t+1, the fill buffer in t+2, and the data macros are written in t+2.
The tag row is read in t+3 and written in t+5, and the waiting line is issued in G in the same cycle.
It is in F0 in t+6 and in F2 in t+8, and is on the pins in t+9.
The predictor is written with the victim way in the cycle of the tag write, so the line hits its predicted way.

After `rst_n` rises, the logic is released two `clk` edges later, the sweep writes one row of each bank per cycle for 64 cycles, and `bp_ready` is high in the next cycle.

Input paths
-----------

The west and south inputs arrive late in the cycle, so each of them drives only shallow logic before its first register.
Wherever an input only chooses between results, those results are formed from registers ahead of it.
Synthesis maps the logic as if every input arrived at the clock edge, and would then fold such selects back into adders and ripple chains to save area.
The selects, the values they choose between and the levels of the carry trees are therefore kept wires (`keep` attribute), and a change to this logic must keep them.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Input
     - First registers
     - Logic after the pin
   * - `bp_*`
     - Enqueue stage, G registers, fetch and probe positions, pending count
     - The stage registers load the pins directly. For G, the carry of each block into a second line (a three-level lookahead), the next line address (a six-level carry tree) and the index candidates are formed side by side, and the carry then selects each bank's line. Only the even bank needs the address increment, because a second line in the odd bank only sets VA[6]
   * - `redirect_*`
     - Tail, `bp_ready`, enqueue stage, G registers, fetch and probe positions, valid bits of F1, F2 and the replay register, epoch
     - Selects between results prepared from registers. The redirect reaches no FTQ entry, no miss register and no counter
   * - `commit_valid`
     - Head, commit outputs, `bp_ready`
     - Selects head, head + 1 or head + 2
   * - `l2_req_ready`
     - L2 request register, request state of the miss registers
     - The handshake decode. Sent prefetches are counted from a registered pulse
   * - `l2_fill_*`, `tlb_*_resp_*`, `decode_stall`
     - Fill port register, F2 frame registers, registered `decode_stall`
     - None beyond the enable and the replay select

An enqueue is written into the FTQ entries one cycle after it is on the pins, from the enqueue stage.
A read of an entry that is still in the stage, by line generation, the prefetcher or the commit outputs, takes the stage's copy.
Its selects compare registered indices, so the bypass adds one mux level to each read.
G still takes the lines of an enqueue from the pins, so the redirect latency is unchanged.

The entry count is not kept.
The queue never holds more than `FTQ_DEPTH` - 2 entries, so the count is the distance from head to tail.
`bp_ready` is selected by the change in the count (enqueued minus committed, -2 to 2) from five results formed from head and tail.
After a redirect the count is too large exactly when `redirect_index` lies one to change + 3 entries behind head, which needs only equality compares of `redirect_index` with indices formed from head.

Whenever no entry is pending, the probe position stands one entry ahead of the fetch position, on a first line.
The prefetcher therefore restarts whenever line generation takes its lines from the pins, which leaves the pins out of its distance and line state.

Every counter adds an increment registered in the cycle before, so it counts each event one cycle late.

Clock gates
-----------

Every gate is an `ifu_clock_gate` with its test enable on `test_mode`, and every gated group also opens while its reset is asserted, so that it resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group
     - Gates
     - Enable
   * - FTQ entry
     - 24
     - The entry is written from the enqueue stage
   * - Enqueue stage, each block
     - 2
     - The block's bit of `bp_valid`
   * - Commit fields
     - 1
     - A commit
   * - G register data, each bank
     - 2
     - The G register does not hold a waiting line
   * - Way predictor, eight rows of a bank
     - 16
     - A replay or fill update of one of the rows
   * - F1 line, F2 line, frame, tag row, data, replay register, each bank
     - 12
     - An operation that uses the stage; the tag row and data only in the cycle after a macro read; the replay register on a replay
   * - North slot data, each bank
     - 2
     - F2 of the bank holds a line
   * - Fill port register, fill buffer slots, miss register fields, L2 request
     - 14
     - A beat on the pins; a beat pushed into the slot; an allocation; a new request
   * - AXI write address, write data, control registers, read data
     - 4
     - The handshakes and register writes of the slave
   * - Counter
     - 8
     - A registered increment or a clear

The 288 pass-through registers have no gate and no reset.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - `rst_n`
     - Through `u_rst_sync`, a synchronous reset of every `clk` register except the pass-through and the command copies. The FTQ, G to F3, replay registers, way predictor, miss registers, fill buffers, counters and sticky bits clear, the epoch is 0, and the sweep state is set so that the sweep starts on release. Counters and `STATUS` read 0 in a read accepted two `clk` cycles after the reset falls
   * - `axi_rst_n`
     - Through `u_axi_rst_sync`, a synchronous reset of the slave and of `CTRL`, `CMD` and `ERRINJ`. The `CMD` toggles clear only in an edge in which `axi_active` is already low, one edge after the rest
   * - Command copies
     - The three `clk` copies of the `CMD` toggles load the toggles in every cycle, in either reset too. A command fires only when a toggle differs from its copy, `axi_active` is high, and `clk` is out of reset. `axi_active` is the slave's own out-of-reset register. Because a toggle clears only once `axi_active` is low, the mask is closed before any toggle changes, in whichever edge the reset reaches each of the two registers, so neither reset alone fires a command
   * - `test_mode`
     - Both synchronisers pass their reset pin straight through, and every clock gate is open
