diff -ruN a/rtl/ahb_regfile.sv b/rtl/ahb_regfile.sv
--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -63,7 +63,7 @@
     localparam logic [9:0]  NOISE_ADDRESS        = 10'h00A;
     localparam logic [9:0]  SWEEP_CYCLES_ADDRESS = 10'h00B;
 
-    localparam logic [31:0] ID_VALUE             = 32'h4F54_0001;
+    localparam logic [31:0] ID_VALUE             = 32'h4F54_0002;
 
     // ========================================================================
     // Host link toggles
@@ -215,7 +215,9 @@
         end
     end
 
-    // Setting wins over a clear in the same cycle
+    // Setting wins over a clear in the same cycle. An accepted START clears
+    // the three event flags as a W1C write of them would (change order M1,
+    // release 1.2); a START that is ignored clears nothing.
     always_comb begin
         done_next          = done_flag;
         aborted_next       = aborted_flag;
@@ -227,6 +229,11 @@
             aborted_next       = aborted_flag & !hwdata[2];
             start_ignored_next = start_ignored_flag & !hwdata[3];
         end
+        if (start_accept) begin
+            done_next          = 1'b0;
+            aborted_next       = 1'b0;
+            start_ignored_next = 1'b0;
+        end
         if (write_irq_enable) begin
             irq_enable_next = hwdata[2:1];
         end
