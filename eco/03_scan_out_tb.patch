diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -242,6 +242,9 @@
      - scan_in never changes while scan_en is 0, checked at every change of scan_in and every clk edge
    * - test_inputs_low
      - scan_en and test_mode are 0 at every clk edge
+   * - scan_out_low
+     - every scan_out bit is 0 at every clk edge with scan_en at 0, from the first edge on, in reset
+       too; a change of scan_out to anything else between edges also fails
    * - apb_wait_in_reset
      - an APB access begun while rst_n is low ends no earlier than two clk edges after rst_n rises,
        with its normal result (reset_core)
@@ -254,8 +257,10 @@
 
 The APB master also checks that apb_pready, apb_pslverr and apb_prdata are 0 once presetn has been low
 for three pclk edges, and that no APB output is unknown out of reset. scan_in holds a random value
-drawn from the seed for the whole run, as a tester would leave it outside shift. scan_out is only
-checked to be known after reset, because the RTL ties it and only the netlist's chains drive it.
+drawn from the seed for the whole run, as a tester would leave it outside shift. scan_out is gated
+with scan_en, so it must read 0 in every functional run (scan_out_low). On RTL that holds trivially,
+because the RTL ties the chains, and the rule only has something to check on a netlist, whose chains
+drive the gates.
 
 Resets against the requirements
 -------------------------------
diff -ru a/tb/fec_top_tb.sv b/tb/fec_top_tb.sv
--- a/tb/fec_top_tb.sv
+++ b/tb/fec_top_tb.sv
@@ -314,6 +314,8 @@
   longint scan_in_fails = 0;
   longint test_inputs_checks = 0;
   longint test_inputs_fails = 0;
+  longint scan_out_checks = 0;
+  longint scan_out_fails = 0;
   longint ready_closed_checks = 0;
   longint ready_closed_fails = 0;
 
@@ -374,6 +376,7 @@
     $display("assertion ingress_closed: %0d checked, %0d failed", ready_closed_checks, ready_closed_fails);
     $display("assertion scan_in_static: %0d checked, %0d failed", scan_in_checks, scan_in_fails);
     $display("assertion test_inputs_low: %0d checked, %0d failed", test_inputs_checks, test_inputs_fails);
+    $display("assertion scan_out_low: %0d checked, %0d failed", scan_out_checks, scan_out_fails);
     report_resets();
     $display("FIGURE cycles %0d", cycle - run_start_cycle);
     $display("summary: test %s seed %0d, %0d result packets, %0d stripes, %0d APB accesses, %0d errors",
@@ -408,6 +411,18 @@
     end
   end
 
+  // scan_out low while scan_en is low
+  // scan_out is held at 0 whatever the chains hold, so the rule applies from the first clk edge
+  // on, in reset and with the engines off as well. Between edges only failures are counted.
+  logic scan_out_watch = 0;
+
+  always @(scan_out) begin
+    if (scan_out_watch && scan_en === 1'b0 && scan_out !== '0) begin
+      scan_out_fails++;
+      fail($sformatf("scan_out_low: scan_out changed to %h while scan_en was low", scan_out));
+    end
+  end
+
   // clocks
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -489,6 +504,14 @@
       scan_in_fails++;
       fail("scan_in_static: scan_in changed since the last clk edge");
     end
+    if (scan_en === 1'b0) begin
+      scan_out_checks++;
+      if (scan_out !== '0) begin
+        scan_out_fails++;
+        fail($sformatf("scan_out_low: scan_out %h at a clk edge with scan_en low", scan_out));
+      end
+    end
+    scan_out_watch = 1;
     rst_history = {rst_history[2:0], rst_n};
     if (checks_on && cycle - run_start_cycle > watchdog_limit) begin
       if (egress.pending > 0) begin
