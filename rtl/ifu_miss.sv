module ifu_miss
  import ifu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        invalidate,
  output logic                        sweep_busy,
  output logic                        reset_sweep_next,

  input  logic                        demand_even,
  input  logic                        probe_even,
  input  logic [LINE_W-1:0]           pa_even,
  input  logic                        va12_even,
  input  logic [WAYS-1:0]             invalid_even,
  input  logic                        shadow_even,
  input  logic [MSHR_W-1:0]           shadow_id_even,
  input  logic                        demand_odd,
  input  logic                        probe_odd,
  input  logic [LINE_W-1:0]           pa_odd,
  input  logic                        va12_odd,
  input  logic [WAYS-1:0]             invalid_odd,
  input  logic                        shadow_odd,
  input  logic [MSHR_W-1:0]           shadow_id_odd,

  output logic                        wait_set,
  output logic [MSHR_W-1:0]           wait_id,
  output logic                        wait_own,
  output logic                        miss_counted,
  output logic [MSHRS-1:0]            mshr_done,
  output logic [MSHRS-1:0]            mshr_failed,

  output logic [MSHRS-1:0]            mask_even,
  output logic [MSHRS-1:0]            mask_odd,
  output logic [MSHRS-1:0][SET_W-1:0] mask_set,
  output logic [MSHRS-1:0][WAY_W-1:0] mask_way,

  output logic                        fill_even_valid,
  output logic                        fill_even_full,
  output logic [SET_W-1:0]            fill_even_set,
  output logic [WAY_W-1:0]            fill_even_way,
  output logic                        fill_even_beat,
  output logic [BEAT_BITS-1:0]        fill_even_data,
  input  logic                        fill_even_grant,
  output logic                        fill_odd_valid,
  output logic                        fill_odd_full,
  output logic [SET_W-1:0]            fill_odd_set,
  output logic [WAY_W-1:0]            fill_odd_way,
  output logic                        fill_odd_beat,
  output logic [BEAT_BITS-1:0]        fill_odd_data,
  input  logic                        fill_odd_grant,

  output logic                        tag_even_valid,
  output logic                        tag_even_write,
  output logic                        tag_even_sweep,
  output logic [SET_W-1:0]            tag_even_set,
  output logic [WAY_W-1:0]            tag_even_way,
  output logic [PAGE_W-1:0]           tag_even_tag,
  output logic                        tag_even_install,
  input  logic                        tag_even_grant,
  output logic                        tag_odd_valid,
  output logic                        tag_odd_write,
  output logic                        tag_odd_sweep,
  output logic [SET_W-1:0]            tag_odd_set,
  output logic [WAY_W-1:0]            tag_odd_way,
  output logic [PAGE_W-1:0]           tag_odd_tag,
  output logic                        tag_odd_install,
  input  logic                        tag_odd_grant,

  output logic                        l2_req_valid,
  input  logic                        l2_req_ready,
  output logic [LINE_W-1:0]           l2_req_addr,
  output logic [MSHR_W-1:0]           l2_req_id,
  output logic                        l2_req_prefetch,
  input  logic                        l2_fill_valid,
  input  logic [MSHR_W-1:0]           l2_fill_id,
  input  logic                        l2_fill_beat,
  input  logic [LINE_W-1:0]           l2_fill_addr,
  input  logic [BEAT_BITS-1:0]        l2_fill_data,
  input  logic                        l2_fill_error,

  output logic                        prefetch_sent,
  output logic                        fill_dropped,
  output logic [1:0]                  fill_error
);

  localparam logic [1:0] RMW_IDLE = 2'd0;
  localparam logic [1:0] RMW_READ = 2'd1;
  localparam logic [1:0] RMW_WAIT = 2'd2;
  localparam logic [1:0] RMW_WRITE = 2'd3;

  // miss registers
  logic [MSHRS-1:0]              live;
  logic [MSHRS-1:0]              need_request;
  logic [MSHRS-1:0]              sent;
  logic [MSHRS-1:0][1:0]         got;
  logic [MSHRS-1:0][1:0]         written;
  logic [MSHRS-1:0]              failed;
  logic [MSHRS-1:0][1:0]         refused;
  logic [MSHRS-1:0]              touched;
  logic [MSHRS-1:0]              again;
  logic [MSHRS-1:0]              cancel;
  logic [MSHRS-1:0]              retire;
  logic [MSHRS-1:0][LINE_W-1:0]  mshr_addr;
  logic [MSHRS-1:0]              mshr_va12;
  logic [MSHRS-1:0][WAY_W-1:0]   mshr_way;
  logic [MSHRS-1:0]              mshr_prefetch;
  logic [MSHRS-1:0][SET_W-1:0]   mshr_set;
  logic [MSHRS-1:0]              mshr_bank;

  for (genvar k = 0; k < MSHRS; k++) begin : g_fields
    assign mshr_set[k] = {mshr_va12[k], mshr_addr[k][5:1]};
    assign mshr_bank[k] = mshr_addr[k][0];
    assign mask_even[k] = live[k] && touched[k] && !mshr_bank[k];
    assign mask_odd[k] = live[k] && touched[k] && mshr_bank[k];
  end

  assign mask_set = mshr_set;
  assign mask_way = mshr_way;

  // sweep state
  logic             sweep_run;
  logic             sweep_reset;
  logic             sweep_pend;
  logic [1:0]       sweep_done;
  logic [1:0][SET_W-1:0] sweep_row;
  logic [1:0][1:0]  rmw_state;
  logic [1:0][MSHR_W-1:0] rmw_id;
  logic             rmw_busy;
  logic             sweep_start;

  assign sweep_busy = sweep_run || sweep_pend;
  assign rmw_busy = (rmw_state[0] != RMW_IDLE) || (rmw_state[1] != RMW_IDLE);
  assign sweep_start = sweep_pend && !sweep_run && !rmw_busy;

  // allocation from F2
  function automatic logic [MSHR_W-1:0] first_index(input logic [MSHRS-1:0] vector);
    for (int k = 0; k < MSHRS; k++) begin
      if (vector[k]) begin
        return MSHR_W'(k);
      end
    end
    return '0;
  endfunction

  function automatic logic [WAYS-1:0] rotate_ways(input logic [WAYS-1:0] vector, input logic [WAY_W-1:0] amount);
    logic [WAYS-1:0] result;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = vector[WAY_W'(w) + amount];
    end
    return result;
  endfunction

  function automatic logic [WAY_W-1:0] first_way(input logic [WAYS-1:0] vector);
    for (int w = 0; w < WAYS; w++) begin
      if (vector[w]) begin
        return WAY_W'(w);
      end
    end
    return '0;
  endfunction

  logic [1:0][MSHRS-1:0]  match;
  logic [1:0][WAYS-1:0]   claimed;
  logic [1:0][WAY_W-1:0]  victim;
  logic [1:0]             victim_ok;
  logic [1:0][WAY_W-1:0]  rotate;
  logic [1:0][LINE_W-1:0] request_pa;
  logic [1:0]             request_va12;
  logic [1:0][WAYS-1:0]   request_invalid;

  assign request_pa = {pa_odd, pa_even};
  assign request_va12 = {va12_odd, va12_even};
  assign request_invalid = {invalid_odd, invalid_even};

  for (genvar b = 0; b < 2; b++) begin : g_request
    logic [WAYS-1:0] open_ways;
    logic [WAYS-1:0] free_invalid;
    logic [WAYS-1:0] rotated;

    for (genvar k = 0; k < MSHRS; k++) begin : g_match
      assign match[b][k] = live[k] && (mshr_addr[k] == request_pa[b]) && (mshr_va12[k] == request_va12[b]);
    end

    // a way held as victim by a live miss of the same set is never chosen again
    always_comb begin
      claimed[b] = '0;
      for (int k = 0; k < MSHRS; k++) begin
        if (live[k] && mshr_bank[k] == 1'(b) && mshr_set[k] == {request_va12[b], request_pa[b][5:1]}) begin
          claimed[b][mshr_way[k]] = 1'b1;
        end
      end
    end

    assign open_ways = ~claimed[b];
    assign free_invalid = open_ways & request_invalid[b];
    assign rotated = rotate_ways(open_ways, rotate[b]);
    assign victim_ok[b] = (open_ways != '0);
    assign victim[b] = (free_invalid != '0) ? first_way(free_invalid) : (first_way(rotated) + rotate[b]);
  end

  logic              any_free;
  logic [MSHR_W-1:0] free_id;
  logic              demand_any;
  logic              demand_bank;
  logic              demand_shadow;
  logic [MSHR_W-1:0] demand_shadow_id;
  logic              demand_joined;
  logic              probe_even_new;
  logic              probe_odd_new;
  logic              allocate;
  logic              allocate_bank;
  logic              allocate_prefetch;

  assign any_free = (live != '1);
  assign free_id = first_index(~live);

  assign demand_any = demand_even || demand_odd;
  assign demand_bank = demand_odd;
  assign demand_shadow = demand_odd ? shadow_odd : shadow_even;
  assign demand_shadow_id = demand_odd ? shadow_id_odd : shadow_id_even;
  assign demand_joined = (match[demand_bank] != '0);

  assign probe_even_new = probe_even && !shadow_even && (match[0] == '0) && victim_ok[0];
  assign probe_odd_new = probe_odd && !shadow_odd && (match[1] == '0) && victim_ok[1];

  // a demand line that matched a way under refill waits for that fill
  always_comb begin
    wait_set = 1'b0;
    wait_id = free_id;
    wait_own = 1'b1;
    miss_counted = 1'b0;
    allocate = 1'b0;
    allocate_bank = demand_bank;
    allocate_prefetch = 1'b0;
    if (demand_any) begin
      if (demand_shadow) begin
        wait_set = live[demand_shadow_id];
        wait_id = demand_shadow_id;
        wait_own = 1'b0;
      end else if (demand_joined) begin
        wait_set = 1'b1;
        wait_id = first_index(match[demand_bank]);
        miss_counted = 1'b1;
      end else if (any_free && victim_ok[demand_bank]) begin
        wait_set = 1'b1;
        allocate = 1'b1;
        miss_counted = 1'b1;
      end
    end else if (any_free && probe_even_new) begin
      allocate = 1'b1;
      allocate_bank = 1'b0;
      allocate_prefetch = 1'b1;
    end else if (any_free && probe_odd_new) begin
      allocate = 1'b1;
      allocate_bank = 1'b1;
      allocate_prefetch = 1'b1;
    end
  end

  // fill port register
  logic                 fill_q_valid;
  logic [MSHR_W-1:0]    fill_q_id;
  logic                 fill_q_beat;
  logic [LINE_W-1:0]    fill_q_addr;
  logic [BEAT_BITS-1:0] fill_q_data;
  logic                 fill_q_error;
  logic                 fill_q_clk;

  // beats that arrive during the reset sweep are dropped without a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q_valid <= 1'b0;
    end else begin
      fill_q_valid <= l2_fill_valid && !(sweep_run && sweep_reset);
    end
  end

  ifu_clock_gate u_gate_fill_q (
    .clk         (clk),
    .enable      (l2_fill_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (fill_q_clk)
  );

  always_ff @(posedge fill_q_clk) begin
    if (!rst_n) begin
      fill_q_id <= '0;
      fill_q_beat <= 1'b0;
      fill_q_addr <= '0;
      fill_q_data <= '0;
      fill_q_error <= 1'b0;
    end else begin
      fill_q_id <= l2_fill_id;
      fill_q_beat <= l2_fill_beat;
      fill_q_addr <= l2_fill_addr;
      fill_q_data <= l2_fill_data;
      fill_q_error <= l2_fill_error;
    end
  end

  logic fill_match;
  logic fill_accept;
  logic fill_refuse;

  assign fill_match = live[fill_q_id] && sent[fill_q_id] && (mshr_addr[fill_q_id] == fill_q_addr)
                   && !got[fill_q_id][fill_q_beat];
  assign fill_accept = fill_q_valid && fill_match;
  assign fill_dropped = fill_q_valid && !fill_match;

  // fill buffer of each bank, two beats
  logic [1:0][1:0][BEAT_BITS-1:0] buffer_data;
  logic [1:0][1:0][MSHR_W-1:0]    buffer_id;
  logic [1:0][1:0]                buffer_beat;
  logic [1:0]                     buffer_head;
  logic [1:0][1:0]                buffer_count;
  logic [1:0]                     fill_grant;
  logic [1:0]                     fill_push;
  logic [1:0][MSHR_W-1:0]         head_id;

  assign fill_grant = {fill_odd_grant, fill_even_grant};

  // The first line after a redirect takes F0 even from a full buffer. A beat that
  // arrives for that bank in the same cycle has no room, so it is refused, and its miss
  // register asks the L2 for the line again.
  logic [1:0] refuse;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_slot;

    assign refuse[b] = fill_accept && (fill_q_addr[0] == 1'(b)) && (buffer_count[b] == 2'd2) && !fill_grant[b];
    assign fill_push[b] = fill_accept && (fill_q_addr[0] == 1'(b)) && !refuse[b];
    assign write_slot = buffer_head[b] ^ (buffer_count[b] == 2'd1);
    assign head_id[b] = buffer_id[b][buffer_head[b]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_head[b] <= 1'b0;
        buffer_count[b] <= '0;
      end else begin
        buffer_head[b] <= buffer_head[b] ^ fill_grant[b];
        buffer_count[b] <= buffer_count[b] + 2'(fill_push[b]) - 2'(fill_grant[b]);
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic slot_clk;

      ifu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((fill_push[b] && write_slot == 1'(s)) | !rst_n),
        .test_enable (test_mode),
        .gated_clk   (slot_clk)
      );

      logic [BEAT_BITS-1:0] data_q;
      logic [MSHR_W-1:0]    id_q;
      logic                 beat_q;

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          data_q <= '0;
          id_q <= '0;
          beat_q <= 1'b0;
        end else begin
          data_q <= fill_q_data;
          id_q <= fill_q_id;
          beat_q <= fill_q_beat;
        end
      end

      assign buffer_data[b][s] = data_q;
      assign buffer_id[b][s] = id_q;
      assign buffer_beat[b][s] = beat_q;
    end

    assert property (@(posedge clk) disable iff (!rst_n) buffer_count[b] != 2'd3);

    // a beat is written only into the victim way of a live miss register
    assert property (@(posedge clk) disable iff (!rst_n) !fill_grant[b] || live[head_id[b]]);
  end

  assign fill_refuse = refuse != '0;

  assign fill_even_valid = (buffer_count[0] != 2'd0);
  assign fill_even_full = (buffer_count[0] == 2'd2);
  assign fill_even_set = mshr_set[head_id[0]];
  assign fill_even_way = mshr_way[head_id[0]];
  assign fill_even_beat = buffer_beat[0][buffer_head[0]];
  assign fill_even_data = buffer_data[0][buffer_head[0]];
  assign fill_odd_valid = (buffer_count[1] != 2'd0);
  assign fill_odd_full = (buffer_count[1] == 2'd2);
  assign fill_odd_set = mshr_set[head_id[1]];
  assign fill_odd_way = mshr_way[head_id[1]];
  assign fill_odd_beat = buffer_beat[1][buffer_head[1]];
  assign fill_odd_data = buffer_data[1][buffer_head[1]];

  // tag read-modify-write and sweep, one tag operation per bank
  logic [1:0]              tag_grant;
  logic [1:0]              tag_valid;
  logic [1:0]              tag_write;
  logic [1:0]              tag_sweep;
  logic [1:0][SET_W-1:0]   tag_set;
  logic [1:0][MSHR_W-1:0]  tag_id;
  logic [1:0]              rmw_start;
  logic [1:0]              rmw_done;
  logic [1:0]              sweep_step;
  logic [1:0]              sweep_last;
  logic                    sweep_end;

  assign tag_grant = {tag_odd_grant, tag_even_grant};

  for (genvar b = 0; b < 2; b++) begin : g_tag
    logic [MSHRS-1:0] ready;

    for (genvar k = 0; k < MSHRS; k++) begin : g_ready
      assign ready[k] = live[k] && (written[k] == 2'b11) && !retire[k] && (mshr_bank[k] == 1'(b));
    end

    always_comb begin
      tag_valid[b] = 1'b0;
      tag_write[b] = 1'b0;
      tag_sweep[b] = 1'b0;
      tag_id[b] = rmw_id[b];
      tag_set[b] = mshr_set[rmw_id[b]];
      rmw_start[b] = 1'b0;
      case (rmw_state[b])
        RMW_READ: begin
          tag_valid[b] = 1'b1;
        end
        RMW_WRITE: begin
          tag_valid[b] = 1'b1;
          tag_write[b] = 1'b1;
        end
        RMW_WAIT: begin
          tag_valid[b] = 1'b0;
        end
        default: begin
          if (sweep_run && !sweep_done[b]) begin
            tag_valid[b] = 1'b1;
            tag_write[b] = 1'b1;
            tag_sweep[b] = 1'b1;
            tag_set[b] = sweep_row[b];
          end else if (!sweep_busy && ready != '0) begin
            tag_valid[b] = 1'b1;
            tag_id[b] = first_index(ready);
            tag_set[b] = mshr_set[tag_id[b]];
            rmw_start[b] = 1'b1;
          end
        end
      endcase
    end

    assign rmw_done[b] = (rmw_state[b] == RMW_WRITE) && tag_grant[b];
    assign sweep_step[b] = tag_sweep[b] && tag_grant[b];
    assign sweep_last[b] = sweep_done[b] || (sweep_step[b] && sweep_row[b] == '1);

    // a write that loses its slot reads the row again, because the bank
    // keeps the row only for the one cycle after the read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rmw_state[b] <= RMW_IDLE;
        rmw_id[b] <= '0;
      end else begin
        case (rmw_state[b])
          RMW_READ: begin
            if (tag_grant[b]) begin
              rmw_state[b] <= RMW_WAIT;
            end
          end
          RMW_WAIT: begin
            rmw_state[b] <= RMW_WRITE;
          end
          RMW_WRITE: begin
            rmw_state[b] <= tag_grant[b] ? RMW_IDLE : RMW_READ;
          end
          default: begin
            if (rmw_start[b] && tag_grant[b]) begin
              rmw_state[b] <= RMW_WAIT;
              rmw_id[b] <= tag_id[b];
            end
          end
        endcase
      end
    end
  end

  assign tag_even_valid = tag_valid[0];
  assign tag_even_write = tag_write[0];
  assign tag_even_sweep = tag_sweep[0];
  assign tag_even_set = tag_set[0];
  assign tag_even_way = mshr_way[tag_id[0]];
  assign tag_even_tag = mshr_addr[tag_id[0]][LINE_W-1:6];
  assign tag_even_install = !failed[tag_id[0]] && !cancel[tag_id[0]];
  assign tag_odd_valid = tag_valid[1];
  assign tag_odd_write = tag_write[1];
  assign tag_odd_sweep = tag_sweep[1];
  assign tag_odd_set = tag_set[1];
  assign tag_odd_way = mshr_way[tag_id[1]];
  assign tag_odd_tag = mshr_addr[tag_id[1]][LINE_W-1:6];
  assign tag_odd_install = !failed[tag_id[1]] && !cancel[tag_id[1]];

  // both banks can finish a failed fill in one cycle
  assign fill_error = {rmw_done[1] && failed[rmw_id[1]], rmw_done[0] && failed[rmw_id[0]]};
  assign mshr_failed = failed;

  // a miss register is done from its tag write until it is freed
  for (genvar k = 0; k < MSHRS; k++) begin : g_done
    assign mshr_done[k] = retire[k]
                       || (rmw_done[0] && rmw_id[0] == MSHR_W'(k))
                       || (rmw_done[1] && rmw_id[1] == MSHR_W'(k));
  end

  // sweep
  assign sweep_end = sweep_run && sweep_last[0] && sweep_last[1];
  assign reset_sweep_next = sweep_run && sweep_reset && !sweep_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_run <= 1'b1;
      sweep_reset <= 1'b1;
      sweep_pend <= 1'b0;
      sweep_done <= '0;
      sweep_row <= '0;
    end else begin
      if (sweep_start) begin
        sweep_run <= 1'b1;
        sweep_done <= '0;
        sweep_row <= '0;
      end else begin
        if (sweep_end) begin
          sweep_run <= 1'b0;
          sweep_reset <= 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          if (sweep_step[b]) begin
            sweep_row[b] <= sweep_row[b] + 1'b1;
          end
          if (sweep_last[b]) begin
            sweep_done[b] <= 1'b1;
          end
        end
      end
      sweep_pend <= (sweep_pend && !sweep_start) || invalidate;
    end
  end

  // request port
  logic              request_load;
  logic [MSHR_W-1:0] request_id;
  logic              request_clk;

  assign request_id = first_index(need_request);
  assign request_load = (!l2_req_valid || l2_req_ready) && (need_request != '0);
  assign prefetch_sent = l2_req_valid && l2_req_ready && l2_req_prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= request_load || (l2_req_valid && !l2_req_ready);
    end
  end

  ifu_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      l2_req_addr <= '0;
      l2_req_id <= '0;
      l2_req_prefetch <= 1'b0;
    end else begin
      l2_req_addr <= mshr_addr[request_id];
      l2_req_id <= request_id;
      l2_req_prefetch <= mshr_prefetch[request_id];
    end
  end

  // miss register state
  logic [1:0] rotate_step;

  for (genvar k = 0; k < MSHRS; k++) begin : g_mshr
    logic alloc;
    logic entry_clk;
    logic [1:0] write_beat;

    assign alloc = allocate && (free_id == MSHR_W'(k));

    // The line is asked for again once both beats of the request are in and every beat
    // taken has been written, so no beat of the old request is left in the fill buffer.
    // written then counts the beats of the new request, and touched keeps the mask.
    assign again[k] = (refused[k] != '0) && (got[k] == 2'b11) && ((written[k] | refused[k]) == 2'b11);
    assign write_beat[0] = (fill_grant[0] && head_id[0] == MSHR_W'(k) && buffer_beat[0][buffer_head[0]] == 1'b0)
                        || (fill_grant[1] && head_id[1] == MSHR_W'(k) && buffer_beat[1][buffer_head[1]] == 1'b0);
    assign write_beat[1] = (fill_grant[0] && head_id[0] == MSHR_W'(k) && buffer_beat[0][buffer_head[0]] == 1'b1)
                        || (fill_grant[1] && head_id[1] == MSHR_W'(k) && buffer_beat[1][buffer_head[1]] == 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n || retire[k]) begin
        live[k] <= 1'b0;
        need_request[k] <= 1'b0;
        sent[k] <= 1'b0;
        got[k] <= '0;
        written[k] <= '0;
        touched[k] <= 1'b0;
        failed[k] <= 1'b0;
        refused[k] <= '0;
        cancel[k] <= 1'b0;
        retire[k] <= 1'b0;
      end else if (alloc) begin
        live[k] <= 1'b1;
        need_request[k] <= 1'b1;
      end else begin
        if (request_load && request_id == MSHR_W'(k)) begin
          need_request[k] <= 1'b0;
        end
        if (l2_req_valid && l2_req_ready && l2_req_id == MSHR_W'(k)) begin
          sent[k] <= 1'b1;
        end
        if (fill_accept && fill_q_id == MSHR_W'(k)) begin
          got[k][fill_q_beat] <= 1'b1;
          failed[k] <= failed[k] || fill_q_error;
          if (fill_refuse) begin
            refused[k][fill_q_beat] <= 1'b1;
          end
        end
        written[k] <= written[k] | write_beat;
        touched[k] <= touched[k] || (write_beat != '0);
        if (again[k]) begin
          need_request[k] <= 1'b1;
          sent[k] <= 1'b0;
          got[k] <= '0;
          written[k] <= '0;
          refused[k] <= '0;
        end
        if (invalidate && live[k]) begin
          cancel[k] <= 1'b1;
        end
        if (rmw_done[mshr_bank[k]] && rmw_id[mshr_bank[k]] == MSHR_W'(k)) begin
          retire[k] <= 1'b1;
        end
      end
    end

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc | !rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [LINE_W-1:0] addr_q;
    logic              va12_q;
    logic [WAY_W-1:0]  way_q;
    logic              prefetch_q;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        addr_q <= '0;
        va12_q <= 1'b0;
        way_q <= '0;
        prefetch_q <= 1'b0;
      end else begin
        addr_q <= request_pa[allocate_bank];
        va12_q <= request_va12[allocate_bank];
        way_q <= victim[allocate_bank];
        prefetch_q <= allocate_prefetch;
      end
    end

    assign mshr_addr[k] = addr_q;
    assign mshr_va12[k] = va12_q;
    assign mshr_way[k] = way_q;
    assign mshr_prefetch[k] = prefetch_q;
  end

  // victim rotation of each bank
  assign rotate_step = {allocate && allocate_bank, allocate && !allocate_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else begin
      rotate[0] <= rotate[0] + WAY_W'(rotate_step[0]);
      rotate[1] <= rotate[1] + WAY_W'(rotate_step[1]);
    end
  end

  // at most one demand miss reaches the miss unit in a cycle, the older one
  assert property (@(posedge clk) disable iff (!rst_n) !(demand_even && demand_odd));

endmodule
