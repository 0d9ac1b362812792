Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Bench cases are cases of the `review` run of tb/ifu_tb.sv, named by their printed label.
Each was seen to fail once on a scratch copy of the RTL with its fix removed, as the second table records.
R15 to R20 come from a second reading of the plan after the RTL was written. R15 to R19 were each tried on the RTL with a new bench case first, and R15, R17 and R19 turned out to be handled already. R20 concerns the two clock trees and is measured on the routed block by `make check-clocks`.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Even line A (older) and odd line B (younger) are both in F2. A hits a non-predicted way and replays while B hits and loads the output register, so B leaves three cycles before A, or a whole L2 latency before A if A misses
     - High
     - A replay or miss squashes every younger line in G to F2 of both banks; the output load enable depends on both banks' F2 results
     - CASE R1
   * - R2
     - Wrong-path line W of entry i+1 is in F2 when a redirect re-enqueues entry i+1. W leaves with the new block's FTQ index, or W's replay squashes the new first line, or W's miss rewinds to a discarded entry
     - High
     - The redirect kills every line, replay, probe and rewind in G to F2, and each north slot carries the epoch, which flips at each redirect
     - CASE R2
   * - R3
     - Line A replays in cycle n. A probe of page Y issued in the idle cycle before registers Y's frame at the end of cycle n, and A's replay is compared against Y's frame and hits a line of the wrong page
     - High
     - The replay carries its frame in a per-bank replay register and squashes its bank's probes in F1 and F0
     - CASE R3
   * - R4
     - (a) Fill beats and the tag write outrank the first line after a redirect, which then leaves in cycle 6 to 8. (b) A full FTQ refuses the enqueue that comes with the redirect. (c) The first line hits a non-predicted way and leaves in cycle 7
     - High
     - The first line after a redirect outranks fill beats and the tag write, with a two-beat fill buffer per bank; `bp_ready` falls below four free entries; the 5-cycle bound is specified for a first line that hits its predicted way, and replay and miss latencies are given apart
     - CASE R4, and the workload's redirect figure
   * - R5
     - The ITLB request left F0 logic (flop, select, FTQ read, next-page carry, bank pick, probe mux, port) at about 657 ps with OCV, against 671 ps for a west output
     - High
     - Stage G registers each bank's next line address, and the ITLB request leaves that register
     - Placed timing of the `tlb_*` outputs
   * - R6
     - (a) `axi_rst_n` alone clears a command toggle that was 1, and the core sees an edge. (b) `rst_n` alone clears the core's copy while the toggle stays 1, and the command runs again
     - High
     - On its own reset the core side loads its copy from the toggle, and while `axi_rst_n` is asserted the copy follows the toggle. The toggles clear only in an edge in which `axi_active` is already low, so the mask is closed before a toggle changes, however the reset tree orders the two registers
     - CASE R6, and in `make check-internal` the bound check of `ifu_csr`, which makes `axi_active` take each control reset one edge late
   * - R7
     - Counters on `axi_clk` miss one-cycle events of `clk`, so a full-rate count reads half
     - Medium
     - Counters and sticky status live on `clk` and are read as synchronous values
     - CASE R7
   * - R8
     - A fill requested before a `clk` reset matches a new miss of the same line and id after the reset and writes stale code
     - Medium
     - The L2 discards outstanding requests during `rst_n`; fills that match no live miss register are dropped and counted
     - CASE R8
   * - R9
     - All 1,042 tag pins are on the M4 west edge; two tag macros facing each other across 14 um would need 1,024 vertical wires through about 900 tracks
     - Medium
     - The tag macros stand back to back with pins facing outward (even R0, odd MY), with each bank's tag logic beside its macro
     - Floorplan check of macro orientation, and global-route overflow
   * - R10
     - Found in the RTL. The queue holds two free entries and `bp_ready` is low. Two redirects to the tail in consecutive cycles, each with two enqueues, push the queue past `FTQ_DEPTH`
     - Medium
     - Interface rule: while `bp_ready` is low, a redirect may bring an enqueue only if it discards at least as many entries as it enqueues. An assertion in `ifu_ftq` checks the count
     - RTL assertion in every run; the bench keeps the rule
   * - R11
     - Found by the bench. With the queue full, head and tail share an index, so a redirect to it could mean discard everything or nothing
     - Low
     - R10's rule makes a full queue with a pending redirect unreachable; a redirect index equal to the tail discards nothing
     - CASE R4
   * - R12
     - Found by the pipeline model (P-1). Line B sits in the victim way of A's open fill, so it is masked; a probe of B misses and installs a second copy of B in another way
     - High
     - A read whose tag matches a masked victim way neither hits nor allocates; a demand line waits on that fill and a probe is dropped
     - CASE P-1 of the `models` run
   * - R13
     - Found in the RTL. A replay driven straight from the compare to the macro address pins would make the replay 2 cycles, against the 3 that the plan gives and the replay register that R3 needs
     - Low
     - The replay goes through the replay register. The one-cycle loop runs from the F2 tag and frame registers through the compare, parity, hit and predicted-way check to the squash, which holds the enable pins of all ten macros low
     - Placed timing of the F2 to macro paths

   * - R14
     - Found by a random seed scan outside the bench (seeds 57 and 243). Line A sits in way 2 with a parity error, and way 0 is invalid. A misses, is refilled into way 0, and the parity check is then turned off, so ways 0 and 2 both hit and the RTL's one-way assertion fires. The data of both ways is A's, so no wrong line leaves
     - Low
     - When a fill installs its line, the tag write also clears any other way of the set with the same tag, which removes the damaged copy. The way-replay loop is not touched
     - CASE R14
   * - R15
     - Way 2 holds line X and is the victim of Y's fill. The tag row is read two cycles before its write, and a demand read of X in the free cycle between them gets X's tag with Y's data and reaches F2 in the cycle after the write, when the plan no longer counts the way as invalid. A read of Y in that cycle misses after Y's miss register is freed, and Y is requested again
     - High
     - Already in the RTL: the mask is taken in F1, and the miss register stays live for joins until the end of the cycle after the tag write. The hazard rule now says so
     - CASE R15
   * - R16
     - Four misses of one bank return eight beats in eight cycles, and a replay or a first line takes F0 while a beat waits. The overflow that the plan expected cannot happen, because a full buffer outranked the first line, but the buffer then stays full while beats keep coming, and the next redirect's first line waited for the run to end
     - High
     - The first line outranks a full buffer. A beat that then finds no room is refused, its miss register sends the request again once both beats are in, and the tag write counts the beats of the last request only
     - CASE R16, CASE L2-4 of the `models` run
   * - R17
     - Nothing commits and four entries are free. Two blocks leave two free, a branch in the newest entry redirects with two more blocks, and a second such redirect overwrites an uncommitted entry. During the reset sweep the same enqueue would start a read of a tag row that the sweep has not written
     - Medium
     - R10's rule: while `bp_ready` is low a redirect brings no more blocks than it discards, so this redirect comes alone and the predictor keeps its blocks. The queue is empty during the sweep, so no redirect brings a block then
     - CASE R17
   * - R18
     - Every fill of a demand line comes back with an error. The line is not installed, so it is fetched again and misses again, and the core waits with no exception. Installing it instead would let the next read hit corrupt data with the fault bit clear
     - High
     - The fill is not installed, and the line that waited on it for its own line leaves once with `line_b_fault` set and makes no new request
     - CASE R18
   * - R19
     - Older even line E and younger odd line O are in G together. A fill beat takes the even bank's F0, so O is read a cycle before E and leaves first, and if E then misses, O leaves a second time after the rewind
     - High
     - Already in the RTL: a group leaves G only when both banks take its lines into F0 in the same cycle. The specification now says so
     - CASE R19
   * - R20
     - The plan has the clock ports arrive aligned and the chip balance the trees by their insertion delays. If the `clk` tree takes 150 ps and the `axi_clk` tree 80 ps, block sign-off gives paths from `axi_clk` to `clk` 70 ps of setup that the chip then takes away when it delays `axi_clk` to align the registers, and the block's timing model hides those paths from chip timing
     - Medium
     - Both trees end at one mean insertion delay inside the block, within 30 ps at every corner (buffers at the `axi_clk` root), the ports must arrive within 30 ps of each other, and those 30 ps are added to the uncertainty of every path between the clocks
     - `make check-clocks` (-9.1 ps at SS and -3.6 ps at FF on E7; -198.1 ps on C1 with the root buffers bypassed); `signoff --early` with the SDC (E4)

