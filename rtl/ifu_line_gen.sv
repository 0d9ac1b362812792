module ifu_line_gen
  import ifu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [VA_W-1:0]       bp_start_0,
  input  logic [VA_W-1:0]       bp_start_1,
  input  logic [5:0]            bp_end_0,
  input  logic [5:0]            bp_end_1,
  input  logic [1:0]            bp_taken,
  input  logic [1:0]            bp_valid,
  input  logic                  bp_ready,
  input  logic [1:0]            enq_accept,
  input  logic [IW-1:0]         tail,
  input  logic                  redirect_valid,
  input  logic [IW-1:0]         redirect_index,
  input  logic                  decode_stall,

  output logic [IW-1:0]         read_index_0,
  input  logic [VA_W-1:0]       read_start_0,
  input  logic [5:0]            read_end_0,
  input  logic                  read_taken_0,
  output logic [IW-1:0]         read_index_1,
  input  logic [VA_W-1:0]       read_start_1,
  input  logic [5:0]            read_end_1,
  input  logic                  read_taken_1,

  input  logic                  squash,
  input  logic [IW-1:0]         rewind_index,
  input  logic                  rewind_second,
  input  logic [CW-1:0]         rewind_pending,

  input  logic                  wait_set,
  input  logic [MSHR_W-1:0]     wait_id,
  input  logic                  wait_own,
  input  logic [MSHRS-1:0]      mshr_done,
  input  logic [MSHRS-1:0]      mshr_failed,
  input  logic                  sweep_busy,
  input  logic                  replay_blocked,

  input  logic                  avail_demand_even,
  input  logic                  avail_demand_odd,

  input  logic                  probe_valid,
  input  line_t                 probe_line,
  output logic                  probe_taken,

  output logic                  g_even_valid,
  output logic                  g_even_probe,
  output logic                  g_even_older,
  output line_t                 g_even_line,
  output logic                  g_odd_valid,
  output logic                  g_odd_probe,
  output logic                  g_odd_older,
  output line_t                 g_odd_line,
  output logic                  g_first,
  output logic                  group_advance,

  output logic                  epoch,
  output logic [IW-1:0]         restart_index,
  output logic [1:0]            entries_done,
  output logic                  restart,
  output logic [CW-1:0]         pending
);

  logic [IW-1:0] fetch_index;
  logic          fetch_second;
  logic          stall_q;
  logic          wait_valid;
  logic [MSHR_W-1:0] wait_mshr;
  logic          wait_mshr_own;
  logic          failed_pending;
  logic          failed_now;
  logic          first_pending;

  // candidates from the queue
  logic [IW-1:0] fetch_index_1;
  logic          queue_cross;
  logic          queue_y_same_entry;
  line_t         queue_first;
  line_t         queue_x;
  line_t         queue_y;
  logic          queue_x_valid;
  logic          queue_y_valid;

  assign fetch_index_1 = ftq_next(fetch_index);
  assign read_index_0 = fetch_index;
  assign read_index_1 = fetch_index_1;

  assign queue_cross = block_crosses(read_start_0[5:0], read_end_0);
  assign queue_y_same_entry = !fetch_second && queue_cross;
  assign queue_first = block_line(read_start_0, read_end_0, read_taken_0, fetch_index, fetch_second);

  // the line that waited on a failed fill of its own line carries the error
  always_comb begin
    queue_x = queue_first;
    queue_x.fill_error = failed_pending || failed_now;
  end

  assign queue_y = queue_y_same_entry ? block_line(read_start_0, read_end_0, read_taken_0, fetch_index, 1'b1)
                                      : block_line(read_start_1, read_end_1, read_taken_1, fetch_index_1, 1'b0);
  assign queue_x_valid = (pending != '0);
  assign queue_y_valid = queue_y_same_entry || (pending > CW'(1));

  // group advance from G into F0
  logic g_even_demand;
  logic g_odd_demand;
  logic demand_ok_even;
  logic demand_ok_odd;
  logic group_held;

  assign g_even_demand = g_even_valid && !g_even_probe;
  assign g_odd_demand = g_odd_valid && !g_odd_probe;
  assign demand_ok_even = g_first || avail_demand_even;
  assign demand_ok_odd = g_first || avail_demand_odd;
  assign group_advance = (g_even_demand || g_odd_demand)
                      && (!g_even_demand || demand_ok_even)
                      && (!g_odd_demand || demand_ok_odd);
  assign group_held = (g_even_demand || g_odd_demand) && !group_advance;

  // issue from the queue
  logic          blocked;
  logic          queue_free;
  logic          queue_issue;
  logic          queue_y_ok;
  logic          queue_issue_y;
  logic          queue_x_even;
  logic          queue_issue_even;
  logic          queue_issue_odd;
  logic [1:0]    queue_done;
  logic [IW-1:0] queue_last_index;
  logic          queue_last_last;
  logic [IW-1:0] queue_advance_index;
  logic          queue_advance_second;

  assign blocked = stall_q || sweep_busy;
  // a line that waits on a miss may go in the cycle of that miss's tag
  // write, because it reads the tags only after the write
  assign queue_free = !(wait_valid && !mshr_done[wait_mshr]) && !replay_blocked && !group_held;
  assign queue_issue = queue_x_valid && !blocked && queue_free && !squash;
  assign queue_y_ok = queue_y_valid && (queue_y.addr[0] != queue_x.addr[0]);
  assign queue_issue_y = queue_issue && queue_y_ok;
  assign queue_x_even = !queue_x.addr[0];
  assign queue_issue_even = queue_issue && (queue_x_even || queue_y_ok);
  assign queue_issue_odd = queue_issue && (!queue_x_even || queue_y_ok);
  assign queue_done = {1'b0, queue_issue && queue_x.last} + {1'b0, queue_issue_y && queue_y.last};
  assign queue_last_index = queue_issue_y ? queue_y.index : queue_x.index;
  assign queue_last_last = queue_issue_y ? queue_y.last : queue_x.last;
  assign queue_advance_index = queue_last_last ? ftq_next(queue_last_index) : queue_last_index;
  assign queue_advance_second = !queue_last_last;

  // lines straight from the pins
  // The carry of each block, the line address increment and the index
  // candidates are formed side by side and selected late. The odd bank
  // never needs the increment, because its second line only sets VA[6].
  // Synthesis times the pins from the clock edge, so the late selects and
  // the values they choose between are kept, or it would fold them back
  // into adders and chains.
  (* keep *) logic [IW-1:0] base_0;
  (* keep *) logic [IW-1:0] base_1;
  (* keep *) logic [IW-1:0] base_2;
  (* keep *) logic [IW-1:0] base_3;
  logic [IW-1:0] jump_1;
  logic [IW-1:0] jump_2;
  logic [IW-1:0] jump_3;
  logic [IW-1:0] tail_1;
  logic [IW-1:0] tail_2;
  logic [IW-1:0] tail_3;

  assign jump_1 = ftq_next(redirect_index);
  assign jump_2 = ftq_next(jump_1);
  assign jump_3 = ftq_next(jump_2);
  assign tail_1 = ftq_next(tail);
  assign tail_2 = ftq_next(tail_1);
  assign tail_3 = ftq_next(tail_2);
  assign base_0 = redirect_valid ? redirect_index : tail;
  assign base_1 = redirect_valid ? jump_1 : tail_1;
  assign base_2 = redirect_valid ? jump_2 : tail_2;
  assign base_3 = redirect_valid ? jump_3 : tail_3;

  logic [5:0]          pin_sum_0;
  logic [5:0]          pin_sum_1;
  logic                pin_cross_0;
  logic                pin_cross_1;
  line_t               pin_first_0;
  line_t               pin_first_1;
  line_t               pin_second_even;
  line_t               pin_second_odd;
  line_t               pin_even;
  line_t               pin_odd;
  logic                pin_x_odd;

  // carry of the even bank's line address increment, every level kept
  localparam int UPPER_W = LINE_W - 1;
  localparam int CARRY_LEVELS = $clog2(UPPER_W);

  logic [UPPER_W-1:0] pin_upper_next;

  for (genvar l = 0; l <= CARRY_LEVELS; l++) begin : g_carry
    (* keep *) logic [UPPER_W-1:0] carry;

    if (l == 0) begin : g_pins
      assign carry = {bp_start_0[VA_W-2:7], 1'b1};
    end else begin : g_level
      localparam int SPAN = 1 << (l - 1);
      assign carry = g_carry[l-1].carry & {g_carry[l-1].carry[UPPER_W-1-SPAN:0], {SPAN{1'b1}}};
    end
  end

  assign pin_upper_next = bp_start_0[VA_W-1:7] ^ g_carry[CARRY_LEVELS].carry;

  // offset sum of each block, with a kept carry lookahead
  logic [1:0][5:0] pin_offset;
  logic [1:0][5:0] pin_length;
  logic [1:0][5:0] pin_sum;
  logic [1:0]      pin_cross;

  assign pin_offset = {bp_start_1[5:0], bp_start_0[5:0]};
  assign pin_length = {bp_end_1, bp_end_0};

  for (genvar b = 0; b < 2; b++) begin : g_sum
    for (genvar l = 0; l <= 3; l++) begin : g_level
      (* keep *) logic [5:0] generates;

      if (l < 3) begin : g_pass
        (* keep *) logic [5:0] propagates;

        if (l == 0) begin : g_pins
          assign propagates = pin_offset[b] ^ pin_length[b];
        end else begin : g_span
          localparam int SPAN = 1 << (l - 1);
          assign propagates = g_level[l-1].g_pass.propagates
                            & {g_level[l-1].g_pass.propagates[5-SPAN:0], {SPAN{1'b1}}};
        end
      end

      if (l == 0) begin : g_pins
        assign generates = pin_offset[b] & pin_length[b];
      end else begin : g_span
        localparam int SPAN = 1 << (l - 1);
        assign generates = g_level[l-1].generates
                         | (g_level[l-1].g_pass.propagates & {g_level[l-1].generates[5-SPAN:0], {SPAN{1'b0}}});
      end
    end

    assign pin_sum[b] = g_level[0].g_pass.propagates ^ {g_level[3].generates[4:0], 1'b0};
    assign pin_cross[b] = g_level[3].generates[5];
  end

  assign pin_sum_0 = pin_sum[0];
  assign pin_sum_1 = pin_sum[1];
  assign pin_cross_0 = pin_cross[0];
  assign pin_cross_1 = pin_cross[1];
  assign pin_x_odd = bp_start_0[6];

  always_comb begin
    pin_first_0.addr = bp_start_0[VA_W-1:6];
    pin_first_0.start_offset = bp_start_0[5:0];
    pin_first_0.end_offset = pin_sum_0[5:0] | {6{pin_cross_0}};
    pin_first_0.index = base_0;
    pin_first_0.second = 1'b0;
    pin_first_0.last = !pin_cross_0;
    pin_first_0.taken = bp_taken[0] && !pin_cross_0;
    pin_first_0.fill_error = 1'b0;

    pin_first_1.addr = bp_start_1[VA_W-1:6];
    pin_first_1.start_offset = bp_start_1[5:0];
    pin_first_1.end_offset = pin_sum_1[5:0] | {6{pin_cross_1}};
    pin_first_1.index = base_1;
    pin_first_1.second = 1'b0;
    pin_first_1.last = !pin_cross_1;
    pin_first_1.taken = bp_taken[1] && !pin_cross_1;
    pin_first_1.fill_error = 1'b0;

    pin_second_even.addr = {pin_upper_next, 1'b0};
    pin_second_even.start_offset = 6'd0;
    pin_second_even.end_offset = pin_sum_0[5:0];
    pin_second_even.index = base_0;
    pin_second_even.second = 1'b1;
    pin_second_even.last = 1'b1;
    pin_second_even.taken = bp_taken[0];
    pin_second_even.fill_error = 1'b0;

    pin_second_odd = pin_second_even;
    pin_second_odd.addr = {bp_start_0[VA_W-1:7], 1'b1};
  end

  assign pin_even = !pin_x_odd ? pin_first_0 : pin_cross_0 ? pin_second_even : pin_first_1;
  assign pin_odd = pin_x_odd ? pin_first_0 : pin_cross_0 ? pin_second_odd : pin_first_1;

  // issue from the pins
  logic          pin_block_1;
  logic          pin_y_ok;
  logic          pin_issue_even;
  logic          pin_issue_odd;
  logic [IW-1:0] pin_advance_index;
  logic          pin_advance_second;
  logic [IW-1:0] pin_restart_index;
  (* keep *) logic pin_other_bank;
  (* keep *) logic pin_two_done;
  (* keep *) logic issue_on_redirect;
  (* keep *) logic issue_on_enqueue;
  (* keep *) logic pin_issue;

  // block 1 is only looked at when block 0 issues, and so was accepted
  assign pin_other_bank = bp_valid[1] && (bp_start_1[6] != bp_start_0[6]);
  assign pin_block_1 = !pin_cross_0 && pin_other_bank;
  assign pin_y_ok = pin_cross_0 || pin_block_1;
  assign issue_on_redirect = rst_n && !blocked;
  assign issue_on_enqueue = rst_n && bp_ready && !blocked && queue_free && !squash;
  assign pin_issue = bp_valid[0] && (redirect_valid ? issue_on_redirect : issue_on_enqueue);
  assign pin_issue_even = pin_issue && (!pin_x_odd || pin_y_ok);
  assign pin_issue_odd = pin_issue && (pin_x_odd || pin_y_ok);
  assign pin_two_done = !pin_cross_0 && !pin_cross_1 && pin_other_bank;
  assign pin_advance_index = pin_two_done ? base_2 : base_1;
  assign pin_advance_second = pin_block_1 && pin_cross_1;
  assign pin_restart_index = pin_two_done ? base_3 : base_2;

  // the two oldest pending lines
  logic use_pins;
  logic issue_even;
  logic issue_odd;
  (* keep *) logic issue;

  assign use_pins = redirect_valid || (pending == '0);
  assign issue = use_pins ? pin_issue : queue_issue;
  assign issue_even = use_pins ? pin_issue_even : queue_issue_even;
  assign issue_odd = use_pins ? pin_issue_odd : queue_issue_odd;

  // The probe position stands one entry ahead, on a first line, whenever
  // no entry is pending, so the prefetcher restarts whenever the lines
  // come from the pins and counts only entries done from the queue.
  assign entries_done = queue_done;
  assign restart = use_pins || squash;

  // fetch position, and the entry after it where the probe position restarts
  // Only an issue from the pins is late; everything else is kept ready.
  logic          fetch_second_next;
  logic [IW-1:0] fetch_index_next;
  logic [IW-1:0] still_index;
  logic          still_second;
  logic [IW-1:0] still_restart;
  (* keep *) logic [IW-1:0] pin_other_index;
  (* keep *) logic          pin_other_second;
  (* keep *) logic [IW-1:0] pin_other_restart;
  (* keep *) logic [IW-1:0] queue_fetch_index;
  (* keep *) logic          queue_fetch_second;
  (* keep *) logic [IW-1:0] queue_restart;

  always_comb begin
    if (squash) begin
      still_index = rewind_index;
      still_second = rewind_second;
      still_restart = ftq_next(rewind_index);
    end else begin
      still_index = fetch_index;
      still_second = fetch_second;
      still_restart = fetch_index_1;
    end

    if (queue_issue) begin
      queue_fetch_index = queue_advance_index;
      queue_fetch_second = queue_advance_second;
      queue_restart = ftq_next(queue_advance_index);
    end else begin
      queue_fetch_index = still_index;
      queue_fetch_second = still_second;
      queue_restart = still_restart;
    end

    if (redirect_valid) begin
      pin_other_index = redirect_index;
      pin_other_second = 1'b0;
      pin_other_restart = jump_1;
    end else begin
      pin_other_index = still_index;
      pin_other_second = still_second;
      pin_other_restart = still_restart;
    end
  end

  always_comb begin
    if (!use_pins) begin
      fetch_index_next = queue_fetch_index;
      fetch_second_next = queue_fetch_second;
      restart_index = queue_restart;
    end else if (pin_issue) begin
      fetch_index_next = pin_advance_index;
      fetch_second_next = pin_advance_second;
      restart_index = pin_restart_index;
    end else begin
      fetch_index_next = pin_other_index;
      fetch_second_next = pin_other_second;
      restart_index = pin_other_restart;
    end
  end

  // pending entries
  // From the pins this is the enqueue less the entries done, 0 to 2. From
  // the queue the late enqueue count picks one of three kept sums.
  logic [1:0]    enq_count;
  logic [CW-1:0] pending_left;
  logic [CW-1:0] pin_pending;
  logic [CW-1:0] pending_next;
  (* keep *) logic [2:0]    enq_one_hot;
  (* keep *) logic [CW-1:0] pending_step [3];
  (* keep *) logic [CW-1:0] pending_rewind [3];
  (* keep *) logic          take_pin_pending;
  (* keep *) logic [CW-1:0] queue_pending;

  assign enq_count = {1'b0, enq_accept[0]} + {1'b0, enq_accept[1]};
  assign enq_one_hot = {enq_accept[1], enq_accept[0] && !enq_accept[1], !enq_accept[0]};
  assign pending_left = pending - CW'(queue_done);

  always_comb begin
    case ({enq_count, pin_issue, pin_two_done})
      4'b01_10, 4'b10_11: pin_pending = '0;
      4'b10_10:           pin_pending = CW'(1);
      4'b01_00, 4'b01_01: pin_pending = CW'(1);
      4'b10_00, 4'b10_01: pin_pending = CW'(2);
      default:            pin_pending = '0;
    endcase
  end

  for (genvar k = 0; k < 3; k++) begin : g_pending
    assign pending_step[k] = pending_left + CW'(k);
    assign pending_rewind[k] = rewind_pending + CW'(k);
  end

  always_comb begin
    queue_pending = '0;
    for (int k = 0; k < 3; k++) begin
      queue_pending = queue_pending | ((squash ? pending_rewind[k] : pending_step[k]) & {CW{enq_one_hot[k]}});
    end
  end

  assign take_pin_pending = redirect_valid || (use_pins && !squash);
  assign pending_next = take_pin_pending ? pin_pending : queue_pending;

  logic          wait_next;
  logic          failed_next;
  logic          first_pending_next;

  assign wait_next = redirect_valid ? 1'b0
                   : wait_set ? !mshr_done[wait_id]
                   : wait_valid && !mshr_done[wait_mshr];

  // A line that joins a failed fill in its tag write or retire cycle is refetched
  // at once, so the error is kept for its next issue.
  assign failed_now = wait_valid && wait_mshr_own && mshr_done[wait_mshr] && mshr_failed[wait_mshr];
  assign failed_next = !redirect_valid
                    && (((failed_pending || failed_now) && !queue_issue)
                        || (wait_set && wait_own && mshr_done[wait_id] && mshr_failed[wait_id]));
  assign first_pending_next = (redirect_valid || first_pending) && !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_second <= 1'b0;
      pending <= '0;
      stall_q <= 1'b0;
      wait_valid <= 1'b0;
      wait_mshr <= '0;
      wait_mshr_own <= 1'b0;
      failed_pending <= 1'b0;
      first_pending <= 1'b0;
      epoch <= 1'b0;
    end else begin
      fetch_index <= fetch_index_next;
      fetch_second <= fetch_second_next;
      pending <= pending_next;
      stall_q <= decode_stall;
      wait_valid <= wait_next;
      if (wait_set) begin
        wait_mshr <= wait_id;
        wait_mshr_own <= wait_own;
      end
      failed_pending <= failed_next;
      first_pending <= first_pending_next;
      epoch <= epoch ^ redirect_valid;
    end
  end

  // G registers
  // A probe needs a pending entry beyond the fetch position, so it never
  // meets lines from the pins and is checked against the queue's issue.
  // The probe taken toward the prefetcher leaves out the redirect, which
  // restarts the probe position anyway.
  logic hold_even;
  logic hold_odd;
  logic probe_keep_even;
  logic probe_keep_odd;
  logic probe_even;
  logic probe_odd;

  assign hold_even = group_held && g_even_demand && !redirect_valid;
  assign hold_odd = group_held && g_odd_demand && !redirect_valid;
  assign probe_keep_even = probe_valid && !probe_line.addr[0] && !(group_held && g_even_demand)
                        && !queue_issue_even && !squash;
  assign probe_keep_odd = probe_valid && probe_line.addr[0] && !(group_held && g_odd_demand)
                       && !queue_issue_odd && !squash;
  assign probe_even = probe_keep_even && !redirect_valid;
  assign probe_odd = probe_keep_odd && !redirect_valid;
  assign probe_taken = probe_keep_even || probe_keep_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_even_valid <= 1'b0;
      g_odd_valid <= 1'b0;
      g_even_probe <= 1'b0;
      g_odd_probe <= 1'b0;
      g_first <= 1'b0;
    end else begin
      g_even_valid <= (hold_even && !squash) || issue_even || probe_even;
      g_odd_valid <= (hold_odd && !squash) || issue_odd || probe_odd;
      g_even_probe <= probe_even;
      g_odd_probe <= probe_odd;
      if (issue) begin
        g_first <= redirect_valid || first_pending;
      end else if (!group_held) begin
        g_first <= 1'b0;
      end
    end
  end

  logic even_clk;
  logic odd_clk;

  ifu_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (!hold_even | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  ifu_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (!hold_odd | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    if (!rst_n) begin
      g_even_line <= '0;
      g_even_older <= 1'b0;
    end else if (use_pins) begin
      g_even_line <= pin_even;
      g_even_older <= !pin_x_odd;
    end else if (queue_issue_even) begin
      g_even_line <= queue_x_even ? queue_x : queue_y;
      g_even_older <= queue_x_even;
    end else begin
      g_even_line <= probe_line;
      g_even_older <= 1'b1;
    end
  end

  always_ff @(posedge odd_clk) begin
    if (!rst_n) begin
      g_odd_line <= '0;
      g_odd_older <= 1'b0;
    end else if (use_pins) begin
      g_odd_line <= pin_odd;
      g_odd_older <= pin_x_odd;
    end else if (queue_issue_odd) begin
      g_odd_line <= queue_x_even ? queue_y : queue_x;
      g_odd_older <= !queue_x_even;
    end else begin
      g_odd_line <= probe_line;
      g_odd_older <= 1'b1;
    end
  end

endmodule
