diff -ru a/constraints/fec_top.sdc b/constraints/fec_top.sdc
--- a/constraints/fec_top.sdc
+++ b/constraints/fec_top.sdc
@@ -128,9 +128,6 @@
   # 14 cycles of 709 ps for setup along the spine, and keeps its hold check.
   set_multicycle_path -setup 14 -from [get_ports {scan_in[*]}]
   set_multicycle_path -hold 13 -from [get_ports {scan_in[*]}]
-  # scan_out likewise, as above.
-  set_multicycle_path -setup 14 -to [get_ports {scan_out[*]}]
-  set_multicycle_path -hold 13 -to [get_ports {scan_out[*]}]
 }
 
 # test controls in the flow
@@ -144,6 +141,11 @@
   # The APB flops see the same two ports, which are timed against clk. They change only while
   # the tester holds both clocks at the shift waveform, so they have no path to pclk here.
   set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
+  # With scan_en free the gated scan outputs pass the chains' last flops, which move only while
+  # scan_en is high, at the 10 ns shift clock, so the flow gives them the same 14 cycles. In
+  # func and off scan_en is held low and no path reaches scan_out.
+  set_multicycle_path -setup 14 -to [get_ports {scan_out[*]}]
+  set_multicycle_path -hold 13 -to [get_ports {scan_out[*]}]
 }
 
 # pclk and clk