.. list-table:: Fixes removed in scratch copies
   :header-rows: 1

   * - #
     - Fix removed
     - What the bench printed
   * - R1
     - No cross-bank squash in `ifu_line_out`
     - Cycle 117: a younger line leaves before the older one
   * - R2
     - The redirect no longer kills F1, F2 and the output load
     - Cycle 168: wrong-path line with index 2 in place of 3
   * - R3
     - No replay frame register and no probe squash
     - Cycle 149: a line carries the other page's data
   * - R4
     - Fill and tag operations outrank the first line after a redirect
     - Cycle 147: first line in cycle 6
   * - R5
     - ITLB request taken ahead of the G register
     - Cycle 1: an output changed between clock edges
   * - R6
     - Command copy cleared on `rst_n`, fire not masked
     - Cycle 339: a sweep runs after `axi_rst_n` alone
   * - R7
     - Counters clocked by `axi_clk`
     - Cycle 651: `LINES` reads 0x2a, expected 0x52
   * - R8
     - Fill matched on id only
     - Cycle 213: a line with wrong data
   * - R9
     - The odd bank compares against the even bank's frame
     - Cycle 88: request for a line that no block reaches
   * - R14
     - An install leaves other ways of the set with the same tag (the RTL before the fix)
     - At 8,436 ns the RTL's assertion that at most one way hits fires in the even bank, on the first read of A with the check off
   * - R15
     - The victim mask ends at the tag write, and a miss register cannot be joined in its last cycle
     - At 5,852 ns the RTL's assertion that at most one way hits fires, because the incoming line was filled into a second way
   * - R16
     - A full fill buffer outranks the first line (the RTL before the fix)
     - Cycle 343: replay in cycle 0 of the stream, redirect in cycle 4: first line in cycle 9
   * - R16
     - The first line outranks a full buffer, but no beat is refused
     - At 396 ns the RTL's assertion on the fill buffer count fires
   * - R17
     - The bench's predictor brings its blocks with every redirect
     - At 183 ns the FTQ's assertion that a redirect's enqueue has room fires
   * - R18
     - The waiting line is fetched again after the failed fill (the RTL before the fix)
     - Cycle 3083: no line delivered for 3000 cycles with 1 lines expected
   * - R19
     - Each line of a group enters F0 as soon as its own bank is free
     - Cycle 205: the odd slot carries the line of index 7, where the line of index 6 was expected

