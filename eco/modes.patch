diff -ruN a/rtl/clk_select.sv b/rtl/clk_select.sv
--- a/rtl/clk_select.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/clk_select.sv	2026-12-25 21:18:33.499177305 +0000
@@ -0,0 +1,65 @@
+// Glitch-free select between a controller's PLL clock and its test clock.
+// test_mode passes two stages on the PLL clock, and each side's enable
+// changes at a falling PLL edge, one PLL period after the other side has
+// closed. The test clock must be low whenever its enable changes, which the
+// mode-change protocol ensures. While the domain's reset is held outside test
+// mode, the PLL path is open whatever the enables hold, so that the domain is
+// clocked from the first PLL edge after power-up.
+
+module clk_select (
+  input  logic pll_clk,
+  input  logic test_clk,
+  input  logic test_mode,
+  input  logic rst_n,
+  output logic test_on,
+  output logic clk_out
+);
+
+  logic mode_sync;
+  logic pll_on;
+  logic pll_select;
+  logic pll_off_next;
+  logic test_off_next;
+
+  sync_bit #(
+    .STAGES      (2),
+    .RESET_VALUE (1'b0)
+  ) u_mode_sync (
+    .clk   (pll_clk),
+    .rst_n (1'b1),
+    .d     (test_mode),
+    .q     (mode_sync)
+  );
+
+  // Each enable is kept as its complement in a falling-edge flop, whose
+  // inverted output drives its select pin, so that the select changes
+  // only while the PLL clock is low.
+  assign pll_off_next = mode_sync || test_on;
+  assign test_off_next = !mode_sync || pll_on;
+
+  DFFLQNx1_ASAP7_75t_R u_pll_on (
+    .CLK (pll_clk),
+    .D   (pll_off_next),
+    .QN  (pll_on)
+  );
+
+  DFFLQNx1_ASAP7_75t_R u_test_on (
+    .CLK (pll_clk),
+    .D   (test_off_next),
+    .QN  (test_on)
+  );
+
+  // A reset may be asserted at an exit only once the PLL path is open, as the
+  // protocol asks, so forcing the select open never cuts a PLL pulse.
+  assign pll_select = pll_on || (!rst_n && !test_mode);
+
+  // Both clocks pass one AO22, as in the static mux
+  AO22x2_ASAP7_75t_R u_cell (
+    .A1 (pll_clk),
+    .A2 (pll_select),
+    .B1 (test_clk),
+    .B2 (test_on),
+    .Y  (clk_out)
+  );
+
+endmodule
diff -ruN a/rtl/kimbolton_qm.sv b/rtl/kimbolton_qm.sv
--- a/rtl/kimbolton_qm.sv	2026-12-25 21:18:06.290450818 +0000
+++ b/rtl/kimbolton_qm.sv	2026-12-25 21:18:10.813067177 +0000
@@ -54,6 +54,7 @@
     .scan_clk  (scan_clk),
     .scan_en   (scan_en),
     .test_mode (test_mode),
+    .rst_n     (rst_core_n),
     .cfg_si    (scan_in[0]),
     .cfg_so    (occ_core_so),
     .clk_out   (core_clk)
@@ -64,6 +65,7 @@
     .scan_clk  (scan_clk),
     .scan_en   (scan_en),
     .test_mode (test_mode),
+    .rst_n     (rst_core_n & rst_mem_n),
     .cfg_si    (scan_in[15]),
     .cfg_so    (occ_mem_so),
     .clk_out   (mem_clk)
diff -ruN a/rtl/occ_core.sv b/rtl/occ_core.sv
--- a/rtl/occ_core.sv	2026-12-25 21:18:06.290611850 +0000
+++ b/rtl/occ_core.sv	2026-12-25 21:18:10.812624207 +0000
@@ -1,13 +1,15 @@
 // Clock controller A of the core domain. In functional mode the PLL clock passes
-// the output mux. In test mode the output is the OR of scan_clk, gated by
+// the output select. In test mode the output is the OR of scan_clk, gated by
 // scan_en, and the PLL clock, gated open for the one or two capture pulses
-// that the control register asks for.
+// that the control register asks for. The select changes between the two
+// without a short phase while the PLL clock runs.
 
 module occ_core (
   input  logic pll_clk,
   input  logic scan_clk,
   input  logic scan_en,
   input  logic test_mode,
+  input  logic rst_n,
   input  logic cfg_si,
   output logic cfg_so,
   output logic clk_out
@@ -19,6 +21,7 @@
   logic scan_gclk;
   logic pll_gclk;
   logic test_clk;
+  logic test_on;
 
   // scan_en sampled while scan_clk is low
   clk_latch u_scan_en_latch (
@@ -40,7 +43,7 @@
   occ_pulse_ctrl u_pulse_ctrl (
     .pll_clk         (pll_clk),
     .scan_en_sampled (scan_en_sampled),
-    .test_mode       (test_mode),
+    .test_on         (test_on),
     .two_pulses      (cfg_q),
     .pulse_en        (pulse_en)
   );
@@ -66,13 +69,13 @@
     .y (test_clk)
   );
 
-  // test_mode is static for a whole session, so this mux never switches
-  // under a running clock.
-  clk_mux u_out_mux (
-    .clk0    (pll_clk),
-    .clk1    (test_clk),
-    .sel     (test_mode),
-    .clk_out (clk_out)
+  clk_select u_out_mux (
+    .pll_clk   (pll_clk),
+    .test_clk  (test_clk),
+    .test_mode (test_mode),
+    .rst_n     (rst_n),
+    .test_on   (test_on),
+    .clk_out   (clk_out)
   );
 
 endmodule
diff -ruN a/rtl/occ_mem.sv b/rtl/occ_mem.sv
--- a/rtl/occ_mem.sv	2026-12-25 21:18:06.290644451 +0000
+++ b/rtl/occ_mem.sv	2026-12-25 21:18:10.812907888 +0000
@@ -1,13 +1,15 @@
 // Clock controller B of the memory domain. In functional mode the PLL clock passes
-// the output mux. In test mode the output is the OR of scan_clk, gated by
+// the output select. In test mode the output is the OR of scan_clk, gated by
 // scan_en, and the PLL clock, gated open for the one or two capture pulses
-// that the control register asks for.
+// that the control register asks for. The select changes between the two
+// without a short phase while the PLL clock runs.
 
 module occ_mem (
   input  logic pll_clk,
   input  logic scan_clk,
   input  logic scan_en,
   input  logic test_mode,
+  input  logic rst_n,
   input  logic cfg_si,
   output logic cfg_so,
   output logic clk_out
@@ -19,6 +21,7 @@
   logic scan_gclk;
   logic pll_gclk;
   logic test_clk;
+  logic test_on;
 
   // scan_en sampled while scan_clk is low
   clk_latch u_scan_en_latch (
@@ -40,7 +43,7 @@
   occ_pulse_ctrl u_pulse_ctrl (
     .pll_clk         (pll_clk),
     .scan_en_sampled (scan_en_sampled),
-    .test_mode       (test_mode),
+    .test_on         (test_on),
     .two_pulses      (cfg_q),
     .pulse_en        (pulse_en)
   );
@@ -66,13 +69,13 @@
     .y (test_clk)
   );
 
-  // test_mode is static for a whole session, so this mux never switches
-  // under a running clock.
-  clk_mux u_out_mux (
-    .clk0    (pll_clk),
-    .clk1    (test_clk),
-    .sel     (test_mode),
-    .clk_out (clk_out)
+  clk_select u_out_mux (
+    .pll_clk   (pll_clk),
+    .test_clk  (test_clk),
+    .test_mode (test_mode),
+    .rst_n     (rst_n),
+    .test_on   (test_on),
+    .clk_out   (clk_out)
   );
 
 endmodule
diff -ruN a/rtl/occ_pulse_ctrl.sv b/rtl/occ_pulse_ctrl.sv
--- a/rtl/occ_pulse_ctrl.sv	2026-12-25 21:18:06.290677433 +0000
+++ b/rtl/occ_pulse_ctrl.sv	2026-12-25 21:18:06.321941640 +0000
@@ -1,18 +1,18 @@
 // Capture pulse sequencer of an on-chip clock controller. It runs on the raw
-// PLL clock without a reset: a high scan_en, or functional mode, holds it
-// cleared. After scan_en falls and has passed the synchronizer, it waits four
-// PLL cycles and then opens the PLL clock gate for one or two cycles.
+// PLL clock without a reset: a high scan_en holds it cleared, and outside
+// test mode it rests as after a capture. After scan_en falls and has passed
+// the synchronizer, it waits four PLL cycles and then opens the PLL clock
+// gate for one or two cycles.
 
 module occ_pulse_ctrl (
   input  logic pll_clk,
   input  logic scan_en_sampled,
-  input  logic test_mode,
+  input  logic test_on,
   input  logic two_pulses,
   output logic pulse_en
 );
 
   logic scan_en_sync;
-  logic hold;
   logic [2:0] count;
   logic [2:0] count_next;
 
@@ -26,15 +26,17 @@
     .q     (scan_en_sync)
   );
 
-  assign hold = scan_en_sync || !test_mode;
-
   // The count stops at 7, so the gate stays shut until scan_en rises again.
   assign count_next = (count == 3'd7) ? count : count + 1'b1;
 
   // Count 4 opens the gate for the pulse at the next edge, count 5 for the
-  // second pulse.
+  // second pulse. Outside test mode the count rests at 7, so that entry
+  // starts no capture.
   always_ff @(posedge pll_clk) begin
-    if (hold) begin
+    if (!test_on) begin
+      count <= 3'd7;
+      pulse_en <= 1'b0;
+    end else if (scan_en_sync) begin
       count <= '0;
       pulse_en <= 1'b0;
     end else begin
