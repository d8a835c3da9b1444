diff -ru a/rtl/top/fec_top.sv b/rtl/top/fec_top.sv
--- a/rtl/top/fec_top.sv
+++ b/rtl/top/fec_top.sv
@@ -601,7 +601,16 @@
     .m_axis_tready(m_axis_tready)
   );
 
-  // scan outputs; the top's own chains are stitched in the layout
-  assign scan_out = {{TOP_CHAINS{1'b0}}, clamped_scan_out};
+  // scan outputs
+  // Every scan output is held low while scan_en is low, so that no chain's last flop toggles a
+  // port in functional operation. The top's own chains are stitched in the layout, which puts
+  // their last flops on the first inputs of these gates.
+  fec_clamp #(
+    .WIDTH(SCAN_CHAINS)
+  ) u_scan_gate (
+    .pass(scan_en),
+    .data_in({{TOP_CHAINS{1'b0}}, clamped_scan_out}),
+    .data_out(scan_out)
+  );
 
 endmodule
