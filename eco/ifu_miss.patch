diff --git a/rtl/ifu_miss.sv b/rtl/ifu_miss.sv
index 5965d8c..a2e494a 100644
--- a/rtl/ifu_miss.sv
+++ b/rtl/ifu_miss.sv
@@ -99,7 +99,9 @@ module ifu_miss
   logic [MSHRS-1:0]              failed;
   logic [MSHRS-1:0][1:0]         refused;
   logic [MSHRS-1:0]              touched;
+  logic [MSHRS-1:0]              settled;
   logic [MSHRS-1:0]              again;
+  logic [MSHRS-1:0]              abandon;
   logic [MSHRS-1:0]              cancel;
   logic [MSHRS-1:0]              retire;
   logic [MSHRS-1:0][LINE_W-1:0]  mshr_addr;
@@ -595,7 +597,12 @@ module ifu_miss
     // The line is asked for again once both beats of the request are in and every beat
     // taken has been written, so no beat of the old request is left in the fill buffer.
     // written then counts the beats of the new request, and touched keeps the mask.
-    assign again[k] = (refused[k] != '0) && (got[k] == 2'b11) && ((written[k] | refused[k]) == 2'b11);
+    // A register that has taken an error bit is not asked for again, because its line
+    // can never be installed. Its written is set to both beats instead, so that ready
+    // starts the tag write that frees the way.
+    assign settled[k] = (refused[k] != '0) && (got[k] == 2'b11) && ((written[k] | refused[k]) == 2'b11);
+    assign again[k] = settled[k] && !failed[k];
+    assign abandon[k] = settled[k] && failed[k] && live[k];
     assign write_beat[0] = (fill_grant[0] && head_id[0] == MSHR_W'(k) && buffer_beat[0][buffer_head[0]] == 1'b0)
                         || (fill_grant[1] && head_id[1] == MSHR_W'(k) && buffer_beat[1][buffer_head[1]] == 1'b0);
     assign write_beat[1] = (fill_grant[0] && head_id[0] == MSHR_W'(k) && buffer_beat[0][buffer_head[0]] == 1'b1)
@@ -639,6 +646,9 @@ module ifu_miss
           written[k] <= '0;
           refused[k] <= '0;
         end
+        if (abandon[k]) begin
+          written[k] <= 2'b11;
+        end
         if (invalidate && live[k]) begin
           cancel[k] <= 1'b1;
         end
