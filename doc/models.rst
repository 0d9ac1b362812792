Protocol models
===============

The miss unit's protocol with the L2, and the bank pipeline that reads the tag, data and way-predictor tables and writes them later, are checked with two Murphi models before the RTL of `ifu_miss` and `ifu_bank` is written.
Both models are in model/ and are checked with Rumur by `make -C model`, which writes the generated C, the verifiers and their logs to build/model/.
Rumur must be on the path, and `bash scripts/install_deps.sh --models` installs it from Debian's `rumur` package. CI calls the script without the option and does not run the models.
A model that reports an error, crashes or runs past 300 seconds fails the target.
The verifiers run on 4 threads and are compiled with `cc -O2 -mcx16`.

Miss register and L2 model
--------------------------

model/ifu_l2.m holds the miss registers, the request port with valid and ready, the L2, the fill port, the fill buffer, the invalidate command and the core reset.
It is an event model, in which each step is one message or one action of the block, in any order the rules allow.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Miss registers
     - 2
     - 8
   * - Physical lines
     - 2
     - 2^42
   * - Sets through which a line can be missed
     - 2
     - 2
   * - Banks
     - 1
     - 2
   * - Fill buffer
     - 2 beats
     - 2 beats per bank
   * - Requests the L2 holds at once
     - 2
     - Not limited
   * - Resets and invalidate commands in one run
     - 1 each
     - Not limited

A demand line misses, joins the live miss register of its line and set or takes a free one, and is fetched again later when none is free.
A prefetch takes a free miss register for a line and set that has none.
One miss register at a time drives `l2_req_valid` and holds it until `l2_req_ready`.
The L2 takes requests in any order and starts each fill at any time after it takes the request.
It sends the two beats in either order, interleaved with beats of other fills, each with or without `l2_fill_error`.
A fill that the L2 has started is on the bus, and a reset no longer stops it.
Two requests at the L2 are enough, because each miss register has at most one request there, and a request that a reset cleared is answered before the sweep ends, which is before any miss register can be allocated again.
With three places and an invariant that at most two of them are live, a run found no error in the same 2,364,920 states.

Every line of the model lies in one bank, so two miss registers are the fewest that can fill its buffer and have a third beat refused.
A beat that is taken enters the fill buffer, or is refused if the buffer already holds two beats.
The bank writes the waiting beats into the victim way one at a time, in any order and after any number of other steps.
When both beats of the last request are written, the tag write installs the line, or, after an error or an invalidate, frees the miss register without installing it.
A miss register with a refused beat waits until both beats are in and every beat taken has been written.
If it has taken no error bit, it then sends its request again under the same id, and its count of written beats starts again from zero.
If it has taken an error bit, on a beat that entered the fill buffer or on the refused beat, its line can never be installed, and it goes to the tag write of a failed fill instead.
An error on any beat taken for the miss register keeps the line out, including an error on either beat of a request that was sent again.
At the tag write, a demand line that waited hits after an install, leaves with its fault bit set after an error, with or without an invalidate, and is fetched again after an invalidate alone.
A cached line may be replaced at any time.

For its checks the model keeps three records that the block does not hold: every error bit taken, the number of beats in the victim way that came from the last request, and whether the fill that a line waited on failed.
The choice between a second request and the tag write reads the miss register's own error bit, as `ifu_miss` does, while the invariant that forbids a second request after an error reads the record of every error bit taken.
A rule that lost or cleared the bit would therefore still be caught.
The invariant is stated on the state in which a miss register waits to send its request, which it enters only when it is allocated, with no beat taken, or when it is to be sent again.

The model leaves out the following:

* The pipeline and the tables, apart from the fill buffer.
* The second bank, and the order in which a bank writes its buffer.
* All timing. The tag write follows the last beat written at once, and a line whose fill failed leaves at the tag write, whereas in the block line generation first issues it once more with a mark. A miss register with a refused beat and an error also goes to its tag write at once, where the block takes one more cycle to set `written`. Because the last write can wait for any other step, the tag write can still fall between any two steps.
* A demand line that waits on a fill only because the fill evicts its way, which ifu_pipe covers.
* The counters.

