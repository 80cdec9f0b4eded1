--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -346,8 +346,12 @@
     end
   endgenerate
 
+  // Summarize the sticky errors
+  // ERROR is the OR of the sticky bits as they stand, so it follows every set and clear at once.
+  wire error_any = |sticky;
+
   // Select read data
-  wire [31:0] status_word = {19'd0, sticky, 5'd0, frame_active_sync, core_reset_sync, pending};
+  wire [31:0] status_word = {19'd0, sticky, 4'd0, error_any, frame_active_sync, core_reset_sync, pending};
 
   reg [31:0] read_word;
 
