module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ifu_pkg::*;

  localparam int PERIOD = 10;
  localparam int HOLD = 8;
  localparam int WINDOW = 100;
  localparam int REPORTED = 20;

  // inputs idle
  logic                   clk = 1'b0;
  logic                   axi_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   axi_rst_n = 1'b0;

  logic [1:0]             bp_valid = '0;
  logic [VA_W-1:0]        bp_start_0 = '0;
  logic [VA_W-1:0]        bp_start_1 = '0;
  logic [5:0]             bp_end_0 = '0;
  logic [5:0]             bp_end_1 = '0;
  logic [1:0]             bp_taken = '0;
  logic [INFO_W-1:0]      bp_info_0 = '0;
  logic [INFO_W-1:0]      bp_info_1 = '0;
  wire                    bp_ready;
  wire  [IW-1:0]          bp_tail;

  logic                   redirect_valid = 1'b0;
  logic [IW-1:0]          redirect_index = '0;

  logic [1:0]             commit_valid = '0;
  wire  [1:0]             commit_info_valid;
  wire  [INFO_W-1:0]      commit_info_0;
  wire  [INFO_W-1:0]      commit_info_1;

  wire                    tlb_even_req_valid;
  wire  [PAGE_W-1:0]      tlb_even_req_vpn;
  logic [PAGE_W-1:0]      tlb_even_resp_pfn = '0;
  logic                   tlb_even_resp_miss = 1'b0;
  logic                   tlb_even_resp_fault = 1'b0;
  wire                    tlb_odd_req_valid;
  wire  [PAGE_W-1:0]      tlb_odd_req_vpn;
  logic [PAGE_W-1:0]      tlb_odd_resp_pfn = '0;
  logic                   tlb_odd_resp_miss = 1'b0;
  logic                   tlb_odd_resp_fault = 1'b0;

  logic                   decode_stall = 1'b0;

  wire                    line_even_valid;
  wire  [LINE_BITS-1:0]   line_even_data;
  wire  [LINE_W-1:0]      line_even_addr;
  wire  [5:0]             line_even_start;
  wire  [5:0]             line_even_end;
  wire  [IW-1:0]          line_even_index;
  wire                    line_even_epoch;
  wire                    line_even_fault;
  wire                    line_even_taken;
  wire                    line_odd_valid;
  wire  [LINE_BITS-1:0]   line_odd_data;
  wire  [LINE_W-1:0]      line_odd_addr;
  wire  [5:0]             line_odd_start;
  wire  [5:0]             line_odd_end;
  wire  [IW-1:0]          line_odd_index;
  wire                    line_odd_epoch;
  wire                    line_odd_fault;
  wire                    line_odd_taken;
  wire                    line_odd_first;

  logic [FILL_BUS_W-1:0]  lsu_fill_in = '0;
  wire  [FILL_BUS_W-1:0]  lsu_fill_out;

  wire                    l2_req_valid;
  logic                   l2_req_ready = 1'b0;
  wire  [LINE_W-1:0]      l2_req_addr;
  wire  [MSHR_W-1:0]      l2_req_id;
  wire                    l2_req_prefetch;
  logic                   l2_fill_valid = 1'b0;
  logic [MSHR_W-1:0]      l2_fill_id = '0;
  logic                   l2_fill_beat = 1'b0;
  logic [LINE_W-1:0]      l2_fill_addr = '0;
  logic [BEAT_BITS-1:0]   l2_fill_data = '0;
  logic                   l2_fill_error = 1'b0;

  logic                   s_axi_awvalid = 1'b0;
  wire                    s_axi_awready;
  logic [7:0]             s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  wire                    s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  wire                    s_axi_bvalid;
  logic                   s_axi_bready = 1'b1;
  wire  [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  wire                    s_axi_arready;
  logic [7:0]             s_axi_araddr = '0;
  wire                    s_axi_rvalid;
  logic                   s_axi_rready = 1'b1;
  wire  [31:0]            s_axi_rdata;
  wire  [1:0]             s_axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;

  ifu dut (.*);

  // clocks, rising edges aligned
  // Both change in one blocking step, so no register on either clock sees
  // the other domain's update from the same edge.
  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #(PERIOD / 2);
    clk = 1'b0;
  end

  // control outputs
  // A control output is one that the neighbour reads in every cycle: each
  // valid and ready, bp_tail, the AXI responses, and the one-bit flags that
  // travel with a north line or an L2 request. Data, addresses, offsets,
  // indices and ids (line_*_data, line_*_addr, line_*_start, line_*_end,
  // line_*_index, commit_info_0/1, tlb_*_req_vpn, l2_req_addr, l2_req_id,
  // s_axi_rdata, lsu_fill_out) may be x while their valid is low.
  string phase = "power-up reset";
  int    since = 0;
  bit    checking = 1'b0;
  int    failures = 0;
  int    checked = 0;

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORTED) begin
        $display("FAIL %0t, %s, cycle %0d: %s = %b", $time, phase, since, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    since++;
    if (checking) begin
      checked++;
      check("bp_ready", bp_ready);
      check("bp_tail", bp_tail);
      check("commit_info_valid", commit_info_valid);
      check("tlb_even_req_valid", tlb_even_req_valid);
      check("tlb_odd_req_valid", tlb_odd_req_valid);
      check("line_even_valid", line_even_valid);
      check("line_even_epoch", line_even_epoch);
      check("line_even_fault", line_even_fault);
      check("line_even_taken", line_even_taken);
      check("line_odd_valid", line_odd_valid);
      check("line_odd_epoch", line_odd_epoch);
      check("line_odd_fault", line_odd_fault);
      check("line_odd_taken", line_odd_taken);
      check("line_odd_first", line_odd_first);
      check("l2_req_valid", l2_req_valid);
      check("l2_req_prefetch", l2_req_prefetch);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_rresp", s_axi_rresp);
    end
  end

  // bp_ready must rise inside the window, so that it covers the tag sweep
  int rise = -1;

  always @(negedge clk) begin
    if (rst_n && bp_ready === 1'b1 && rise < 0) begin
      rise = since;
    end
  end

  task automatic release_window(string name, bit sweep);
    phase = name;
    since = 0;
    rise = -1;
    repeat (WINDOW) @(posedge clk);
    if (sweep) begin
      if (rise < 0) begin
        failures++;
        $display("FAIL %s: bp_ready did not rise within %0d cycles", name, WINDOW);
      end else begin
        $display("%s: bp_ready rose in cycle %0d", name, rise);
      end
    end
  endtask

  // resets change a quarter period after a rising edge, away from the checks
  task automatic after_edge(int edges);
    repeat (edges) @(posedge clk);
    #(PERIOD / 4);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // power-up, both resets from time 0
    // The first edge of each clock loads the reset values, so checks start
    // in the cycle after it.
    after_edge(1);
    checking = 1'b1;
    after_edge(2 * HOLD);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_window("both released", 1'b1);

    // core reset alone
    after_edge(1);
    phase = "rst_n low";
    since = 0;
    rst_n = 1'b0;
    after_edge(HOLD);
    rst_n = 1'b1;
    release_window("rst_n released", 1'b1);

    // control reset alone
    after_edge(1);
    phase = "axi_rst_n low";
    since = 0;
    axi_rst_n = 1'b0;
    after_edge(2 * HOLD);
    axi_rst_n = 1'b1;
    release_window("axi_rst_n released", 1'b0);

    if (failures != 0) begin
      $fatal(1, "reset x: %0d failures in %0d checked cycles", failures, checked);
    end
    $display("PASS reset x: every control output known in %0d checked cycles", checked);
    $finish;
  end

endmodule