Pipeline model
--------------

model/ifu_pipe.m is a cycle model of one bank with stages G, F0, F1 and F2, the tag table, the data table, the way predictor, the two-beat fill buffer, the miss registers and the tag read-modify-write.
One rule is one clock cycle, and its parameters are that cycle's inputs: an enqueue or a redirect with its enqueue, a prefetch probe, a fill beat with or without an error, and the victim way for a miss that allocates.
The model starts with `rst_n` asserted, so every run begins with the reset sweep.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Banks
     - 1
     - 2
   * - Sets x ways
     - 1 x 2
     - 64 x 4 per bank
   * - Frames (tags)
     - 2
     - 2^36
   * - Miss registers
     - 2
     - 8
   * - FTQ entries, one line each
     - 2
     - 24
   * - Fill buffer
     - 2 beats
     - 2 beats per bank

F0 serves, in this order: the first line after a redirect, a full fill buffer, a way replay, a fill beat, a tag write, a tag read or sweep step, a demand line from G, a prefetch probe.
A probe that finds F0 taken is dropped.
F2 compares the tag row that F0 read with the line's frame and masks every way that is the victim of a fill that has written a beat.
A hit on the predicted way delivers the line.
A hit on another way loads the replay register, writes the way predictor, and squashes the younger lines in G, F0 and F1 and the probes in F0 and F1.
A miss joins or allocates a miss register, squashes the younger lines and rewinds the fetch position to the missed line, which waits in line generation until that miss register is freed.
A redirect kills every line, replay, probe and rewind in G to F2 at the end of its cycle, and its first line enters G in the same cycle.
A beat on the fill port enters the fill buffer at the end of its cycle and is written to the victim way in F0 later.
When both beats are written, the tag row is read in F0, held in the F1 register, and written in F0 two or more cycles after the read.

A beat that finds the buffer full is refused, and its error bit is taken as for any other beat.
The miss register then waits until both beats are in and every beat taken is written.
If it has taken no error, the L2 may send the refused beats again, which stands for the second request that ifu_l2 checks.
If it has taken an error, the register spends one cycle in the state in which the block sets `written` to both beats, and its tag read can start in the next cycle, as for a failed fill.
The victim mask follows the beats written, as the block's `touched` does, and not the `written` register that the block sets to both beats.
A failed register whose beats were both refused therefore leaves its victim way unmasked, and the old line in that way can still hit until the tag write marks it invalid, because its data was never overwritten.

Before release 1.2 the model let the L2 send a refused beat again at any time and kept no error bit of a refused beat.
Now that the choice between a second request and the tag write depends on the error bits of both beats, a refused beat is sent again only after that choice, as in the block.
The error bit of a beat that was taken is recorded when the beat is written and that of a refused beat when it is refused, and both are known when the choice is made, because every beat taken has been written by then.

The ITLB maps each page to the frame of the same number and always hits, so the frame travels with the line, and the replay register holds the line's own frame.
The data of a way is recorded as the line that both of its halves hold, and the single-writer rule that makes this exact is checked as an assertion.

The model leaves out:

