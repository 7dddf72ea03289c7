--- a/rtl/top_store_pipe.v
+++ b/rtl/top_store_pipe.v
@@ -80,7 +80,18 @@
     assign e_st_be     = s3_payload[287:256];
     assign e_st_data   = s3_payload[255:0];
 
-    assign store_valid = s0_valid;
+    // A store with no byte enable changes no byte of the scratchpad, so it
+    // passes to the east edge but marks no line. The two halves of the
+    // enables are reduced as the store enters S0, in registers of their own.
+    reg enables_low;
+    reg enables_high;
+
+    always @(posedge clk) begin
+        enables_low  <= |w_st_be[15:0];
+        enables_high <= |w_st_be[31:16];
+    end
+
+    assign store_valid = s0_valid & (enables_low | enables_high);
     assign store_addr  = s0_payload[300:288];
 
     // ========================================================================
