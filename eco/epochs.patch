diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-25 11:08:51.820794431 +0000
+++ b/rtl/apb_regs.sv	2026-12-25 11:08:51.828548332 +0000
@@ -41,11 +41,12 @@
   output logic [8*16-1:0]       cfg_token_rate,
   output logic [8*24-1:0]       cfg_token_depth,
   input  logic [31:0]           st_old_completions,
+  input  logic [31:0]           st_old_page_frees,
   input  logic [31:0]           st_commands,
   input  logic                  st_mem_init
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4B51_4D01;
+  localparam logic [31:0] BLOCK_ID = 32'h4B51_4D02;
   localparam logic [15:0] TOKEN_RATE_RESET = 16'h0100;
   localparam logic [23:0] TOKEN_DEPTH_RESET = 24'h00_2000;
 
@@ -75,7 +76,7 @@
   assign sel_ctrl = paddr[11:2] == 10'h001;
   assign sel_threshold = paddr[11:2] == 10'h002;
   assign sel_status = paddr[11:2] == 10'h003;
-  assign sel_counter = paddr[11:2] >= 10'h004 && paddr[11:2] <= 10'h009;
+  assign sel_counter = paddr[11:2] >= 10'h004 && paddr[11:2] <= 10'h00A;
   assign sel_class = paddr[11:7] == 5'b00010;
   assign sel_rate = sel_class && paddr[3:2] == 2'd0;
   assign sel_bound = sel_class && paddr[3:2] == 2'd1;
@@ -258,7 +259,7 @@
 
   // Status snapshots
   localparam int CORE_ST_W = 6*32 + 1;
-  localparam int MEM_ST_W = 2*32 + 1;
+  localparam int MEM_ST_W = 3*32 + 1;
 
   logic [31:0] fill_saturated;
   logic [31:0] drops;
@@ -270,6 +271,7 @@
   logic        core_clearing;
   logic        core_update;
   logic [31:0] old_completions;
+  logic [31:0] old_page_frees;
   logic [31:0] commands;
   logic        mem_init;
 
@@ -296,11 +298,11 @@
     .src_clk    (mem_clk),
     .src_rst_n  (mem_rst_n),
     .src_start  (1'b1),
-    .src_data   ({st_old_completions, st_commands, st_mem_init}),
+    .src_data   ({st_old_page_frees, st_old_completions, st_commands, st_mem_init}),
     .src_busy   (),
     .dst_clk    (pclk),
     .dst_rst_n  (prst_n),
-    .dst_data   ({old_completions, commands, mem_init}),
+    .dst_data   ({old_page_frees, old_completions, commands, mem_init}),
     .dst_update ()
   );
 
@@ -369,6 +371,7 @@
           4'h6: read_value = stale_picks;
           4'h7: read_value = old_completions;
           4'h8: read_value = fill_snapshot;
+          4'hA: read_value = old_page_frees;
           default: read_value = commands;
         endcase
       end
diff -ruN a/rtl/evict_engine.sv b/rtl/evict_engine.sv
--- a/rtl/evict_engine.sv	2026-12-25 11:08:51.821964202 +0000
+++ b/rtl/evict_engine.sv	2026-12-25 11:08:51.827187042 +0000
@@ -31,6 +31,7 @@
   input  logic [31:0]         cpl_data,
 
   output logic [31:0]         st_old_completions,
+  output logic [31:0]         st_old_page_frees,
   output logic [31:0]         st_commands,
   output logic                st_mem_init
 );
@@ -64,9 +65,12 @@
   assign st_mem_init = init_busy;
 
   // Epoch. Both resets low together restart it from zero, and every other
-  // engine reset advances it as the reset ends.
+  // engine reset advances it as the reset ends. The core age counts the
+  // engine resets since the last core reset, and stops at its top value.
   logic [EPOCH_W-1:0] epoch;
+  logic [EPOCH_W-1:0] core_age;
   logic               epoch_hold;
+  logic               core_reset_seen;
   logic               in_reset;
   logic               reset_end;
 