* the second bank, so the cross-bank squash and `line_odd_first` are not checked here and rest on the testbench;
* the second set, so the sweep has one step and no collision between sets is checked (the rules below concern one set);
* the invalidate command: a run with it passed 2.87 million states in 374 seconds without an error and was stopped, so the invalidate rules are checked only at message level in ifu_l2, and the rule that a sweep step waits for an open tag read-modify-write is adopted without a model check;
* a reset in mid-traffic, which ifu_l2 covers;
* ITLB misses and faults, `decode_stall`, tag parity and the counters;
* the fault bit of a line whose own fill failed, which ifu_l2 covers; here that line is fetched again;
* the beat already taken when a request is sent again, which the block writes a second time and which can carry an error in the second request. The model sends only the refused beats again, and ifu_l2 and the testbench cover the rest;
* a third line. With two frames, a failed register whose beats were both refused never has a valid line in its victim way, because the only other line is the one whose beats filled the buffer. That case was checked without liveness in a separate run with a third frame that only prefetch probes use (see Results), which takes far longer than 300 seconds;
* the request handshake: the L2 takes every request at once, as ifu_l2 covers `l2_req_ready`.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Model
     - Property
     - Kind
     - Class
   * - ifu_l2
     - One miss register per line and set
     - Invariant
     - Ownership
   * - ifu_l2
     - No live miss register for a cached line and set, and no line installed twice in a set
     - Invariant, assertion
     - Ownership
   * - ifu_l2
     - At most one live request per id at the L2, apart from requests that a reset cleared
     - Invariant
     - Ownership
   * - ifu_l2
     - A beat of a request cleared by a reset never completes a miss register
     - Assertion
     - Ownership
   * - ifu_l2
     - A beat that matches a live miss register by id and line address is one it expects, from a request that was taken and with a beat number that has not arrived
     - Assertion
     - Order
   * - ifu_l2
     - The request port holds a waiting request, and a waiting line has a live miss register of its own line and set
     - Invariant
     - Order
   * - ifu_l2
     - A line requested before an invalidate command is never installed
     - Assertion
     - Data
   * - ifu_l2
     - The fill buffer never holds more than two beats
     - Invariant
     - Order
   * - ifu_l2
     - No beat of a request is left in the fill buffer when its miss register sends the request again or is freed
     - Assertion
     - Order
   * - ifu_l2
     - A line is installed only from the two beats of the last request of its miss register
     - Assertion
     - Data
   * - ifu_l2
     - A line with an error on any beat taken for its miss register is never installed
     - Assertion
     - Data
   * - ifu_l2
     - A line whose own fill failed is not fetched again
     - Invariant
     - Deadlock
   * - ifu_l2
     - A miss register that has taken an error bit, on a beat taken or refused, never sends its request again
     - Invariant
     - Order
   * - ifu_l2
     - A miss register with a refused beat waits only for a beat of its request, from the L2 or the fill buffer, so it sends the request again or goes to its tag write unless a reset clears it
     - Invariant
     - Deadlock
   * - ifu_l2
     - From every state, a state with no line waiting can be reached
     - Liveness
     - Deadlock
   * - ifu_pipe
     - No two valid ways of a set hold the same tag
     - Invariant
     - Ownership
   * - ifu_pipe
     - One miss register per line and set
     - Invariant
     - Ownership
   * - ifu_pipe
     - Two live fills never write the same victim way, and no two ways hit at once
     - Assertion
     - Ownership
   * - ifu_pipe
     - A line is delivered only on a hit of its predicted or replay way whose data is its own line
     - Assertion
     - Data
   * - ifu_pipe
     - The line delivered is the oldest FTQ entry not yet delivered, and no line is delivered twice
     - Assertion
     - Order
   * - ifu_pipe
     - A beat is refused only in a cycle in which the first line after a redirect holds F0, and a replay never waits behind another
     - Assertion
     - Order
   * - ifu_pipe
     - From every state, a state with an empty FTQ and no live miss register can be reached
     - Liveness
     - Deadlock
   * - Both
     - Some rule is always enabled
     - Rumur deadlock check (stuck)
     - Deadlock

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Rules
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - ifu_l2
     - Release 1.1
     - 3,174,104
     - 23,359,446
     - 117 s
     - No error
   * - ifu_l2
     - Release 1.1, with the invariant of rule 15
     - 10,518
     - 35,753
     - 1 s
     - L2-13
   * - ifu_l2
     - Release 1.2
     - 2,364,920
     - 17,497,878
     - 84 s
     - No error
   * - ifu_pipe
     - Release 1.1
     - 371,024
     - 13,894,616
     - 116 s
     - No error
   * - ifu_pipe
     - Release 1.2
     - 756,520
     - 25,017,584
     - 227 s
     - No error
   * - ifu_pipe with a third frame for probes, no liveness
     - Release 1.2
     - 9,139,998
     - 427,918,874
     - 818 s
     - No error