R5 and R9 are timing and floorplan findings, so their bench cases are functional stand-ins: the ITLB request must come from a register, and each bank must compare against its own frame.

Release 1.1
-----------

The plan for release 1.1 (the port window met by the clock-tree stage, one ECO script, the timing models' hold side and a flow that rebuilds in one session) was read against the released design before the work started, and changed before it began.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A clean run does not fit a session, and a bug met first in the clean run restarts it: CL4's detailed routing took 181 minutes against CL3's 84, and CL3's first ECO try stopped on ODB-0269 after 63 minutes
     - High
     - The new tree stage and the ECO script are tried first on databases kept from CL4, the route time is read at its cause, and a run that a session stops is resumed at the same commit
     - C8 to C10 (tree), E8 (ECO round), DR1 and DR2 (route time); CL10, the clean run of release 1.1, ran without a stop in 3 h 29 min and ended SIGNOFF PASS
   * - V2
     - The model check cannot see the models' hold optimism: its tolerance is 10% of the path plus 5 ps, at least 27 ps at FF, against 16.7 ps measured
     - High
     - An early library per corner carries the earliest paths, and the check allows 3 ps of hold optimism
     - VM2: release 1.0's late-only model fails on every port. VM3 found both sides of the check without the block's wires and reads them back through SPEF; on the wires write_timing_model's late-only model fails on 2,232 checks and the delivered models pass
   * - V3
     - Spare cells would break scan (every scan flop must be on a chain) and the rule that every cell serves the function
     - High
     - No spare cells. A functional change is made as an ECO that puts new cells in free sites and moves no placed cell
     - E8's change-list dry run (tests/cases/eco/one_buffer.tcl)
   * - V4
     - Pulling the line registers to the mean costs S8's worst setup path, which passed only with their clock 20 to 30 ps after the mean
     - High
     - Each group of port registers has its own window; the line registers' starts 10 ps after the mean (doc/floorplan.rst, Clocks)
     - C9 and C10: line registers at +22.4 to +29.8 ps at SS
   * - V5
     - Renaming cannot be removed just by moving the read: parasitics read before the edits leave changed nets bare, estimates made first stop with EST-0104, and a changed net that keeps its name gets its old wires
     - Medium
     - Edit, estimate, then read per corner the extracted SPEF without the changed nets' sections and with their estimated ones
     - E8: no net renamed, no EST-0104, changed nets carry estimated wire

Release 1.2
-----------

The plan for release 1.2 (no second request after a fill error, made as an ECO on release 1.1's routed database with every placed cell kept) was read against the released design before the work started.
The rule itself was worked through the RTL for an error on the taken beat, on the refused beat, on both beats refused and on a resent request, with invalidate, both resets, prefetch fills and the tag-write arbitration, and held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A tag write started through a new term in `ready` puts a gate and a wire in series on S10's worst setup path (`u_miss.g_mshr[0].addr_q[0]` through `ready`, `first_index` and the new slot's parity to the odd tag macro's `wd_in[101]`, +10.0 ps at SS), and `ready` also feeds both banks' F0 select
     - High
     - A failed register with a refused beat has `written` set to both beats, so the existing `ready` starts the tag write a cycle later, and the resend condition gains "no error taken". Only the D inputs of `need_request`, `sent`, `got`, `written` and `refused` change
     - eco/ifu_miss.patch. The change list (eco/ifu_miss_changes.tcl) puts a gate on the resend net of each miss register and an OR on each `written` input, and no cell of `ready` or the tag path; in S12 and in the release run S13 the tag path of S10 is no longer the worst setup path (runs/e9_frozen_eco.rst, runs/cl12_release_1_2.rst)
   * - W2
     - The release rounds re-centre or split clock nets and leave resized cells unlocked for legalisation, so the frozen placement check fails
     - High
     - flow/frozen_eco.tcl locks every start cell, splits no clock net, repairs setup by threshold-voltage and pin swaps only and hold by delay cells in free sites, and stops before routing unless every start cell is where it was
     - E9b and CL12: 70,806 start cells kept in place, 49 cells added; the frozen check of S12 and of S13: 0 cells removed, resized or moved
   * - W3
     - A change to the release rounds' scripts rebuilds 5_3 to 5_5 and gives a 6_final that was never signed off, and equal databases have been shown only on the AMD EPYC machine
     - High
     - No input of the stages through 6_final changes. `make eco-start` checks 6_final.odb against release 1.1's sha256 (eco/release_1_1.sha256) and the ECO does not start on a mismatch
     - `make check-eco-bad`: another database fails the start check (`build/flow/5_5_eco.odb: FAILED`); CL12, on the AMD EPYC machine kind with 15 cores, rebuilt 6_final.odb with release 1.1's sha256 (`build/flow/6_final.odb: OK`, runs/cl12_release_1_2.rst)
   * - W4
     - A round started from 6_final has no parasitics to read
     - Low
     - The ECO starts from 5_5_eco's database, DEF and SPEF, which the final stage turns into 6_final unchanged
     - E9b and CL12: every unchanged net read from 5_5_eco's SPEF; the round's hold (+7.06 ps on its own extraction) within 1 ps of S12's and S13's (+8.0 ps)
   * - W5
     - The pipeline model cannot reach the new tag write, in particular a failed register with no beat written whose victim way still holds a valid line
     - Low
     - model/ifu_pipe.m gets the new rule with the no-beat-written case
     - M1 (doc/models.rst). With two frames the victim way of a register whose beats were both refused never holds a valid line, so that case was reached only in a three-frame variant, checked without liveness
