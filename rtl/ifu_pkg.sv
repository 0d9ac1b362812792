package ifu_pkg;

  localparam int FTQ_DEPTH = 24;
  localparam int IW = $clog2(FTQ_DEPTH);
  localparam int CW = $clog2(FTQ_DEPTH + 1);

  localparam int VA_W = 48;
  localparam int PA_W = 48;
  localparam int LINE_W = 42;
  localparam int PAGE_W = PA_W - 12;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int MSHRS = 8;
  localparam int MSHR_W = 3;

  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int INFO_W = 64;
  localparam int FILL_BUS_W = 288;

  localparam int SCAN_CHAINS = 8;

  localparam int SLOT_BITS = 64;
  localparam int ROW_BITS = WAYS * SLOT_BITS;

  // one demand line or probe as it moves down the pipeline
  typedef struct packed {
    logic [LINE_W-1:0] addr;
    logic [5:0]        start_offset;
    logic [5:0]        end_offset;
    logic [IW-1:0]     index;
    logic              second;
    logic              last;
    logic              taken;
    logic              fill_error;
  } line_t;

  function automatic logic [IW-1:0] ftq_next(input logic [IW-1:0] index);
    if (index == IW'(FTQ_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // distance from one index forward to another, modulo the queue depth
  function automatic logic [CW-1:0] ftq_distance(input logic [IW-1:0] from, input logic [IW-1:0] to);
    logic [CW:0] raw;
    raw = (CW+1)'(to) - (CW+1)'(from);
    if (raw[CW]) begin
      raw = raw + (CW+1)'(FTQ_DEPTH);
    end
    return raw[CW-1:0];
  endfunction

  // next line address, with a log-depth carry
  function automatic logic [LINE_W-1:0] line_next(input logic [LINE_W-1:0] addr);
    logic [LINE_W-1:0] ones;
    ones = addr;
    for (int span = 1; span < LINE_W; span = span * 2) begin
      for (int k = LINE_W - 1; k >= span; k--) begin
        ones[k] = ones[k] & ones[k - span];
      end
    end
    return addr ^ {ones[LINE_W-2:0], 1'b1};
  endfunction

  function automatic logic block_crosses(input logic [5:0] start_offset, input logic [5:0] end_offset);
    return ({1'b0, start_offset} + {1'b0, end_offset}) > 7'd63;
  endfunction

  function automatic line_t block_line(input logic [VA_W-1:0] start, input logic [5:0] end_offset,
                                       input logic taken, input logic [IW-1:0] index, input logic second);
    line_t line;
    logic [6:0] sum;
    sum = {1'b0, start[5:0]} + {1'b0, end_offset};
    line.index = index;
    line.second = second;
    line.fill_error = 1'b0;
    if (second) begin
      line.addr = line_next(start[VA_W-1:6]);
      line.start_offset = 6'd0;
      line.end_offset = sum[5:0];
      line.last = 1'b1;
    end else begin
      line.addr = start[VA_W-1:6];
      line.start_offset = start[5:0];
      line.end_offset = sum[6] ? 6'd63 : sum[5:0];
      line.last = !sum[6];
    end
    line.taken = taken && line.last;
    return line;
  endfunction

endpackage
