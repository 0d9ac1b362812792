diff --git a/rtl/ifu_csr.sv b/rtl/ifu_csr.sv
index a60d82b..71401de 100644
--- a/rtl/ifu_csr.sv
+++ b/rtl/ifu_csr.sv
@@ -170,11 +170,16 @@ module ifu_csr (
     .gated_clk   (control_clk)
   );
 
+  // The toggles clear only once axi_active is low, so that the command mask
+  // is closed before a toggle can change. The reset can reach the two
+  // registers in different edges, and cmd_copy loads the old toggle.
   always_ff @(posedge control_clk) begin
     if (!axi_rst_n) begin
       ctrl_distance <= 4'd8;
       ctrl_flags <= 2'b11;
-      cmd_toggle <= '0;
+      if (!axi_active) begin
+        cmd_toggle <= '0;
+      end
       errinj <= '0;
     end else begin
       if (write_ctrl) begin
