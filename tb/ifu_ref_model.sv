package ifu_ref_model;

  import ifu_pkg::*;

  typedef struct packed {
    logic [VA_W-1:0]   start;
    logic [5:0]        last;
    logic              taken;
    logic [INFO_W-1:0] info;
  } block_t;

  typedef struct packed {
    logic [LINE_W-1:0] vline;
    logic [5:0]        first;
    logic [5:0]        last;
    logic [IW-1:0]     index;
    logic              taken;
  } expected_line_t;

  // redirect index choices
  typedef enum int {
    TO_RANDOM,
    TO_TAIL,
    TO_LAST,
    TO_HEAD,
    TO_INDEX
  } redirect_mode_t;

  typedef struct {
    block_t         blk;
    bit             has_block;
    bit             redirect;
    redirect_mode_t mode;
    int             index;
    int             not_before;
  } item_t;

  typedef struct {
    logic [PAGE_W-1:0] pfn;
    bit                fault;
    int                miss_left;
  } page_t;

  typedef struct {
    bit                live;
    logic [LINE_W-1:0] addr;
    bit                prefetch;
    bit                before_invalidate;
    bit                held;
    bit                stale_data;
    int                beats_sent;
    bit [1:0]          error;
    int                accept_cycle;
  } miss_t;

  typedef struct {
    int id;
    int beat;
    int due;
  } beat_t;

  typedef struct packed {
    int unsigned lines;
    int unsigned redirects;
    int unsigned dropped;
    int unsigned fill_errors;
    int unsigned prefetches;
  } counts_t;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_CMD = 8'h08;
  localparam logic [7:0] REG_ERRINJ = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_LINES = 8'h20;
  localparam logic [7:0] REG_MISSES = 8'h24;
  localparam logic [7:0] REG_REPLAYS = 8'h28;
  localparam logic [7:0] REG_PREFETCHES = 8'h2C;
  localparam logic [7:0] REG_PARITY = 8'h30;
  localparam logic [7:0] REG_DROPPED = 8'h34;
  localparam logic [7:0] REG_REDIRECTS = 8'h38;
  localparam logic [7:0] REG_FILLERR = 8'h3C;

  localparam logic [31:0] ID_VALUE = 32'h49465501;
  localparam logic [31:0] CTRL_RESET = 32'h00000083;
  localparam logic [31:0] CTRL_MASK = 32'h000000F3;
  localparam logic [31:0] CMD_MASK = 32'h00000007;
  localparam logic [31:0] ERRINJ_MASK = 32'h00000003;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // memory contents as a function of the physical line address alone
  function automatic logic [LINE_BITS-1:0] memory_line(logic [LINE_W-1:0] pline);
    logic [LINE_BITS-1:0] data;
    logic [31:0] seed;
    seed = mix32(pline[31:0] ^ mix32({22'd0, pline[41:32]} ^ 32'h5bd1e995));
    for (int word = 0; word < LINE_BITS / 32; word++) begin
      data[word*32 +: 32] = mix32(seed + word * 32'h9e3779b9);
    end
    return data;
  endfunction

  function automatic logic [BEAT_BITS-1:0] memory_beat(logic [LINE_W-1:0] pline, int beat);
    logic [LINE_BITS-1:0] line;
    line = memory_line(pline);
    return line[beat*BEAT_BITS +: BEAT_BITS];
  endfunction

  function automatic int line_count(block_t blk);
    return (int'(blk.start[5:0]) + int'(blk.last) > 63) ? 2 : 1;
  endfunction

  // lines of a fetch block in program order
  function automatic expected_line_t block_piece(block_t blk, int which, logic [IW-1:0] index);
    expected_line_t line;
    int reach;
    reach = int'(blk.start[5:0]) + int'(blk.last);
    line.index = index;
    line.taken = blk.taken && (which == line_count(blk) - 1);
    if (which == 0) begin
      line.vline = blk.start[VA_W-1:6];
      line.first = blk.start[5:0];
      line.last = (reach > 63) ? 6'd63 : 6'(reach);
    end else begin
      line.vline = blk.start[VA_W-1:6] + 1'b1;
      line.first = 6'd0;
      line.last = 6'(reach - 64);
    end
    return line;
  endfunction

  // blocks that may come with a redirect: two while bp_ready is high, otherwise no more
  // than the redirect discards, so that redirects in a row cannot overfill the queue
  function automatic int redirect_room(bit ready, int count, int offset);
    return ready ? 2 : count - offset;
  endfunction

  // A line may leave with its fault bit set when its page faults, or when a fill of its own
  // physical line came back with an error while the line waited on it. Its data is then undefined.
  function automatic bit fault_allowed(bit page_fault, int failed_fills);
    return page_fault || failed_fills > 0;
  endfunction

  function automatic logic [VA_W-1:0] page_line_va(logic [PAGE_W-1:0] vpn, int line, int offset);
    return {vpn, 6'(line), 6'(offset)};
  endfunction

endpackage