@@ -88,15 +92,39 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      core_reset_seen <= 1'b1;
+    end else if (reset_end) begin
+      core_reset_seen <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!por_n) begin
+      core_age <= '0;
+    end else if (reset_end) begin
+      if (core_reset_seen) begin
+        core_age <= '0;
+      end else if (core_age != '1) begin
+        core_age <= core_age + 1'b1;
+      end
+    end
+  end
+
   // Completion register
-  logic        cpl_valid_q;
-  logic [21:0] cpl_data_q;
-  logic        cpl_slot_valid;
-  logic [3:0]  cpl_slot;
-  logic [1:0]  cpl_epoch;
-  logic        cpl_current;
-  logic        cpl_old;
-  logic        cpl_free_valid;
+  logic               cpl_valid_q;
+  logic [29:0]        cpl_data_q;
+  logic               cpl_slot_valid;
+  logic [3:0]         cpl_slot;
+  logic [EPOCH_W-1:0] cpl_epoch;
+  logic               cpl_current;
+  logic               cpl_old;
+  logic [EPOCH_W-1:0] cpl_free_epoch;
+  logic [EPOCH_W-1:0] free_age;
+  logic               free_current;
+  logic               cpl_free_valid;
+  logic               cpl_free_old;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -107,15 +135,23 @@
   end
 
   always_ff @(posedge clk) begin
-    cpl_data_q <= cpl_data[21:0];
+    cpl_data_q <= cpl_data[29:0];
   end
 
   assign cpl_slot_valid = cpl_data_q[0];
   assign cpl_slot = cpl_data_q[4:1];
-  assign cpl_epoch = cpl_data_q[6:5];
+  assign cpl_epoch = {cpl_data_q[24:22], cpl_data_q[6:5]};
   assign cpl_current = cpl_valid_q && cpl_slot_valid && cpl_epoch == epoch;
   assign cpl_old = cpl_valid_q && cpl_slot_valid && cpl_epoch != epoch;
-  assign cpl_free_valid = cpl_valid_q && cpl_data_q[7];
+
+  // A page free counts when the command that ended the page was issued since
+  // the last core reset, whose initialization set every page free, that is
+  // when the command is no more resets old than the core reset.
+  assign cpl_free_epoch = cpl_data_q[29:25];
+  assign free_age = epoch - cpl_free_epoch;
+  assign free_current = free_age <= core_age;
+  assign cpl_free_valid = cpl_valid_q && cpl_data_q[7] && free_current;
+  assign cpl_free_old = cpl_valid_q && cpl_data_q[7] && !free_current;
 
   // Request state
   state_e            state;
@@ -258,7 +294,7 @@
 
   always_ff @(posedge clk) begin
     if (build_go) begin
-      cmd_q <= {3'b000, epoch, cmd_slot_first, build_page[2:0], build_length, build_offset, build_page, req_voq};
+      cmd_q <= {epoch, cmd_slot_first, build_page[2:0], build_length, build_offset, build_page, req_voq};
       cmd_last_q <= build_fits;
       cmd_new_page_q <= need_page;
       cmd_entry_q <= build_entry;
@@ -441,6 +477,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      st_old_page_frees <= '0;
+    end else if (cpl_free_old) begin
+      st_old_page_frees <= st_old_page_frees + 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_n && take_request) begin
       assert (req_data[11:0] != '0)
diff -ruN a/rtl/kimbolton_qm.sv b/rtl/kimbolton_qm.sv
--- a/rtl/kimbolton_qm.sv	2026-12-25 11:08:51.822168625 +0000
+++ b/rtl/kimbolton_qm.sv	2026-12-25 11:08:51.827382809 +0000
@@ -169,6 +169,7 @@
   logic [33:0] fill;
   logic        clear_busy;
   logic [31:0] st_old_completions;
+  logic [31:0] st_old_page_frees;
   logic [31:0] st_commands;
   logic        st_mem_init;
 
@@ -203,6 +204,7 @@
     .cfg_token_rate     (cfg_token_rate),
     .cfg_token_depth    (cfg_token_depth),
     .st_old_completions (st_old_completions),
+    .st_old_page_frees  (st_old_page_frees),
     .st_commands        (st_commands),
     .st_mem_init        (st_mem_init)
   );
@@ -356,6 +358,7 @@
     .cpl_valid         (cpl_valid),
     .cpl_data          (cpl_data),
     .st_old_completions(st_old_completions),
+    .st_old_page_frees (st_old_page_frees),
     .st_commands       (st_commands),
     .st_mem_init       (st_mem_init)
   );
diff -ruN a/rtl/kqm_pkg.sv b/rtl/kqm_pkg.sv
--- a/rtl/kqm_pkg.sv	2026-12-25 11:08:51.822232694 +0000
+++ b/rtl/kqm_pkg.sv	2026-12-25 11:08:51.827438132 +0000
@@ -29,7 +29,7 @@
   localparam int MNT_TAG_W = 4;
   localparam int CMD_SLOTS = 16;
   localparam int CMD_SLOT_W = 4;
-  localparam int EPOCH_W = 2;
+  localparam int EPOCH_W = 5;
   localparam int PAGE_W = 14;
   localparam int OFFSET_W = 16;
   localparam int CHANNELS = 8;