Every figure was measured on 23 December 2026 on one development machine with 15 cores, which place-and-route jobs shared, with Rumur 2025.02.02, so the times vary with its load.
The release 1.2 rows of ifu_l2 and ifu_pipe come from one run of `make -C model`, the L2-13 row from a run of the same target with the rule of release 1.1 in ifu_l2.m, and the release 1.1 rows from the models of release 1.1 checked by the same Makefile on the same day.
The state counts of release 1.1 match those recorded before, with times of 126 and 133 seconds.
The rules fired include the liveness passes, which took about 180 of the 227 seconds of ifu_pipe and about 47 of the 84 seconds of ifu_l2.
ifu_pipe now leaves only about 70 seconds of its limit, and an earlier run of the same model took 239 seconds, so a run on a busier machine can fail on time alone.

ifu_l2 has fewer states under rule 15, because a miss register that has taken an error ends with its tag write instead of a second request.
ifu_pipe has about twice as many, mainly because a refused beat now leaves its mark and its error bit in the miss register, and a failed register with a refused beat goes through a state of its own to the tag write.

The last row is ifu_pipe.m with `PAGES` set to 3, the enqueue and redirect input limited to the first two frames, so that the third is used only by prefetch probes, and the liveness property taken out.
It checks the case that two frames cannot reach, a failed register whose beats were both refused while its victim way holds a valid line.
That the case is reached was shown on one thread with an invariant that forbids it, which failed after 17 steps, and with an assertion against a demand hit on the old line between the tag read and the tag write of that register, which failed after 22 steps with the line delivered with its own data.
The same model with its liveness property ran for an hour without finishing its liveness pass and was stopped, so liveness with a third frame is not checked.

Counterexamples
---------------

The first full run of ifu_pipe found P-1.
Every other trace was produced by the model with one of its rules taken out, which shows both that the check can fail and why the rule is there.
Lines A and B lie in one set of one bank and have different frames.

