--- a/tb/grout_ref_model.sv
+++ b/tb/grout_ref_model.sv
@@ -201,8 +201,12 @@
         // West pins
         // --------------------------------------------------------------------
 
-        function void store_in(longint cycle, bit [12:0] address);
+        // A store with no byte enable changes no byte, so from release 1.2
+        // it is not logged and leaves every line and dirty word as it was.
+        function void store_in(longint cycle, bit [12:0] address, bit [31:0] enables);
             int line = address[12:1];
+            if (enables == 0)
+                return;
             if (fuzzy) begin
                 if (!fuzzy_store_min.exists(line) || fuzzy_store_min[line] == NEVER)
                     fuzzy_store_min[line] = cycle;
