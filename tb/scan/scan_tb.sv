module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  // 100 MHz shift, with every chain compared over COMPARED bits or more
  localparam int PERIOD = 10;
  localparam int COMPARED = 256;
  localparam int CYCLES = LONGEST + COMPARED;

  logic                clk = 1'b0;
  logic                axi_clk;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // both domains shift from the same source
  always #(PERIOD / 2) clk = ~clk;
  assign axi_clk = clk;

  // functional inputs are left open, because scan_en selects SI at every register
  ifu dut (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  function automatic bit pattern_at(int chain, int shifts, bit invert, int from);
    for (int cycle = from; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - shifts] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity_name(bit invert);
    if (invert) begin
      return "inverted";
    end
    return "true";
  endfunction

  initial begin
    logic [31:0] lfsr [CHAINS];
    int          failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1D87_2B41 * (chain + 1);
    end

    // shift
    // Every cycle reads scan_out after the previous rising edge and then
    // offers the next bit, so bit n is seen at scan_out n + length cycles on.
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clk);
    end

    // compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit invert;
      int mismatches;
      int first;
      int found;

      length = chain_length(chain);
      invert = CHAIN_INVERTS[chain];
      mismatches = 0;
      first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length] ^ invert)) begin
          if (first < 0) begin
            first = cycle;
          end
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("PASS chain %0d: %0d bits out after %0d shifts, %s", chain, CYCLES - length, length,
                 polarity_name(invert));
        continue;
      end

      failures++;
      $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts %s, first in cycle %0d",
               chain, mismatches, CYCLES - length, length, polarity_name(invert), first);
      found = 0;
      for (int shifts = 1; shifts <= CYCLES - 32; shifts++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (pattern_at(chain, shifts, bit'(polarity), shifts)) begin
            $display("     chain %0d shifts the pattern out after %0d shifts, %s", chain, shifts,
                     polarity_name(bit'(polarity)));
            found++;
          end
        end
      end
      if (found == 0) begin
        $display("     chain %0d does not shift the pattern out after any count", chain);
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("PASS scan shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
