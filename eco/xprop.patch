--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -92,13 +92,10 @@
       expect_known("s_axi_bvalid", s_axi_bvalid, 1);
       expect_known("s_axi_rvalid", s_axi_rvalid, 1);
       expect_known("scan_out", scan_out, 18);
-      if (ro_valid === 1'b1) begin
-        expect_known("ro_last", ro_last, 1);
-        expect_known("ro_tb", ro_tb, 4);
-        expect_known("ro_bytes", ro_bytes, 5);
-      end
-      if (sts_valid === 1'b1)
-        expect_known("sts_data", sts_data, 32);
+      expect_known("ro_last", ro_last, 1);
+      expect_known("ro_tb", ro_tb, 4);
+      expect_known("ro_bytes", ro_bytes, 5);
+      expect_known("sts_data", sts_data, 32);
       if (s_axi_bvalid === 1'b1)
         expect_known("s_axi_bresp", s_axi_bresp, 2);
       if (s_axi_rvalid === 1'b1) begin
