module ifu_bank
  import ifu_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        g_valid,
  input  logic                        g_probe,
  input  logic                        g_older,
  input  line_t                       g_line,
  input  logic                        g_first,
  input  logic                        group_advance,
  input  logic [WAY_W-1:0]            pred_way,

  output logic                        avail_demand,
  output logic                        replay_blocked,

  input  logic [PAGE_W-1:0]           tlb_pfn,
  input  logic                        tlb_miss,
  input  logic                        tlb_fault,

  input  logic                        parity_enable,
  input  logic                        inject_parity,

  input  logic                        redirect_valid,
  input  logic                        squash,
  input  logic                        squash_self,

  output logic                        f2_demand,
  output logic                        f2_good,
  output logic                        f2_replay,
  output logic                        f2_miss,
  output logic                        f2_older,
  output line_t                       f2_line,
  output logic                        f2_fault,
  output logic [LINE_BITS-1:0]        f2_data,
  output logic                        f2_probe_miss,
  output logic [LINE_W-1:0]           f2_pa,
  output logic [WAYS-1:0]             f2_invalid,
  output logic                        f2_shadow,
  output logic [MSHR_W-1:0]           f2_shadow_id,
  output logic                        parity_error,

  input  logic [MSHRS-1:0]            mask_valid,
  input  logic [MSHRS-1:0][SET_W-1:0] mask_set,
  input  logic [MSHRS-1:0][WAY_W-1:0] mask_way,

  input  logic                        fill_valid,
  input  logic                        fill_full,
  input  logic [SET_W-1:0]            fill_set,
  input  logic [WAY_W-1:0]            fill_way,
  input  logic                        fill_beat,
  input  logic [BEAT_BITS-1:0]        fill_data,
  output logic                        fill_grant,

  input  logic                        tag_valid,
  input  logic                        tag_write,
  input  logic                        tag_sweep,
  input  logic [SET_W-1:0]            tag_set,
  input  logic [WAY_W-1:0]            tag_way,
  input  logic [PAGE_W-1:0]           tag_tag,
  input  logic                        tag_install,
  output logic                        tag_grant,

  output logic                        pred_replay,
  output logic [SET_W-1:0]            pred_replay_set,
  output logic [WAY_W-1:0]            pred_replay_way,
  output logic                        pred_fill,
  output logic [SET_W-1:0]            pred_fill_set,
  output logic [WAY_W-1:0]            pred_fill_way
);

  // replay register
  logic              replay_valid;
  line_t             replay_line;
  logic [WAY_W-1:0]  replay_way;
  logic [PAGE_W-1:0] replay_frame;

  // F0 select, in priority order; everything here is known early in the cycle
  logic g_demand;
  logic first_go;
  logic demand_go;
  logic sel_replay;
  logic sel_fill;
  logic sel_tag;
  logic sel_probe;

  assign g_demand = g_valid && !g_probe;
  assign first_go = g_demand && g_first && group_advance;
  assign demand_go = g_demand && !g_first && group_advance;
  assign sel_replay = replay_valid && !fill_full && !first_go;
  assign sel_fill = fill_valid && !first_go && (fill_full || !replay_valid);
  assign sel_tag = tag_valid && !first_go && !replay_valid && !fill_valid;
  assign sel_probe = g_valid && g_probe && !replay_valid && !fill_valid && !tag_valid;

  assign avail_demand = !replay_valid && !fill_valid && !tag_valid;
  assign replay_blocked = replay_valid && fill_full;
  assign fill_grant = sel_fill;
  assign tag_grant = sel_tag;

  // the squash from F2 of either bank stops a demand line here, and this
  // bank's own replay stops a probe, in the same cycle
  logic replay_here;
  logic line_go;
  logic probe_go;

  assign line_go = (first_go || demand_go) && !squash;
  assign probe_go = sel_probe && !replay_here;

  // macro pins
  logic [SET_W-1:0]       read_set;
  logic [WAY_W-1:0]       read_way;
  logic [7:0]             data_address;
  logic                   data_read;
  logic [3:0]             data_enable;
  logic [3:0]             data_write;
  logic [SET_W-1:0]       tag_address;
  logic                   tag_enable;
  logic                   tag_write_enable;
  logic [ROW_BITS-1:0]    tag_write_data;
  logic [3:0][127:0]      data_out;
  logic [ROW_BITS-1:0]    tag_out;

  assign read_set = sel_replay ? replay_line.addr[SET_W:1] : g_line.addr[SET_W:1];
  assign read_way = sel_replay ? replay_way : pred_way;
  assign data_address = sel_fill ? {fill_set, fill_way} : {read_set, read_way};
  assign data_read = line_go || sel_replay;

  for (genvar k = 0; k < 4; k++) begin : g_data_pins
    assign data_write[k] = sel_fill && (fill_beat == 1'(k / 2));
    assign data_enable[k] = data_read || data_write[k];
  end

  assign tag_address = sel_tag ? tag_set : read_set;
  assign tag_enable = sel_tag || line_go || sel_replay || probe_go;
  assign tag_write_enable = sel_tag && tag_write;

  ifu_data_ram u_data_0 (
    .clk        (clk),
    .enable     (data_enable[0]),
    .write      (data_write[0]),
    .address    (data_address),
    .write_data (fill_data[127:0]),
    .read_data  (data_out[0])
  );

  ifu_data_ram u_data_1 (
    .clk        (clk),
    .enable     (data_enable[1]),
    .write      (data_write[1]),
    .address    (data_address),
    .write_data (fill_data[255:128]),
    .read_data  (data_out[1])
  );

  ifu_data_ram u_data_2 (
    .clk        (clk),
    .enable     (data_enable[2]),
    .write      (data_write[2]),
    .address    (data_address),
    .write_data (fill_data[127:0]),
    .read_data  (data_out[2])
  );

  ifu_data_ram u_data_3 (
    .clk        (clk),
    .enable     (data_enable[3]),
    .write      (data_write[3]),
    .address    (data_address),
    .write_data (fill_data[255:128]),
    .read_data  (data_out[3])
  );

  ifu_tag_ram u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write_enable),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_out)
  );

  // F1 registers
  logic                f1_line_valid;
  logic                f1_probe;
  logic                f1_replay;
  logic                f1_translate;
  logic                f1_data_read;
  logic                f1_tag_read;
  line_t               f1_line;
  logic                f1_older;
  logic [WAYS-1:0]     f1_pred;
  logic                f1_load;
  logic                f1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_line_valid <= 1'b0;
      f1_probe <= 1'b0;
      f1_replay <= 1'b0;
      f1_translate <= 1'b0;
      f1_data_read <= 1'b0;
      f1_tag_read <= 1'b0;
    end else begin
      f1_line_valid <= data_read && !redirect_valid;
      f1_probe <= probe_go && !redirect_valid;
      f1_replay <= sel_replay;
      f1_translate <= line_go || probe_go;
      f1_data_read <= data_read;
      f1_tag_read <= tag_enable && !tag_write_enable;
    end
  end

  assign f1_load = first_go || demand_go || sel_replay || sel_probe;

  ifu_clock_gate u_gate_f1 (
    .clk         (clk),
    .enable      (f1_load | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    if (!rst_n) begin
      f1_line <= '0;
      f1_older <= 1'b0;
      f1_pred <= '0;
    end else begin
      f1_line <= sel_replay ? replay_line : g_line;
      f1_older <= sel_replay || g_older;
      f1_pred <= WAYS'(1) << read_way;
    end
  end

  // ways under refill, as they stood when this line read the tags
  logic [WAYS-1:0]              f1_mask;
  logic [WAYS-1:0][MSHR_W-1:0]  f1_marker;

  always_comb begin
    f1_mask = '0;
    f1_marker = '0;
    for (int k = 0; k < MSHRS; k++) begin
      if (mask_valid[k] && mask_set[k] == f1_line.addr[SET_W:1]) begin
        f1_mask[mask_way[k]] = 1'b1;
        f1_marker[mask_way[k]] = MSHR_W'(k);
      end
    end
  end

  // F2 registers
  logic                         f2_line_valid;
  logic                         f2_probe;
  logic [WAYS-1:0]              f2_pred;
  logic [WAYS-1:0]              f2_mask;
  logic [WAYS-1:0][MSHR_W-1:0]  f2_marker;
  logic [PAGE_W-1:0]            f2_frame;
  logic                         f2_tlb_miss;
  logic                         f2_tlb_fault;
  logic [ROW_BITS-1:0]          f2_row;
  logic                         f2_clk;
  logic                         frame_clk;
  logic                         row_clk;
  logic                         data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_line_valid <= 1'b0;
      f2_probe <= 1'b0;
    end else begin
      f2_line_valid <= f1_line_valid && !squash && !redirect_valid;
      f2_probe <= f1_probe && !replay_here && !redirect_valid;
    end
  end

  ifu_clock_gate u_gate_f2 (
    .clk         (clk),
    .enable      (f1_line_valid | f1_probe | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    if (!rst_n) begin
      f2_line <= '0;
      f2_older <= 1'b0;
      f2_pred <= '0;
      f2_mask <= '0;
      f2_marker <= '0;
    end else begin
      f2_line <= f1_line;
      f2_older <= f1_older;
      f2_pred <= f1_pred;
      f2_mask <= f1_mask;
      f2_marker <= f1_marker;
    end
  end

  // a replay is checked against its own frame, never a later probe's
  ifu_clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (f1_translate | f1_replay | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      f2_frame <= '0;
      f2_tlb_miss <= 1'b0;
      f2_tlb_fault <= 1'b0;
    end else if (f1_replay) begin
      f2_frame <= replay_frame;
      f2_tlb_miss <= 1'b0;
      f2_tlb_fault <= 1'b0;
    end else begin
      f2_frame <= tlb_pfn;
      f2_tlb_miss <= tlb_miss;
      f2_tlb_fault <= tlb_fault;
    end
  end

  // macro outputs are defined only in the cycle after an enabled read
  ifu_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (f1_tag_read | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      f2_row <= '0;
    end else begin
      f2_row <= tag_out;
    end
  end

  ifu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (f1_data_read | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      f2_data <= '0;
    end else begin
      f2_data <= data_out;
    end
  end

  // F2 compare, parity, hit encode and predicted-way check
  logic [WAYS-1:0]   parity_bad;
  logic [WAYS-1:0]   usable;
  logic [WAYS-1:0]   match;
  logic [WAYS-1:0]   hit;
  logic [WAYS-1:0]   shadowed;
  logic              any_hit;
  logic              hit_pred;
  logic [WAY_W-1:0]  hit_way;
  logic [WAY_W-1:0]  shadow_way;
  logic              translated;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [PAGE_W-1:0] slot_tag;
    logic              slot_valid;
    logic              slot_parity;

    assign slot_tag = f2_row[w*SLOT_BITS +: PAGE_W];
    assign slot_valid = f2_row[w*SLOT_BITS + PAGE_W];
    assign slot_parity = f2_row[w*SLOT_BITS + PAGE_W + 1];
    assign parity_bad[w] = slot_parity ^ (^{slot_tag, slot_valid});
    assign usable[w] = slot_valid && !(parity_enable && parity_bad[w]);
    assign match[w] = usable[w] && (slot_tag == f2_frame);
    assign hit[w] = match[w] && !f2_mask[w];
    assign shadowed[w] = match[w] && f2_mask[w];
  end

  function automatic logic [WAY_W-1:0] first_way(input logic [WAYS-1:0] vector);
    for (int w = 0; w < WAYS; w++) begin
      if (vector[w]) begin
        return WAY_W'(w);
      end
    end
    return '0;
  endfunction

  assign any_hit = (hit != '0);
  assign hit_pred = ((hit & f2_pred) != '0);
  assign hit_way = first_way(hit);
  assign shadow_way = first_way(shadowed);
  assign translated = !f2_tlb_miss && !f2_tlb_fault && !f2_line.fill_error;

  assign f2_demand = f2_line_valid;
  assign f2_fault = (f2_tlb_fault && !f2_tlb_miss) || f2_line.fill_error;
  assign f2_good = f2_fault || (!f2_tlb_miss && hit_pred);
  assign f2_replay = translated && any_hit && !hit_pred;
  assign f2_miss = translated && !any_hit;
  assign f2_shadow = (shadowed != '0) && !any_hit;
  assign f2_shadow_id = f2_marker[shadow_way];
  // a probe that misses in a redirect's cycle still allocates, because
  // the miss unit keeps the redirect out of its allocation logic
  assign f2_probe_miss = f2_probe && translated && !any_hit;
  assign f2_pa = {f2_frame, f2_line.addr[5:0]};
  assign f2_invalid = ~usable;
  assign parity_error = (f2_line_valid || f2_probe) && parity_enable && (parity_bad != '0);

  assign replay_here = f2_line_valid && f2_replay && !squash_self && !redirect_valid;

  // replay register
  logic replay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || redirect_valid) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_here || (replay_valid && !sel_replay);
    end
  end

  ifu_clock_gate u_gate_replay (
    .clk         (clk),
    .enable      (replay_here | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (!rst_n) begin
      replay_line <= '0;
      replay_way <= '0;
      replay_frame <= '0;
    end else begin
      replay_line <= f2_line;
      replay_way <= hit_way;
      replay_frame <= f2_frame;
    end
  end

  // tag row writes: a sweep step clears the row, a read-modify-write
  // replaces one slot of the row that its read left in f2_row, and an install
  // also clears any other slot with the same tag, because a refill after a
  // parity error leaves the damaged copy there and both would hit once the
  // check is turned off
  logic [SLOT_BITS-1:0] new_slot;
  logic [SLOT_BITS-1:0] empty_slot;

  assign new_slot = {{(SLOT_BITS-PAGE_W-2){1'b0}}, (^{tag_tag, tag_install}) ^ inject_parity, tag_install, tag_tag};
  assign empty_slot = {{(SLOT_BITS-PAGE_W-2){1'b0}}, inject_parity, 1'b0, {PAGE_W{1'b0}}};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (tag_sweep) begin
        tag_write_data[w*SLOT_BITS +: SLOT_BITS] = empty_slot;
      end else if (tag_way == WAY_W'(w)) begin
        tag_write_data[w*SLOT_BITS +: SLOT_BITS] = new_slot;
      end else if (tag_install && f2_row[w*SLOT_BITS +: PAGE_W] == tag_tag) begin
        tag_write_data[w*SLOT_BITS +: SLOT_BITS] = empty_slot;
      end else begin
        tag_write_data[w*SLOT_BITS +: SLOT_BITS] = f2_row[w*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  // way predictor updates
  assign pred_replay = replay_here;
  assign pred_replay_set = f2_line.addr[SET_W:1];
  assign pred_replay_way = hit_way;
  assign pred_fill = sel_tag && tag_write && !tag_sweep && tag_install;
  assign pred_fill_set = tag_set;
  assign pred_fill_way = tag_way;

  // the rules of the miss unit keep every line in at most one way of a set
  assert property (@(posedge clk) disable iff (!rst_n) !f2_line_valid || ((hit & (hit - 1'b1)) == '0));

  // the bank only sees lines of its own parity of VA[6]
  assert property (@(posedge clk) disable iff (!rst_n) !g_valid || g_line.addr[0] == BANK);

endmodule
