module ifu
  import ifu_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  input  logic [1:0]            bp_valid,
  input  logic [VA_W-1:0]       bp_start_0,
  input  logic [VA_W-1:0]       bp_start_1,
  input  logic [5:0]            bp_end_0,
  input  logic [5:0]            bp_end_1,
  input  logic [1:0]            bp_taken,
  input  logic [INFO_W-1:0]     bp_info_0,
  input  logic [INFO_W-1:0]     bp_info_1,
  output logic                  bp_ready,
  output logic [IW-1:0]         bp_tail,

  input  logic                  redirect_valid,
  input  logic [IW-1:0]         redirect_index,

  input  logic [1:0]            commit_valid,
  output logic [1:0]            commit_info_valid,
  output logic [INFO_W-1:0]     commit_info_0,
  output logic [INFO_W-1:0]     commit_info_1,

  output logic                  tlb_even_req_valid,
  output logic [PAGE_W-1:0]     tlb_even_req_vpn,
  input  logic [PAGE_W-1:0]     tlb_even_resp_pfn,
  input  logic                  tlb_even_resp_miss,
  input  logic                  tlb_even_resp_fault,
  output logic                  tlb_odd_req_valid,
  output logic [PAGE_W-1:0]     tlb_odd_req_vpn,
  input  logic [PAGE_W-1:0]     tlb_odd_resp_pfn,
  input  logic                  tlb_odd_resp_miss,
  input  logic                  tlb_odd_resp_fault,

  input  logic                  decode_stall,

  output logic                  line_even_valid,
  output logic [LINE_BITS-1:0]  line_even_data,
  output logic [LINE_W-1:0]     line_even_addr,
  output logic [5:0]            line_even_start,
  output logic [5:0]            line_even_end,
  output logic [IW-1:0]         line_even_index,
  output logic                  line_even_epoch,
  output logic                  line_even_fault,
  output logic                  line_even_taken,
  output logic                  line_odd_valid,
  output logic [LINE_BITS-1:0]  line_odd_data,
  output logic [LINE_W-1:0]     line_odd_addr,
  output logic [5:0]            line_odd_start,
  output logic [5:0]            line_odd_end,
  output logic [IW-1:0]         line_odd_index,
  output logic                  line_odd_epoch,
  output logic                  line_odd_fault,
  output logic                  line_odd_taken,
  output logic                  line_odd_first,

  input  logic [FILL_BUS_W-1:0] lsu_fill_in,
  output logic [FILL_BUS_W-1:0] lsu_fill_out,

  output logic                  l2_req_valid,
  input  logic                  l2_req_ready,
  output logic [LINE_W-1:0]     l2_req_addr,
  output logic [MSHR_W-1:0]     l2_req_id,
  output logic                  l2_req_prefetch,
  input  logic                  l2_fill_valid,
  input  logic [MSHR_W-1:0]     l2_fill_id,
  input  logic                  l2_fill_beat,
  input  logic [LINE_W-1:0]     l2_fill_addr,
  input  logic [BEAT_BITS-1:0]  l2_fill_data,
  input  logic                  l2_fill_error,

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [7:0]            s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [7:0]            s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                  scan_en,
  input  logic                  test_mode
);

  // resets
  logic reset_n;
  logic axi_reset_n;

  ifu_reset_sync u_rst_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  ifu_reset_sync u_axi_rst_sync (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (axi_reset_n)
  );

  // control registers
  logic       prefetch_enable;
  logic       parity_enable;
  logic [3:0] prefetch_distance;
  logic [1:0] inject_parity;
  logic       invalidate;
  logic       sweep_busy;
  logic       reset_sweep_next;
  logic [1:0] lines_out;
  logic       miss_counted;
  logic       replay_event;
  logic       prefetch_sent;
  logic [1:0] parity_error;
  logic       fill_dropped;
  logic [1:0] fill_error;

  ifu_csr u_csr (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_reset_n),
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .prefetch_enable   (prefetch_enable),
    .parity_enable     (parity_enable),
    .prefetch_distance (prefetch_distance),
    .inject_parity     (inject_parity),
    .invalidate        (invalidate),
    .sweep_busy        (sweep_busy),
    .lines_out         (lines_out),
    .miss_event        (miss_counted),
    .replay_event      (replay_event),
    .prefetch_sent     (prefetch_sent),
    .parity_error      (parity_error),
    .fill_dropped      (fill_dropped),
    .redirect_valid    (redirect_valid),
    .fill_error        (fill_error)
  );

  // fetch target queue
  logic [1:0]      enq_accept;
  logic [IW-1:0]   tail;
  logic [IW-1:0]   read_index_0;
  logic [VA_W-1:0] read_start_0;
  logic [5:0]      read_end_0;
  logic            read_taken_0;
  logic [IW-1:0]   read_index_1;
  logic [VA_W-1:0] read_start_1;
  logic [5:0]      read_end_1;
  logic            read_taken_1;
  logic [IW-1:0]   read_index_2;
  logic [VA_W-1:0] read_start_2;
  logic [5:0]      read_end_2;

  ifu_ftq u_ftq (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .bp_valid          (bp_valid),
    .bp_start_0        (bp_start_0),
    .bp_start_1        (bp_start_1),
    .bp_end_0          (bp_end_0),
    .bp_end_1          (bp_end_1),
    .bp_taken          (bp_taken),
    .bp_info_0         (bp_info_0),
    .bp_info_1         (bp_info_1),
    .bp_ready          (bp_ready),
    .bp_tail           (bp_tail),
    .redirect_valid    (redirect_valid),
    .redirect_index    (redirect_index),
    .commit_valid      (commit_valid),
    .commit_info_valid (commit_info_valid),
    .commit_info_0     (commit_info_0),
    .commit_info_1     (commit_info_1),
    .hold_ready        (reset_sweep_next),
    .enq_accept        (enq_accept),
    .tail              (tail),
    .read_index_0      (read_index_0),
    .read_start_0      (read_start_0),
    .read_end_0        (read_end_0),
    .read_taken_0      (read_taken_0),
    .read_index_1      (read_index_1),
    .read_start_1      (read_start_1),
    .read_end_1        (read_end_1),
    .read_taken_1      (read_taken_1),
    .read_index_2      (read_index_2),
    .read_start_2      (read_start_2),
    .read_end_2        (read_end_2)
  );

  // line generation and stage G
  logic              squash;
  logic              squash_even;
  logic              squash_odd;
  logic [IW-1:0]     rewind_index;
  logic              rewind_second;
  logic [CW-1:0]     rewind_pending;
  logic              wait_set;
  logic [MSHR_W-1:0] wait_id;
  logic              wait_own;
  logic [MSHRS-1:0]  mshr_done;
  logic [MSHRS-1:0]  mshr_failed;
  logic              avail_demand_even;
  logic              avail_demand_odd;
  logic              replay_blocked_even;
  logic              replay_blocked_odd;
  logic              probe_valid;
  line_t             probe_line;
  logic              probe_taken;
  logic              g_even_valid;
  logic              g_even_probe;
  logic              g_even_older;
  line_t             g_even_line;
  logic              g_odd_valid;
  logic              g_odd_probe;
  logic              g_odd_older;
  line_t             g_odd_line;
  logic              g_first;
  logic              group_advance;
  logic              epoch;
  logic [IW-1:0]     restart_index;
  logic [1:0]        entries_done;
  logic              restart;
  logic [CW-1:0]     pending;

  ifu_line_gen u_line_gen (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .bp_start_0        (bp_start_0),
    .bp_start_1        (bp_start_1),
    .bp_end_0          (bp_end_0),
    .bp_end_1          (bp_end_1),
    .bp_taken          (bp_taken),
    .bp_valid          (bp_valid),
    .bp_ready          (bp_ready),
    .enq_accept        (enq_accept),
    .tail              (tail),
    .redirect_valid    (redirect_valid),
    .redirect_index    (redirect_index),
    .decode_stall      (decode_stall),
    .read_index_0      (read_index_0),
    .read_start_0      (read_start_0),
    .read_end_0        (read_end_0),
    .read_taken_0      (read_taken_0),
    .read_index_1      (read_index_1),
    .read_start_1      (read_start_1),
    .read_end_1        (read_end_1),
    .read_taken_1      (read_taken_1),
    .squash            (squash),
    .rewind_index      (rewind_index),
    .rewind_second     (rewind_second),
    .rewind_pending    (rewind_pending),
    .wait_set          (wait_set),
    .wait_id           (wait_id),
    .wait_own          (wait_own),
    .mshr_done         (mshr_done),
    .mshr_failed       (mshr_failed),
    .sweep_busy        (sweep_busy),
    .replay_blocked    (replay_blocked_even | replay_blocked_odd),
    .avail_demand_even (avail_demand_even),
    .avail_demand_odd  (avail_demand_odd),
    .probe_valid       (probe_valid),
    .probe_line        (probe_line),
    .probe_taken       (probe_taken),
    .g_even_valid      (g_even_valid),
    .g_even_probe      (g_even_probe),
    .g_even_older      (g_even_older),
    .g_even_line       (g_even_line),
    .g_odd_valid       (g_odd_valid),
    .g_odd_probe       (g_odd_probe),
    .g_odd_older       (g_odd_older),
    .g_odd_line        (g_odd_line),
    .g_first           (g_first),
    .group_advance     (group_advance),
    .epoch             (epoch),
    .restart_index     (restart_index),
    .entries_done      (entries_done),
    .restart           (restart),
    .pending           (pending)
  );

  // the ITLB requests leave the G registers
  assign tlb_even_req_valid = g_even_valid;
  assign tlb_even_req_vpn = g_even_line.addr[LINE_W-1:6];
  assign tlb_odd_req_valid = g_odd_valid;
  assign tlb_odd_req_vpn = g_odd_line.addr[LINE_W-1:6];

  ifu_prefetch u_prefetch (
    .clk              (clk),
    .rst_n            (reset_n),
    .enable           (prefetch_enable),
    .distance         (prefetch_distance),
    .sweep_busy       (sweep_busy),
    .pending          (pending),
    .restart_index    (restart_index),
    .entries_done     (entries_done),
    .restart          (restart),
    .read_index       (read_index_2),
    .read_start       (read_start_2),
    .read_end         (read_end_2),
    .probe_valid      (probe_valid),
    .probe_line       (probe_line),
    .probe_taken      (probe_taken)
  );

  // way predictor
  logic [WAY_W-1:0] pred_way_even;
  logic [WAY_W-1:0] pred_way_odd;
  logic             pred_replay_even;
  logic [SET_W-1:0] pred_replay_set_even;
  logic [WAY_W-1:0] pred_replay_way_even;
  logic             pred_replay_odd;
  logic [SET_W-1:0] pred_replay_set_odd;
  logic [WAY_W-1:0] pred_replay_way_odd;
  logic             pred_fill_even;
  logic [SET_W-1:0] pred_fill_set_even;
  logic [WAY_W-1:0] pred_fill_way_even;
  logic             pred_fill_odd;
  logic [SET_W-1:0] pred_fill_set_odd;
  logic [WAY_W-1:0] pred_fill_way_odd;

  ifu_way_pred u_way_pred (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .read_set_even   (g_even_line.addr[SET_W:1]),
    .read_way_even   (pred_way_even),
    .read_set_odd    (g_odd_line.addr[SET_W:1]),
    .read_way_odd    (pred_way_odd),
    .replay_even     (pred_replay_even),
    .replay_set_even (pred_replay_set_even),
    .replay_way_even (pred_replay_way_even),
    .replay_odd      (pred_replay_odd),
    .replay_set_odd  (pred_replay_set_odd),
    .replay_way_odd  (pred_replay_way_odd),
    .fill_even       (pred_fill_even),
    .fill_set_even   (pred_fill_set_even),
    .fill_way_even   (pred_fill_way_even),
    .fill_odd        (pred_fill_odd),
    .fill_set_odd    (pred_fill_set_odd),
    .fill_way_odd    (pred_fill_way_odd)
  );

  // banks
  logic                          f2_even_demand;
  logic                          f2_even_good;
  logic                          f2_even_replay;
  logic                          f2_even_miss;
  logic                          f2_even_older;
  line_t                         f2_even_line;
  logic                          f2_even_fault;
  logic [LINE_BITS-1:0]          f2_even_data;
  logic                          f2_even_probe_miss;
  logic [LINE_W-1:0]             f2_even_pa;
  logic [WAYS-1:0]               f2_even_invalid;
  logic                          f2_even_shadow;
  logic [MSHR_W-1:0]             f2_even_shadow_id;
  logic                          f2_odd_demand;
  logic                          f2_odd_good;
  logic                          f2_odd_replay;
  logic                          f2_odd_miss;
  logic                          f2_odd_older;
  line_t                         f2_odd_line;
  logic                          f2_odd_fault;
  logic [LINE_BITS-1:0]          f2_odd_data;
  logic                          f2_odd_probe_miss;
  logic [LINE_W-1:0]             f2_odd_pa;
  logic [WAYS-1:0]               f2_odd_invalid;
  logic                          f2_odd_shadow;
  logic [MSHR_W-1:0]             f2_odd_shadow_id;

  logic [MSHRS-1:0]              mask_even;
  logic [MSHRS-1:0]              mask_odd;
  logic [MSHRS-1:0][SET_W-1:0]   mask_set;
  logic [MSHRS-1:0][WAY_W-1:0]   mask_way;

  logic                          fill_even_valid;
  logic                          fill_even_full;
  logic [SET_W-1:0]              fill_even_set;
  logic [WAY_W-1:0]              fill_even_way;
  logic                          fill_even_beat;
  logic [BEAT_BITS-1:0]          fill_even_data;
  logic                          fill_even_grant;
  logic                          fill_odd_valid;
  logic                          fill_odd_full;
  logic [SET_W-1:0]              fill_odd_set;
  logic [WAY_W-1:0]              fill_odd_way;
  logic                          fill_odd_beat;
  logic [BEAT_BITS-1:0]          fill_odd_data;
  logic                          fill_odd_grant;

  logic                          tag_even_valid;
  logic                          tag_even_write;
  logic                          tag_even_sweep;
  logic [SET_W-1:0]              tag_even_set;
  logic [WAY_W-1:0]              tag_even_way;
  logic [PAGE_W-1:0]             tag_even_tag;
  logic                          tag_even_install;
  logic                          tag_even_grant;
  logic                          tag_odd_valid;
  logic                          tag_odd_write;
  logic                          tag_odd_sweep;
  logic [SET_W-1:0]              tag_odd_set;
  logic [WAY_W-1:0]              tag_odd_way;
  logic [PAGE_W-1:0]             tag_odd_tag;
  logic                          tag_odd_install;
  logic                          tag_odd_grant;

  ifu_bank #(.BANK(1'b0)) u_bank_even (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .g_valid           (g_even_valid),
    .g_probe           (g_even_probe),
    .g_older           (g_even_older),
    .g_line            (g_even_line),
    .g_first           (g_first),
    .group_advance     (group_advance),
    .pred_way          (pred_way_even),
    .avail_demand      (avail_demand_even),
    .replay_blocked    (replay_blocked_even),
    .tlb_pfn           (tlb_even_resp_pfn),
    .tlb_miss          (tlb_even_resp_miss),
    .tlb_fault         (tlb_even_resp_fault),
    .parity_enable     (parity_enable),
    .inject_parity     (inject_parity[0]),
    .redirect_valid    (redirect_valid),
    .squash            (squash),
    .squash_self       (squash_even),
    .f2_demand         (f2_even_demand),
    .f2_good           (f2_even_good),
    .f2_replay         (f2_even_replay),
    .f2_miss           (f2_even_miss),
    .f2_older          (f2_even_older),
    .f2_line           (f2_even_line),
    .f2_fault          (f2_even_fault),
    .f2_data           (f2_even_data),
    .f2_probe_miss     (f2_even_probe_miss),
    .f2_pa             (f2_even_pa),
    .f2_invalid        (f2_even_invalid),
    .f2_shadow         (f2_even_shadow),
    .f2_shadow_id      (f2_even_shadow_id),
    .parity_error      (parity_error[0]),
    .mask_valid        (mask_even),
    .mask_set          (mask_set),
    .mask_way          (mask_way),
    .fill_valid        (fill_even_valid),
    .fill_full         (fill_even_full),
    .fill_set          (fill_even_set),
    .fill_way          (fill_even_way),
    .fill_beat         (fill_even_beat),
    .fill_data         (fill_even_data),
    .fill_grant        (fill_even_grant),
    .tag_valid         (tag_even_valid),
    .tag_write         (tag_even_write),
    .tag_sweep         (tag_even_sweep),
    .tag_set           (tag_even_set),
    .tag_way           (tag_even_way),
    .tag_tag           (tag_even_tag),
    .tag_install       (tag_even_install),
    .tag_grant         (tag_even_grant),
    .pred_replay       (pred_replay_even),
    .pred_replay_set   (pred_replay_set_even),
    .pred_replay_way   (pred_replay_way_even),
    .pred_fill         (pred_fill_even),
    .pred_fill_set     (pred_fill_set_even),
    .pred_fill_way     (pred_fill_way_even)
  );

  ifu_bank #(.BANK(1'b1)) u_bank_odd (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .g_valid           (g_odd_valid),
    .g_probe           (g_odd_probe),
    .g_older           (g_odd_older),
    .g_line            (g_odd_line),
    .g_first           (g_first),
    .group_advance     (group_advance),
    .pred_way          (pred_way_odd),
    .avail_demand      (avail_demand_odd),
    .replay_blocked    (replay_blocked_odd),
    .tlb_pfn           (tlb_odd_resp_pfn),
    .tlb_miss          (tlb_odd_resp_miss),
    .tlb_fault         (tlb_odd_resp_fault),
    .parity_enable     (parity_enable),
    .inject_parity     (inject_parity[1]),
    .redirect_valid    (redirect_valid),
    .squash            (squash),
    .squash_self       (squash_odd),
    .f2_demand         (f2_odd_demand),
    .f2_good           (f2_odd_good),
    .f2_replay         (f2_odd_replay),
    .f2_miss           (f2_odd_miss),
    .f2_older          (f2_odd_older),
    .f2_line           (f2_odd_line),
    .f2_fault          (f2_odd_fault),
    .f2_data           (f2_odd_data),
    .f2_probe_miss     (f2_odd_probe_miss),
    .f2_pa             (f2_odd_pa),
    .f2_invalid        (f2_odd_invalid),
    .f2_shadow         (f2_odd_shadow),
    .f2_shadow_id      (f2_odd_shadow_id),
    .parity_error      (parity_error[1]),
    .mask_valid        (mask_odd),
    .mask_set          (mask_set),
    .mask_way          (mask_way),
    .fill_valid        (fill_odd_valid),
    .fill_full         (fill_odd_full),
    .fill_set          (fill_odd_set),
    .fill_way          (fill_odd_way),
    .fill_beat         (fill_odd_beat),
    .fill_data         (fill_odd_data),
    .fill_grant        (fill_odd_grant),
    .tag_valid         (tag_odd_valid),
    .tag_write         (tag_odd_write),
    .tag_sweep         (tag_odd_sweep),
    .tag_set           (tag_odd_set),
    .tag_way           (tag_odd_way),
    .tag_tag           (tag_odd_tag),
    .tag_install       (tag_odd_install),
    .tag_grant         (tag_odd_grant),
    .pred_replay       (pred_replay_odd),
    .pred_replay_set   (pred_replay_set_odd),
    .pred_replay_way   (pred_replay_way_odd),
    .pred_fill         (pred_fill_odd),
    .pred_fill_set     (pred_fill_set_odd),
    .pred_fill_way     (pred_fill_way_odd)
  );

  // order between the banks and the north slots
  logic miss_event_even;
  logic miss_event_odd;

  ifu_line_out u_line_out (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .redirect_valid  (redirect_valid),
    .epoch           (epoch),
    .tail            (tail),
    .even_demand     (f2_even_demand),
    .even_good       (f2_even_good),
    .even_replay     (f2_even_replay),
    .even_miss       (f2_even_miss),
    .even_older      (f2_even_older),
    .even_line       (f2_even_line),
    .even_fault      (f2_even_fault),
    .even_data       (f2_even_data),
    .odd_demand      (f2_odd_demand),
    .odd_good        (f2_odd_good),
    .odd_replay      (f2_odd_replay),
    .odd_miss        (f2_odd_miss),
    .odd_older       (f2_odd_older),
    .odd_line        (f2_odd_line),
    .odd_fault       (f2_odd_fault),
    .odd_data        (f2_odd_data),
    .squash          (squash),
    .squash_even     (squash_even),
    .squash_odd      (squash_odd),
    .replay_event    (replay_event),
    .miss_event_even (miss_event_even),
    .miss_event_odd  (miss_event_odd),
    .rewind_index    (rewind_index),
    .rewind_second   (rewind_second),
    .rewind_pending  (rewind_pending),
    .lines_out       (lines_out),
    .line_even_valid (line_even_valid),
    .line_even_data  (line_even_data),
    .line_even_addr  (line_even_addr),
    .line_even_start (line_even_start),
    .line_even_end   (line_even_end),
    .line_even_index (line_even_index),
    .line_even_epoch (line_even_epoch),
    .line_even_fault (line_even_fault),
    .line_even_taken (line_even_taken),
    .line_odd_valid  (line_odd_valid),
    .line_odd_data   (line_odd_data),
    .line_odd_addr   (line_odd_addr),
    .line_odd_start  (line_odd_start),
    .line_odd_end    (line_odd_end),
    .line_odd_index  (line_odd_index),
    .line_odd_epoch  (line_odd_epoch),
    .line_odd_fault  (line_odd_fault),
    .line_odd_taken  (line_odd_taken),
    .line_odd_first  (line_odd_first)
  );

  // miss registers, fills and tag writes
  ifu_miss u_miss (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .invalidate       (invalidate),
    .sweep_busy       (sweep_busy),
    .reset_sweep_next (reset_sweep_next),
    .demand_even      (miss_event_even),
    .probe_even       (f2_even_probe_miss),
    .pa_even          (f2_even_pa),
    .va12_even        (f2_even_line.addr[6]),
    .invalid_even     (f2_even_invalid),
    .shadow_even      (f2_even_shadow),
    .shadow_id_even   (f2_even_shadow_id),
    .demand_odd       (miss_event_odd),
    .probe_odd        (f2_odd_probe_miss),
    .pa_odd           (f2_odd_pa),
    .va12_odd         (f2_odd_line.addr[6]),
    .invalid_odd      (f2_odd_invalid),
    .shadow_odd       (f2_odd_shadow),
    .shadow_id_odd    (f2_odd_shadow_id),
    .wait_set         (wait_set),
    .wait_id          (wait_id),
    .wait_own         (wait_own),
    .miss_counted     (miss_counted),
    .mshr_done        (mshr_done),
    .mshr_failed      (mshr_failed),
    .mask_even        (mask_even),
    .mask_odd         (mask_odd),
    .mask_set         (mask_set),
    .mask_way         (mask_way),
    .fill_even_valid  (fill_even_valid),
    .fill_even_full   (fill_even_full),
    .fill_even_set    (fill_even_set),
    .fill_even_way    (fill_even_way),
    .fill_even_beat   (fill_even_beat),
    .fill_even_data   (fill_even_data),
    .fill_even_grant  (fill_even_grant),
    .fill_odd_valid   (fill_odd_valid),
    .fill_odd_full    (fill_odd_full),
    .fill_odd_set     (fill_odd_set),
    .fill_odd_way     (fill_odd_way),
    .fill_odd_beat    (fill_odd_beat),
    .fill_odd_data    (fill_odd_data),
    .fill_odd_grant   (fill_odd_grant),
    .tag_even_valid   (tag_even_valid),
    .tag_even_write   (tag_even_write),
    .tag_even_sweep   (tag_even_sweep),
    .tag_even_set     (tag_even_set),
    .tag_even_way     (tag_even_way),
    .tag_even_tag     (tag_even_tag),
    .tag_even_install (tag_even_install),
    .tag_even_grant   (tag_even_grant),
    .tag_odd_valid    (tag_odd_valid),
    .tag_odd_write    (tag_odd_write),
    .tag_odd_sweep    (tag_odd_sweep),
    .tag_odd_set      (tag_odd_set),
    .tag_odd_way      (tag_odd_way),
    .tag_odd_tag      (tag_odd_tag),
    .tag_odd_install  (tag_odd_install),
    .tag_odd_grant    (tag_odd_grant),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_prefetch  (l2_req_prefetch),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_addr     (l2_fill_addr),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_error    (l2_fill_error),
    .prefetch_sent    (prefetch_sent),
    .fill_dropped     (fill_dropped),
    .fill_error       (fill_error)
  );

  // fill bus pass-through
  ifu_fill_pipe u_fill_pipe (
    .clk      (clk),
    .fill_in  (lsu_fill_in),
    .fill_out (lsu_fill_out)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