.. list-table::
   :header-rows: 1

   * - Name
     - Trace
     - Property that fails
     - Rule
   * - L2-1
     - Miss register 1 requests A through set 1, and the L2 starts the fill. `rst_n` is asserted and released, and the sweep ends. A misses through set 0 and takes miss register 1. Beat 0 of the old fill arrives and matches id 1 and A before the new request has been sent
     - Expected beat
     - 1
   * - L2-2
     - Miss register 1 requests A. Beat 0 arrives with `l2_fill_error`, and the miss register is freed. Beat 1 arrives and matches a miss register that expects no beat, and would complete one that took id 1 again
     - Expected beat
     - 3
   * - L2-3
     - Miss register 1 requests A, and beat 0 arrives. The invalidate command is written, then beat 1 arrives, and A is installed with data read before the command
     - Stale line installed
     - 4
   * - L2-4
     - Miss register 1 requests A. Beat 0 is refused, and the register sends its request again at once. Beat 1 of the first request then arrives at a register that waits for its request to be taken
     - Expected beat
     - 3
   * - L2-5
     - The count of written beats is kept across the second request. A and B miss. Beat 0 of B and beat 0 of A fill the buffer, and beat 1 of A is refused. A's beat 0 is written and A is requested again. Beat 0 of the second request is written, the count reaches two, and A is installed as soon as beat 1 arrives, before that beat is written
     - Line from two requests installed
     - 3
   * - L2-6
     - The second request does not wait for the beats taken to be written. A and B miss. Beat 0 of B and beat 0 of A fill the buffer, and beat 1 of A is refused. A is requested again while its beat 0 still waits in the buffer
     - Beat left in the buffer
     - 3
   * - L2-7
     - No beat is refused. A and B miss. Beat 0 of B and beats 0 and 1 of A arrive before any beat is written, and the third enters a full buffer
     - Fill buffer overflow
     - 9
   * - L2-8
     - A register with a refused beat never requests again. A and B miss. Beat 0 of B and beat 0 of A fill the buffer, beat 1 of A is refused, and A's beat 0 is written, after which A waits for nothing. With the invariant on refused beats taken out as well, a run that spends the invalidate command and the reset first ends with both registers in this state, all four lines waiting or missing and no rule enabled
     - Refused beat waits for nothing, then Rumur's deadlock check
     - 3
   * - L2-9
     - The error bit is left out of the install decision. A misses, beat 0 arrives, then beat 1 with `l2_fill_error`, both are written and A is installed
     - Line with an error installed
     - 14
   * - L2-10
     - The error bit is cleared when the request is sent again. A and B miss. Beat 0 of B and beat 0 of A fill the buffer, and beat 1 of A, with `l2_fill_error`, is refused. A is requested again, both beats of the second request arrive without error, and A is installed
     - Line with an error installed
     - 14
   * - L2-11
     - A line whose fill failed misses again (the RTL before R18). A misses, beat 1 of its fill has `l2_fill_error`, and at the tag write the waiting line misses again and would send a new request
     - Failed line fetched again
     - 13
   * - L2-12
     - A failed fill does not release its waiting line. A misses, and beat 1 of its fill has `l2_fill_error`. The tag write frees the miss register without letting the waiting line leave, which then waits on a free register. A run on four threads found the same with the invalidate command written before the L2 took the request
     - Waiting line has its register
     - 13
   * - L2-13
     - A register with an error is requested again (the rule of release 1.1). A and B miss. Beat 0 of B and beat 0 of A fill the buffer, and beat 1 of A, with `l2_fill_error`, is refused. A's beat 0 is written, and A is requested again although its line can never be installed
     - Register with an error requested again
     - 15
   * - P-1
     - B is in way 0. A misses with victim way 0, and its beat 0 is written, so way 0 is masked. A probe of B misses, allocates with victim way 1, and its fill installs B in way 1 while way 0 still holds B
     - Two ways hold one tag
     - 5
   * - P-2
     - A misses with victim way 0 and its beats are written. A probe of A reads the tag row one cycle before the tag write. The miss register is freed at the tag write, so the probe misses in F2, finds no live miss register and allocates a second fill of A into way 1
     - Two ways hold one tag
     - 6
   * - P-3
     - B is in way 0. A misses with victim way 0, and its beat 1 has `l2_fill_error`. The fill is not installed and way 0 keeps tag B over A's and the error beat's data. A demand of B hits way 0
     - Data of another line
     - 7
   * - P-4
     - A demand of A and a probe of B both miss and both take way 0 as victim. A's beat 0 is written to way 0 while B's fill holds the same way
     - Two fills write one way
     - 8
   * - P-5
     - A misses, and a probe of B misses. Beats of A and B arrive in three cycles in a row while two redirects in a row put their first lines into F0, and the third beat finds the buffer full
     - Fill buffer overflow
     - 9
   * - P-6
     - The victim mask is removed. A is in way 0. A probe of B misses with victim way 0, and B's beat 0 is written to way 0. A demand of A hits way 0, whose first half now holds B
     - Data of another line
     - 10
   * - P-7
     - The squash on a miss is removed. Entry 0, line A, reads the tag row one cycle before A's tag write and misses in F2 while entry 1, also A, is in G. Entry 1 reads after the write, hits and leaves before entry 0
     - Delivered out of order
     - 11

Every counterexample apart from L2-13 is a stimulus in tests/cases/model_counterexamples.txt, one line per case, with three fields separated by `|`: the case name, the stimulus at the block's ports in order, and what the testbench checks.
A and B there are lines of one set and bank with different frames, and A0 to A3 are four such lines that fill a set.
Cases L2-5 to L2-12 are not yet cases of the `models` run of the testbench.
The traces of L2-5 to L2-12 come from copies of ifu_l2.m, each with the rule of one case taken out by tests/cases/bad_inputs/l2_model_break.py and checked on one thread, so that Rumur finds a shortest trace.
In those traces A and B are one line missed through its two sets, which the model handles as it does two lines of one set.

