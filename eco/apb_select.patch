diff -ruN a/rtl/apb_clk_select.sv b/rtl/apb_clk_select.sv
--- a/rtl/apb_clk_select.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/apb_clk_select.sv	2026-12-26 09:39:39.889536422 +0000
@@ -0,0 +1,68 @@
+// Glitch-free select between pclk and scan_clk for the APB domain, of the
+// same kind as the controllers' selects. test_mode passes two stages on
+// pclk, and each side's enable changes at a falling pclk edge, one pclk
+// period after the other side has closed. scan_clk must be low whenever its
+// enable changes, which the mode-change protocol ensures. While presetn is
+// asserted outside test mode, the pclk path is open and the scan_clk path
+// shut whatever the enables hold, so that the domain is clocked from the
+// first pclk edge after power-up.
+
+module apb_clk_select (
+  input  logic pclk,
+  input  logic scan_clk,
+  input  logic test_mode,
+  input  logic rst_n,
+  output logic clk_out
+);
+
+  logic mode_sync;
+  logic pll_on;
+  logic test_on;
+  logic pll_off_next;
+  logic test_off_next;
+  logic reset_hold;
+  logic pll_select;
+  logic test_select;
+
+  sync_bit #(
+    .STAGES      (2),
+    .RESET_VALUE (1'b0)
+  ) u_mode_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (test_mode),
+    .q     (mode_sync)
+  );
+
+  // Enables, kept as their complements in falling-edge flops
+  assign pll_off_next = mode_sync || test_on;
+  assign test_off_next = !mode_sync || pll_on;
+
+  DFFLQNx1_ASAP7_75t_R u_pll_on (
+    .CLK (pclk),
+    .D   (pll_off_next),
+    .QN  (pll_on)
+  );
+
+  DFFLQNx1_ASAP7_75t_R u_test_on (
+    .CLK (pclk),
+    .D   (test_off_next),
+    .QN  (test_on)
+  );
+
+  // The protocol keeps presetn released through an exit, so the hold never
+  // changes a select while its clock runs.
+  assign reset_hold = !rst_n && !test_mode;
+  assign pll_select = pll_on || reset_hold;
+  assign test_select = test_on && !reset_hold;
+
+  // The AO22 of the static mux stays the clock cell
+  AO22x2_ASAP7_75t_R u_cell (
+    .A1 (pclk),
+    .A2 (pll_select),
+    .B1 (scan_clk),
+    .B2 (test_select),
+    .Y  (clk_out)
+  );
+
+endmodule
diff -ruN a/rtl/kimbolton_qm.sv b/rtl/kimbolton_qm.sv
--- a/rtl/kimbolton_qm.sv	2026-12-26 09:39:34.276379533 +0000
+++ b/rtl/kimbolton_qm.sv	2026-12-26 09:39:40.074752678 +0000
@@ -71,11 +71,12 @@
     .clk_out   (mem_clk)
   );
 
-  clk_mux u_pclk_mux (
-    .clk0    (pclk),
-    .clk1    (scan_clk),
-    .sel     (test_mode),
-    .clk_out (apb_clk)
+  apb_clk_select u_pclk_mux (
+    .pclk      (pclk),
+    .scan_clk  (scan_clk),
+    .test_mode (test_mode),
+    .rst_n     (presetn),
+    .clk_out   (apb_clk)
   );
 
   // Scan ports. Chains are stitched after placement; the two controller
diff -ruN a/tb/kqm_tb.sv b/tb/kqm_tb.sv
--- a/tb/kqm_tb.sv	2026-12-26 12:31:07.615880790 +0000
+++ b/tb/kqm_tb.sv	2026-12-26 12:31:07.763802737 +0000
@@ -1999,10 +1999,16 @@
     evict_ready = 0;
     wait_clocks_low();
     test_mode = 1;
+
+    // scan_clk stays low for five pclk periods after each change, while the
+    // APB clock select moves over, and the first shift comes after them
+    scan_clk_hold = 1;
     #5.0;
     rst_core_n = 0;
     rst_mem_n = 0;
     presetn = 0;
+    #55.0;
+    scan_clk_hold = 0;
 
     // shift, then a capture with every reset low
     @(negedge scan_clk);
@@ -2060,6 +2066,11 @@
     old_completions_sent += mem_edges;
     scan_session = 0;
     note($sformatf("capture session: %0d core edges and %0d memory edges counted", core_edges, mem_edges));
+
+    // The same five periods after the exit, before the first APB access
+    scan_clk_hold = 1;
+    #60.0;
+    scan_clk_hold = 0;
   endtask
 
   // With the threshold at zero and every queue empty, one arrival starts a
