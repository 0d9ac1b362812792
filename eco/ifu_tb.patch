diff --git a/tb/ifu_ref_model.sv b/tb/ifu_ref_model.sv
index ee250b9..2f7f309 100644
--- a/tb/ifu_ref_model.sv
+++ b/tb/ifu_ref_model.sv
@@ -50,7 +50,9 @@ package ifu_ref_model;
     bit                stale_data;
     int                beats_sent;
     bit [1:0]          error;
+    bit [1:0]          refused;
     int                accept_cycle;
+    int                last_beat_cycle;
   } miss_t;
 
   typedef struct {
@@ -154,6 +156,24 @@ package ifu_ref_model;
     return page_fault || failed_fills > 0;
   endfunction
 
+  // cycles from the second fill beat on the pins to the line on the north pins, with nothing else running
+  localparam int MISS_TO_LINE = 9;
+
+  // A miss register with a refused beat sends its request again only when neither beat carried an
+  // error. With an error it goes straight to the tag write of the failed fill, one cycle later than
+  // if every beat had been taken.
+  function automatic bit sent_again(bit [1:0] refused, bit [1:0] error);
+    return refused != 2'b00 && error == 2'b00;
+  endfunction
+
+  function automatic int l2_requests(bit [1:0] refused, bit [1:0] error);
+    return sent_again(refused, error) ? 2 : 1;
+  endfunction
+
+  function automatic int fill_to_line(bit [1:0] refused);
+    return MISS_TO_LINE + ((refused != 2'b00) ? 1 : 0);
+  endfunction
+
   function automatic logic [VA_W-1:0] page_line_va(logic [PAGE_W-1:0] vpn, int line, int offset);
     return {vpn, 6'(line), 6'(offset)};
   endfunction
diff --git a/tb/ifu_tb.sv b/tb/ifu_tb.sv
index 79c8f56..0c33d11 100644
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -397,12 +397,15 @@ module ifu_tb;
   } raw_beat_t;
 
   miss_t       misses [MSHRS];
+  miss_t       finished [MSHRS];
   miss_t       orphans [$];
   beat_t       beats [$];
   raw_beat_t   raw_beats [$];
   int          error_used [logic [LINE_W-1:0]];
   int          fill_faults [logic [LINE_W-1:0]];
   int          error_faults = 0;
+  int          fault_cycle = -1;
+  logic [LINE_W-1:0] fault_line = '0;
   bit          error_line_on = 1'b0;
   logic [LINE_W-1:0] error_line = '0;
   int          last_fill_cycle = 0;
@@ -507,6 +510,7 @@ module ifu_tb;
     end
     for (int k = 0; k < MSHRS; k++) begin
       misses[k] = '{default: 0};
+      finished[k] = '{default: 0};
       first_beat_cycle[k] = 0;
       first_beat_number[k] = 0;
     end
@@ -657,6 +661,8 @@ module ifu_tb;
     if (fault && !pages[vpn].fault) begin
       fill_faults[pline]--;
       error_faults++;
+      fault_cycle = cycle;
+      fault_line = addr;
     end
     if (!fault && data !== memory_line(physical_line(addr))) begin
       fail($sformatf("%s %s line %h: data differs from memory at PA line %h", kind, slot, addr, physical_line(addr)));
@@ -1140,6 +1146,12 @@ module ifu_tb;
     if (frame_sets(addr[LINE_W-1:6]) == 1 && live_in_set(addr) >= WAYS) begin
       fail($sformatf("L2 request id %0d for line %h while its bank and set already have four live miss registers", id, addr));
     end
+    if (finished[id].refused != 2'b00 && finished[id].addr == addr
+        && !sent_again(finished[id].refused, finished[id].error)) begin
+      fail($sformatf("L2 request id %0d for line %h again %0d cycles after its fill, which had refused beats %b and error bits %b",
+                     id, addr, cycle - finished[id].last_beat_cycle, finished[id].refused, finished[id].error));
+    end
+    finished[id].refused = 2'b00;
     if (trace) begin
       $display("cycle %0d: request id %0d line %h prefetch %b", cycle, id, addr, prefetch);
     end
@@ -1151,6 +1163,7 @@ module ifu_tb;
     misses[id].stale_data = 1'b0;
     misses[id].beats_sent = 0;
     misses[id].error = 2'b00;
+    misses[id].refused = 2'b00;
     misses[id].accept_cycle = cycle;
     if (l2_error_rate > 0 && chance(l2_error_rate) && (!error_used.exists(addr) || error_used[addr] == 0)) begin
       misses[id].error = 2'(1 + below(3));
@@ -1197,6 +1210,8 @@ module ifu_tb;
     if (misses[id].beats_sent == 2) begin
       last_fill_cycle = cycle;
       misses[id].live = 1'b0;
+      misses[id].last_beat_cycle = cycle;
+      finished[id] = misses[id];
       if (misses[id].error != 2'b00) begin
         counts.fill_errors++;
         sticky_fill_error = 1'b1;
@@ -3165,6 +3180,185 @@ module ifu_tb;
     print_case("L2-4");
   endtask
 
+  function automatic string l2_13_name(int variant);
+    string suffix [5] = '{"", "a", "b", "c", "d"};
+    return {"L2-13", suffix[variant]};
+  endfunction
+
+  // L2-13: a fill with an error and a refused beat is not requested again. A and B miss in one set of the
+  // even bank. Beat 0 of B and beat 0 of A arrive under the first line of one redirect, and beat 1 of A,
+  // with the error, under the first line of a second redirect, which brings A and B back. Then (a) with
+  // the error on A's beat 0, (b) with both beats of A refused under three redirects in a row, (c) with no
+  // error, so that A is requested again and the second request fails, and (d) as (b) in a full set, with
+  // the set's lines read around A's tag write while the victim way still holds its old line.
+  task automatic l2_13(int variant);
+    logic [VA_W-1:0] held [2];
+    logic [VA_W-1:0] line_a;
+    logic [VA_W-1:0] line_b;
+    logic [VA_W-1:0] ways [$];
+    logic [LINE_W-1:0] pline;
+    bit [1:0] refused;
+    bit [1:0] error;
+    string name;
+    bit both;
+    bit waiting;
+    int id_a;
+    int id_b;
+    int start;
+    int last;
+    int stop;
+    int requests_before;
+    int earlier [$];
+    int again;
+    int faults_before;
+    int unsigned errors_before;
+    int unsigned dropped_before;
+
+    name = l2_13_name(variant);
+    both = (variant == 2 || variant == 4);
+    waiting = (variant != 4);
+    axi_write(REG_CTRL, CTRL_RESET);
+    for (int k = 0; k < 2; k++) begin
+      held[k] = line_va(page(3), 2 * (14 + k));
+    end
+    if (variant == 4) begin
+      for (int k = 0; k < WAYS; k++) begin
+        ways.push_back(set_line(k, 28));
+      end
+      line_a = set_line(WAYS, 28);
+      line_b = cold_line_away(0, line_a);
+      invalidate_cache(name);
+      fetch_lines(ways, name);
+      foreach (ways[k]) begin
+        earlier.push_back(request_count(ways[k]));
+      end
+    end else begin
+      line_a = set_line(4 + 2 * variant, 26);
+      line_b = set_line(5 + 2 * variant, 26);
+    end
+    pline = physical_line(line_a[VA_W-1:6]);
+    fetch_lines('{held[0], held[1]}, name);
+    command(3'b100);
+    requests_before = request_count(line_a);
+    faults_before = error_faults;
+    errors_before = counts.fill_errors;
+    dropped_before = counts.dropped;
+
+    // both misses, with their fills held until both requests are taken
+    hold_new_fills = 1'b1;
+    push_block(line_a, 63);
+    push_block(line_b, 63);
+    wait_request(line_a, id_a, name);
+    wait_request(line_b, id_b, name);
+    hold_new_fills = 1'b0;
+    refused = both ? 2'b11 : 2'b10;
+    error = (variant == 1) ? 2'b01 : (variant == 3) ? 2'b00 : 2'b10;
+    misses[id_a].refused = refused;
+    misses[id_a].error = error;
+
+    // the beats under the redirects
+    start = cycle + 6;
+    push_redirect(make_block(held[0], 63, 1'b0), 1'b1, TO_TAIL, 0, start + 1);
+    if (both) begin
+      release_beats(id_b, start, start + 1);
+      release_beats(id_a, start + 2, start + 3);
+      push_redirect(make_block(held[1], 63, 1'b0), 1'b1, TO_TAIL, 0, start + 2);
+      last = start + 3;
+    end else begin
+      release_beats(id_b, start, cycle + 100000);
+      release_beats(id_a, start + 1, start + 2);
+      last = start + 2;
+    end
+    if (variant == 4) begin
+      push_redirect(make_block(ways[0], 63, 1'b0), 1'b1, TO_TAIL, 0, last);
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int k = 0; k < WAYS; k++) begin
+          if (pass + k > 0) begin
+            push_item(make_block(ways[k], 63, 1'b0), 1'b1, 1'b0, TO_RANDOM, 0, last);
+          end
+        end
+      end
+    end else begin
+      push_redirect(make_block(line_a, 63, 1'b0), 1'b1, TO_TAIL, 0, last);
+      push_item(make_block(line_b, 63, 1'b0), 1'b1, 1'b0, TO_RANDOM, 0, last);
+    end
+    hold_new_fills = (variant == 3);
+    while (cycle < last + 1) begin
+      tick(1);
+    end
+    if (last_redirect_cycle != last || first_beat_cycle[id_a] != start + 1 + int'(both)) begin
+      fail($sformatf("bench error: %s beats or redirects off their plan", name));
+    end
+
+    // the second request of (c), whose beat 0 fails
+    if (variant == 3) begin
+      stop = cycle + 100;
+      while (request_count(line_a) < requests_before + 2) begin
+        tick(1);
+        if (cycle > stop) begin
+          fail($sformatf("%s: line %h was not requested again after a refused beat without an error", name, line_a));
+        end
+      end
+      hold_new_fills = 1'b0;
+      misses[id_a].error = 2'b01;
+      release_beats(id_a, cycle + 2, cycle + 3);
+    end
+    if (!both) begin
+      tick(30);
+      release_beats(id_b, cycle + 1, cycle + 1);
+    end
+    drain(name);
+
+    if (request_count(line_a) != requests_before + l2_requests(refused, error)) begin
+      fail($sformatf("%s: line %h requested %0d times, expected %0d", name, line_a, request_count(line_a) - requests_before,
+                     l2_requests(refused, error)));
+    end
+    if (waiting && (error_faults != faults_before + 1 || fault_line != line_a[VA_W-1:6])) begin
+      fail($sformatf("%s: %0d lines left with fault set, expected line %h once", name, error_faults - faults_before, line_a));
+    end
+    if (!waiting && error_faults != faults_before) begin
+      fail($sformatf("%s: line %h left with fault set", name, fault_line));
+    end
+    if (counts.fill_errors != errors_before + 1 || counts.dropped != dropped_before) begin
+      fail($sformatf("bench error: %s counted %0d failed fills and %0d dropped beats", name,
+                     counts.fill_errors - errors_before, counts.dropped - dropped_before));
+    end
+    check_counters(name);
+
+    // the victim of (d) requested once more, after the tag write left its way invalid
+    if (variant == 4) begin
+      fetch_lines(ways, name);
+      again = 0;
+      foreach (ways[k]) begin
+        again += request_count(ways[k]) - earlier[k];
+        if (request_count(ways[k]) > earlier[k] + 1) begin
+          fail($sformatf("%s: line %h of the set requested %0d times", name, ways[k], request_count(ways[k]) - earlier[k]));
+        end
+      end
+      if (again != 1) begin
+        fail($sformatf("%s: %0d lines of the full set requested again, expected the victim alone", name, again));
+      end
+    end
+
+    // A was not installed
+    finished[id_a].refused = 2'b00;
+    fill_faults.delete(pline);
+    requests_before = request_count(line_a);
+    fetch_lines('{line_a}, name);
+    if (request_count(line_a) != requests_before + 1) begin
+      fail($sformatf("%s: line %h hit after its failed fill", name, line_a));
+    end
+    print_case(name);
+  endtask
+
+  task automatic case_l2_13();
+    for (int variant = 0; variant < 5; variant++) begin
+      if (only_case == "" || only_case == "L2-13" || only_case == l2_13_name(variant)) begin
+        l2_13(variant);
+      end
+    end
+  endtask
+
   // P-1: lines of a full set while a fill that evicts one of them is open
   task automatic case_p1();
     logic [VA_W-1:0] held [$];
@@ -3461,9 +3655,9 @@ module ifu_tb;
       line_x = cold_line_group(k % 2, k / 2);
       push_block(line_x, 63);
       drain("MISS_TO_LINE");
-      if (last_line_cycle - last_fill_cycle != 9) begin
-        fail($sformatf("line %h left %0d cycles after its second fill beat, MISS_TO_LINE is 9", line_x,
-                       last_line_cycle - last_fill_cycle));
+      if (last_line_cycle - last_fill_cycle != MISS_TO_LINE) begin
+        fail($sformatf("line %h left %0d cycles after its second fill beat, MISS_TO_LINE is %0d", line_x,
+                       last_line_cycle - last_fill_cycle, MISS_TO_LINE));
       end
     end
     axi_write(REG_CTRL, CTRL_RESET);
@@ -4232,6 +4426,275 @@ module ifu_tb;
     print_case("R19");
   endtask
 
+  // refused fill beats and fill errors
+
+  typedef enum int {
+    ERROR_REFUSED,
+    ERROR_TAKEN,
+    BOTH_REFUSED,
+    ERROR_RESENT
+  } refusal_t;
+
+  typedef enum int {
+    BY_DEMAND,
+    BY_PREFETCH,
+    WITH_INVALIDATE,
+    WITH_RESET
+  } refusal_run_t;
+
+  // From the second of two refused beats on the pins to the faulting line. The beats that the buffer
+  // still holds are written in the two cycles after the refusal, ahead of the tag write, and the tag read
+  // of B's fill then takes F0 one cycle ahead of the waiting line.
+  localparam int BOTH_REFUSED_TO_LINE = MISS_TO_LINE + 3;
+
+  function automatic string run_label(refusal_run_t run);
+    case (run)
+      BY_PREFETCH: return "prefetch";
+      WITH_INVALIDATE: return "invalidate";
+      WITH_RESET: return "reset";
+      default: return "demand";
+    endcase
+  endfunction
+
+  // rst_n low for four cycles
+  task automatic pulse_reset();
+    reset_request = 4;
+    tick(1);
+    wait_core_run();
+  endtask
+
+  task automatic invalidate_now(string where);
+    axi_write(REG_CMD, 32'h1);
+    tick(8);
+    wait_sweep_done(where);
+  endtask
+
+  // S misses, and one beat of its fill, or both, find the fill buffer full while the first line of a
+  // redirect holds F0. B's two beats fill the buffer under the first redirect and S's beat comes in the
+  // cycle of the second. For BOTH_REFUSED a beat of C comes between S's beats and a third redirect refuses
+  // the second. Otherwise S's other beat comes alone, once S has been fetched again and waits on it.
+  task automatic refused_fill(refusal_t kind, refusal_run_t run, int bank);
+    logic [VA_W-1:0] held [3];
+    logic [VA_W-1:0] subject;
+    logic [VA_W-1:0] companion;
+    logic [VA_W-1:0] third;
+    logic [LINE_W-1:0] pline;
+    bit [1:0] refused;
+    bit [1:0] error;
+    string side;
+    string name;
+    bit prefetch;
+    int id;
+    int id_companion;
+    int id_third;
+    int refused_beat;
+    int start;
+    int last_redirect;
+    int last_beat;
+    int due;
+    int stop;
+    int requests_before;
+    int faults_before;
+    int unsigned errors_before;
+
+    side = (bank == 1) ? "odd" : "even";
+    name = $sformatf("%s %s %s", kind.name(), run_label(run), side);
+    prefetch = (run == BY_PREFETCH);
+    refused_beat = (int'(kind) + bank) % 2;
+    for (int k = 0; k < 3; k++) begin
+      held[k] = line_va(page(3), 2 * (10 + k) + bank);
+    end
+    subject = cold_line(bank);
+    companion = cold_line(bank);
+    third = cold_line(bank);
+    pline = physical_line(subject[VA_W-1:6]);
+    fetch_lines('{held[0], held[1], held[2]}, name);
+    command(3'b100);
+    requests_before = request_count(subject);
+    errors_before = counts.fill_errors;
+    faults_before = error_faults;
+
+    // misses with their fills held; S is the demand miss, or is prefetched behind B
+    hold_new_fills = 1'b1;
+    if (prefetch) begin
+      push_block(companion, 63);
+      push_block(subject, 63);
+    end else begin
+      push_block(subject, 63);
+      push_block(companion, 63);
+    end
+    if (kind == BOTH_REFUSED) begin
+      push_block(third, 63);
+    end
+    wait_request(subject, id, name);
+    wait_request(companion, id_companion, name);
+    if (kind == BOTH_REFUSED) begin
+      wait_request(third, id_third, name);
+    end
+    hold_new_fills = 1'b0;
+    if (misses[id].prefetch != prefetch) begin
+      fail($sformatf("bench error: %s line %h was requested with prefetch %b", name, subject, misses[id].prefetch));
+    end
+
+    refused = (kind == BOTH_REFUSED) ? 2'b11 : 2'b01 << refused_beat;
+    case (kind)
+      ERROR_REFUSED: error = 2'b01 << refused_beat;
+      ERROR_TAKEN: error = 2'b10 >> refused_beat;
+      BOTH_REFUSED: error = 2'b01 << bank;
+      default: error = 2'b00;
+    endcase
+    misses[id].error = error;
+    misses[id].refused = refused;
+    if (run == WITH_INVALIDATE && kind == BOTH_REFUSED) begin
+      invalidate_now(name);
+    end
+
+    // the stream
+    start = cycle + 6;
+    latency_last = -1;
+    release_beats(id_companion, start, start + 1);
+    push_redirect(make_block(held[0], 63, 1'b0), 1'b1, TO_TAIL, 0, start + 1);
+    push_redirect(make_block(held[1], 63, 1'b0), 1'b1, TO_TAIL, 0, start + 2);
+    if (kind == BOTH_REFUSED) begin
+      release_beats(id_third, start + 3, start + 5);
+      release_beats(id, start + 2 + 2 * bank, start + 4 - 2 * bank);
+      push_redirect(make_block(prefetch ? held[2] : subject, 63, 1'b0), 1'b1, TO_TAIL, 0, start + 4);
+      last_redirect = start + 4;
+    end else begin
+      release_beats(id, (refused_beat == 0) ? start + 2 : cycle + 100000, (refused_beat == 1) ? start + 2 : cycle + 100000);
+      last_redirect = start + 2;
+    end
+    while (cycle < last_redirect + 8) begin
+      tick(1);
+    end
+    if (last_redirect_cycle != last_redirect || first_beat_cycle[id] != start + 2 || first_beat_cycle[id_companion] != start) begin
+      fail($sformatf("bench error: %s stream off its plan (redirect %0d, beats %0d and %0d)", name,
+                     last_redirect_cycle - start, first_beat_cycle[id_companion] - start, first_beat_cycle[id] - start));
+    end
+    if (kind != BOTH_REFUSED || prefetch) begin
+      if (latency_last < 0 || latency_last > 4) begin
+        fail($sformatf("%s: first line after the redirect in cycle %0d", name, latency_last));
+      end
+    end
+
+    // S's other beat, or its second request
+    if (kind == BOTH_REFUSED) begin
+      last_beat = start + 4;
+    end else begin
+      if (run == WITH_INVALIDATE && kind != ERROR_RESENT) begin
+        invalidate_now(name);
+      end
+      if (!prefetch) begin
+        push_block(subject, 63);
+      end
+      tick(20);
+      hold_new_fills = (kind == ERROR_RESENT);
+      last_beat = cycle + 2;
+      release_beats(id, last_beat, last_beat);
+    end
+    if (kind == ERROR_RESENT) begin
+      stop = cycle + 100;
+      while (request_count(subject) < requests_before + 2) begin
+        tick(1);
+        if (cycle > stop) begin
+          fail($sformatf("%s: line %h was not requested again after a refused beat", name, subject));
+        end
+      end
+      hold_new_fills = 1'b0;
+      if (!misses[id].live || misses[id].addr != pline || misses[id].prefetch != prefetch) begin
+        fail($sformatf("%s: line %h was not requested again as the same request, id %0d and prefetch %b", name, subject,
+                       id, prefetch));
+      end
+      misses[id].error = 2'b01 << bank;
+      if (run == WITH_INVALIDATE) begin
+        invalidate_now(name);
+      end
+      last_beat = cycle + 4;
+      release_beats(id, last_beat - 1 + bank, last_beat - bank);
+    end
+
+    case (kind)
+      BOTH_REFUSED: due = last_beat + BOTH_REFUSED_TO_LINE;
+      ERROR_RESENT: due = last_beat + fill_to_line(2'b00);
+      default: due = last_beat + fill_to_line(refused);
+    endcase
+    if (run == WITH_RESET) begin
+      // two cycles before the line is due, and after any second request would have been taken
+      while (cycle < due - 3) begin
+        tick(1);
+      end
+      pulse_reset();
+    end
+    drain(name);
+
+    if (request_count(subject) != requests_before + l2_requests(refused, (kind == ERROR_RESENT) ? 2'b00 : error)) begin
+      fail($sformatf("%s: line %h requested %0d times, expected %0d", name, subject, request_count(subject) - requests_before,
+                     l2_requests(refused, (kind == ERROR_RESENT) ? 2'b00 : error)));
+    end
+    if (prefetch || run == WITH_RESET) begin
+      if (error_faults != faults_before) begin
+        fail($sformatf("%s: line %h left with fault set", name, fault_line));
+      end
+    end else begin
+      if (error_faults != faults_before + 1 || fault_line != subject[VA_W-1:6]) begin
+        fail($sformatf("%s: %0d lines left with fault set, expected line %h once", name, error_faults - faults_before, subject));
+      end
+      $display("%s: fault %0d cycles after the last beat", name, fault_cycle - last_beat);
+      if (fault_cycle != due) begin
+        fail($sformatf("%s: line %h left with fault set %0d cycles after the last fill beat, expected %0d",
+                       name, subject, fault_cycle - last_beat, due - last_beat));
+      end
+    end
+    if (run != WITH_RESET && (counts.fill_errors != errors_before + 1 || !sticky_fill_error)) begin
+      fail($sformatf("bench error: %s counted %0d failed fills", name, counts.fill_errors - errors_before));
+    end
+    check_counters(name);
+
+    // the line was not installed
+    finished[id].refused = 2'b00;
+    fill_faults.delete(pline);
+    requests_before = request_count(subject);
+    fetch_lines('{subject}, name);
+    if (request_count(subject) != requests_before + 1) begin
+      fail($sformatf("%s: line %h hit after its failed fill", name, subject));
+    end
+    print_case(name);
+  endtask
+
+  task automatic run_refusals();
+    refusal_t kind;
+    string only_variant;
+    int only_bank;
+    cycle_limit = 80000;
+    commit_rate = 1000;
+    commit_pair_rate = 1000;
+    enqueue_pair_rate = 1000;
+    l2_ready_rate = 1000;
+    l2_latency_min = 8;
+    l2_latency_max = 16;
+    boot(CTRL_RESET);
+    void'($value$plusargs("case=%s", only_case));
+    only_variant = "";
+    only_bank = -1;
+    void'($value$plusargs("variant=%s", only_variant));
+    void'($value$plusargs("bank=%d", only_bank));
+    kind = kind.first();
+    forever begin
+      for (int run = 0; run < 4; run++) begin
+        for (int bank = 0; bank < 2; bank++) begin
+          if ((only_case == "" || only_case == kind.name()) && (only_variant == "" || only_variant == run_label(refusal_run_t'(run)))
+              && (only_bank < 0 || only_bank == bank)) begin
+            refused_fill(kind, refusal_run_t'(run), bank);
+          end
+        end
+      end
+      if (kind == kind.last()) begin
+        break;
+      end
+      kind = kind.next();
+    end
+  endtask
+
   task automatic run_review();
     cycle_limit = 150000;
     commit_rate = 1000;
@@ -4274,6 +4737,7 @@ module ifu_tb;
     if (only_case == "" || only_case == "L2-2") case_l2_2();
     if (only_case == "" || only_case == "L2-3") case_l2_3();
     if (only_case == "" || only_case == "L2-4") case_l2_4();
+    if (only_case == "" || only_case.substr(0, 4) == "L2-13") case_l2_13();
     if (only_case == "" || only_case == "P-1") case_p1();
     if (only_case == "" || only_case == "P-2") case_p2();
     if (only_case == "" || only_case == "P-3") case_p3();
@@ -4309,6 +4773,7 @@ module ifu_tb;
       "axi": run_axi();
       "review": run_review();
       "models": run_models();
+      "refusals": run_refusals();
       default: fail({"unknown +test=", test_name});
     endcase
     finish_pass();
diff --git a/tests/cases/model_counterexamples.txt b/tests/cases/model_counterexamples.txt
index b38824b..18e8cdc 100644
--- a/tests/cases/model_counterexamples.txt
+++ b/tests/cases/model_counterexamples.txt
@@ -7,9 +7,10 @@ L2-6 | as L2-5, with a second redirect's first line in the even bank in the cycl
 L2-7 | with CTRL[0] set, enqueue blocks at A and B of the even bank, both missing, and hold both fills; drive beat 0 of B and beats 0 and 1 of A in three cycles in a row while first lines of redirects hold that bank | the fill buffer never holds more than two beats; the beat that finds it full is neither written nor counted in DROPPED; its line is requested again
 L2-8 | as L2-7, and again with a beat of each line refused | every line with a refused beat is requested again once its other beat is in and written; every line leaves with its own data; no line waits more than 3000 cycles
 L2-9 | enqueue a block at A, missing; answer with beat 0 without error and beat 1 with l2_fill_error | A leaves once with line_b_fault set; FILLERR counts 1; a later block at A sends l2_req again
-L2-10 | as L2-5, with l2_fill_error on A's refused beat 1 and no error on either beat of A's second request | A is requested a second time; A leaves once with line_b_fault set; FILLERR counts 1; a later block at A sends l2_req again, so A was not installed
+L2-10 | as L2-5, with l2_fill_error on A's refused beat 1 | A is not requested a second time; A's tag write follows once beat 0 is written; A leaves once with line_b_fault set; FILLERR counts 1; a later block at A sends l2_req again, so A was not installed
 L2-11 | enqueue a block at A, missing; answer with beat 0 without error and beat 1 with l2_fill_error; keep every later fill of A failing | exactly one l2_req for A; A leaves once with line_b_fault set, and the lines after it leave in order
 L2-12 | enqueue a block at A, missing; answer with beat 1 carrying l2_fill_error; repeat with l2_req_ready held low while CMD[0] is written to invalidate, and raised after the command takes effect | in both runs A leaves once with line_b_fault set, after the sweep in the second; one l2_req for A in each; a later block at A sends l2_req again
+L2-13 | with CTRL[0] set, enqueue blocks at A and B of the even bank, both missing, and hold their fills until both l2_req are taken; drive beat 0 of B and beat 0 of A in two cycles in a row while the first line of a redirect holds the even bank, then beat 1 of A with l2_fill_error in the next cycle while a second redirect's first line holds the even bank, so that it is refused; repeat with the error on A's beat 0, with both of A's beats refused, and with no error on the first request and an error on a beat of the second | one l2_req for A, two in the last run; A leaves once with line_b_fault set; B leaves with its own data; FILLERR counts 1; DROPPED does not change; a later block at A sends l2_req again, so A was not installed
 P-1 | fill one set and bank with A0 to A3; enqueue a block at B of the same set; drive beat 0 of B and hold beat 1 for 30 cycles; meanwhile enqueue blocks at A0 to A3 twice with CTRL[0] set so that probes run; then drive beat 1 | no second l2_req for any of A0 to A3 while B's fill is open; every line leaves with its own data; afterwards at most one l2_req per line for the line that B evicted
 P-2 | enqueue a block at A; answer with both beats back to back; keep the prefetcher probing A every cycle (CTRL[0] set, A ahead in the FTQ) across the tag write; then redirect to A | exactly one l2_req for A; A leaves with its data
 P-3 | fill one set and bank with A0 to A3; enqueue a block at B of the same set; drive beat 0 without error and beat 1 with l2_fill_error; then enqueue blocks at A0 to A3 and B | every line that leaves has its own data; B is requested again; the line that B's fill chose as victim is requested again instead of hitting
