diff --git a/tb/ifu_tb.sv b/tb/ifu_tb.sv
index 0c33d11..9c40fdc 100644
--- a/tb/ifu_tb.sv
+++ b/tb/ifu_tb.sv
@@ -2898,7 +2898,44 @@ module ifu_tb;
       lines.push_back(line_va(page(5), 56 + k));
     end
 
-    // (a) axi_rst_n alone with the invalidate and clear toggles at 1
+    // (a) axi_rst_n alone with every toggle at 1, both sticky bits set and the counters running
+    read_register(REG_CMD, value);
+    command(~value[2:0]);
+    if (!value[0]) begin
+      wait_sweep_done("R6 every toggle");
+    end
+    fetch_lines(lines, "R6 refill with every toggle");
+    l2_error_rate = 1000;
+    push_block(cold_line(0), 63);
+    drain("R6 fill error");
+    l2_error_rate = 0;
+    raw_beats.push_back(corrupt_beat(3, 1, {24'h00FFF0, 18'h155}));
+    fetch_lines(lines, "R6 held with every toggle");
+    expect_register(REG_CMD, 32'h7, "R6 CMD with every toggle at 1");
+    read_register(REG_STATUS, value);
+    if (value[3:2] !== 2'b11) begin
+      fail($sformatf("R6: STATUS %h after a fill error and a dropped beat", value));
+    end
+    requests_before = requests_total;
+    axi_reset_request = 2;
+    while (axi_state == AXI_RUN) begin
+      tick(1);
+    end
+    wait_axi_run();
+    tick(8);
+    read_register(REG_STATUS, value);
+    if (value[3:2] !== 2'b11 || value[0] !== 1'b0) begin
+      fail($sformatf("R6: STATUS %h after axi_rst_n alone with every toggle at 1, expected fill error and dropped set and no sweep",
+                     value));
+    end
+    expect_register(REG_CMD, 32'h0, "R6 CMD after axi_rst_n with every toggle at 1");
+    fetch_lines(lines, "R6 after axi_rst_n with every toggle at 1");
+    if (requests_total != requests_before) begin
+      fail("R6: held lines missed after axi_rst_n alone with every toggle at 1, so the invalidate fired");
+    end
+    check_counters("R6 after axi_rst_n with every toggle at 1");
+
+    // (b) axi_rst_n alone with the invalidate and clear toggles at 1
     fetch_lines(lines, "R6 warm");
     axi_write(REG_CMD, 32'h1);
     wait_sweep_done("R6 invalidate");
@@ -2923,7 +2960,7 @@ module ifu_tb;
     end
     check_counters("R6 after axi_rst_n");
 
-    // (b) rst_n alone with the invalidate toggle at 1, and a command written during the reset
+    // (c) rst_n alone with the invalidate toggle at 1, and a command written during the reset
     axi_write(REG_CMD, 32'h1);
     wait_sweep_done("R6 invalidate");
     l2_ready_rate = 1000;
diff --git a/tb/internal/ifu_internal_checks.sv b/tb/internal/ifu_internal_checks.sv
index a9e6a8c..6bff27d 100644
--- a/tb/internal/ifu_internal_checks.sv
+++ b/tb/internal/ifu_internal_checks.sv
@@ -49,6 +49,41 @@ module ifu_bank_checks #(
 
 endmodule
 
+// no command toggle changes in a control-reset edge while the command mask is open
+// The control reset reaches axi_active here one axi_clk edge after the rest
+// of the slave, as a later branch of the reset tree would.
+module ifu_csr_checks (
+  input logic       axi_clk,
+  input logic       axi_rst_n,
+  input logic       axi_active,
+  input logic [2:0] cmd_toggle
+);
+
+  logic       reset_q = 1'b0;
+  logic       active_q = 1'b0;
+  logic [2:0] toggle_q = '0;
+
+  always @(posedge axi_clk) begin
+    if (reset_q && active_q && cmd_toggle !== toggle_q) begin
+      $error("cmd_toggle went from %b to %b in an axi_clk edge of the control reset with axi_active high",
+             toggle_q, cmd_toggle);
+    end
+    reset_q <= !axi_rst_n;
+    active_q <= axi_active;
+    toggle_q <= cmd_toggle;
+  end
+
+  always @(negedge axi_rst_n) begin
+    if (axi_active === 1'b1) begin
+      force ifu_csr.axi_active = 1'b1;
+      @(posedge axi_clk);
+      @(negedge axi_clk);
+      release ifu_csr.axi_active;
+    end
+  end
+
+endmodule
+
 // binds
 // These checks stay out of the bench in design.json, because a sign-off bench
 // must not bind into the design and its mutants are simulated on a flattened
@@ -67,3 +102,10 @@ bind ifu_bank ifu_bank_checks #(.BANK(BANK)) u_internal_checks (
   .rst_n        (rst_n),
   .replay_valid (replay_valid)
 );
+
+bind ifu_csr ifu_csr_checks u_internal_checks (
+  .axi_clk    (axi_clk),
+  .axi_rst_n  (axi_rst_n),
+  .axi_active (axi_active),
+  .cmd_toggle (cmd_toggle)
+);
