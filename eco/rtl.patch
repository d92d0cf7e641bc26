--- a/rtl/deseg.sv
+++ b/rtl/deseg.sv
@@ -150,9 +150,21 @@
   logic         retire_valid;
   logic [3:0]   retire_slot;
 
+  // port fields before their valid gates them
+  logic [31:0]  status_data;
+  logic         readout_last;
+  logic [3:0]   readout_tb;
+  logic [4:0]   readout_bytes;
+
   // the top's chains are stitched after placement
   assign scan_out[17:16] = 2'b00;
 
+  // status and read-out fields are zero while their valid is low
+  assign sts_data = status_data & {32{sts_valid}};
+  assign ro_last  = readout_last & ro_valid;
+  assign ro_tb    = readout_tb & {4{ro_valid}};
+  assign ro_bytes = readout_bytes & {5{ro_valid}};
+
   reset_ctrl u_reset_ctrl (
     .clk             (clk),
     .axi_clk         (axi_clk),
@@ -212,7 +224,7 @@
     .desc_data         (desc_data),
     .sts_valid         (sts_valid),
     .sts_ready         (sts_ready),
-    .sts_data          (sts_data),
+    .sts_data          (status_data),
     .prm_valid         (prm_valid),
     .prm_op            (prm_op),
     .prm_slot          (prm_slot),
@@ -327,9 +339,9 @@
     .ro_valid     (ro_valid),
     .ro_ready     (ro_ready),
     .ro_data      (ro_data),
-    .ro_last      (ro_last),
-    .ro_tb        (ro_tb),
-    .ro_bytes     (ro_bytes)
+    .ro_last      (readout_last),
+    .ro_tb        (readout_tb),
+    .ro_bytes     (readout_bytes)
   );
 
   lanebank u_lanebank0 (