L2-13 comes from ifu_l2.m with the rule of release 1.1 in place of rule 15 and with the invariant of rule 15, checked on one thread.
Its trace is 12 steps long after the start state: the demand misses of A and B, the valid and ready of each request, the L2 starting both fills, beat 0 of B and beat 0 of A into the buffer, beat 1 of A refused with its error, and the write of A's beat 0, after which A waits to send its request again.
The same model checked by `make -C model` on 4 threads found a trace of the same 12 steps with two lines of one set.
Under rule 15 the stimulus of L2-10 is that of L2-13, so A must not be requested a second time, and the check of L2-10 in tests/cases/model_counterexamples.txt, which expects a second request, no longer holds for the block.
The break of L2-10, which clears the error bit when the request is sent again, now leaves ifu_l2 without an error, because no request is sent again after an error.

Rules for the RTL
-----------------

These rules are what the models check, and the RTL of `ifu_miss` and `ifu_bank` must follow them.

#. A beat of a request made before a reset that arrives during the reset or the sweep is dropped without a count. One that arrives later is taken only under rule 3, and then carries the same bytes as the new request's beat, because the cache is read-only. The model holds such beats to the sweep; the interface specification allows them later.
#. A miss register is keyed by line address and set. A second miss of the same line and set, demand or prefetch, joins it, and one request goes to the L2.
#. A beat is taken only when its id names a live miss register whose request the L2 has taken, its line address matches, and that beat number has not arrived. Any other beat is dropped and counted. A miss register is freed only after both beats of its fill, whatever their error bits. A request with a refused beat is sent again, under the same id, only after both of its beats are in and every beat taken from it has been written, and only if no beat taken for the miss register carried an error (rule 15). The tag write counts the beats of the last request only.
#. Every miss register live when the invalidate command takes effect completes without installing its line, and a line that waited on it is fetched again.
#. A read whose tag matches a way masked as the victim of an open fill neither hits nor allocates. A demand line waits on the miss register of that fill and is fetched again when it is freed, and a probe is dropped.
#. A miss register stays live, for joins and for the victim mask, until the end of the cycle after its tag write, so that an access that read the tag row before the write meets it in F2.
#. A fill that is not installed, after an error or an invalidate, still runs its tag read-modify-write and writes its victim way invalid, because its beats may already have overwritten that way's data.
#. The victim way is chosen when the miss register is allocated, among the ways that no other live miss register of the same set and bank holds as victim. With 8 miss registers and 4 ways, a fifth miss to one set and bank finds no way: a demand line is fetched again later and a probe is dropped.
#. The first line after a redirect takes F0 ahead of every other request, and a fill buffer that holds two beats comes next. A beat that finds the buffer full in a cycle in which the first line holds F0 is refused.
#. From its first written beat until the end of the cycle after its tag write, the victim way of a fill counts as invalid in F2.
#. A replay or a miss in F2 squashes every younger line in G, F0 and F1, and a replay also squashes the probes in F0 and F1.
#. Tag reads and writes of a bank are serialised: one read-modify-write at a time, and a sweep step waits while one is between its read and its write.
#. Line generation holds a line that missed until the miss register that it joined or allocated is freed. A line that found no miss register is issued again at once. A line whose own fill failed leaves with its fault bit set and is not fetched again.
#. A fill is not installed if any beat taken for its miss register carried an error, including a refused beat and either beat of a request that was sent again.
#. A miss register that has taken an error, on a beat that entered the fill buffer or on a refused beat, never sends its request again. Once both beats are in and every beat taken has been written, it goes to the tag write of a failed fill, which frees it without installing the line. In the block this tag write starts one cycle later than one that follows the last beat written, because `written` is first set to both beats.

Rules 1, 7 and 8, the second request of rule 3, the refusal of rule 9, the fault of rule 13, the mask of rule 5 and rule 15 add to the contract that the ports show, and the interface specification states them.
Rule 14 follows `ifu_miss`, whose error bit of a miss register also takes the error of a refused beat, and the interface specification states it.
