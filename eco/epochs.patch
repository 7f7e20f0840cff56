diff -ruN a/model/kqm_model.sv b/model/kqm_model.sv
--- a/model/kqm_model.sv
+++ b/model/kqm_model.sv
@@ -11,7 +11,8 @@
   localparam int PAGE_BYTES = 65536;
   localparam int BURST_BYTES = 2048;
   localparam int CMD_SLOTS = 16;
-  localparam int EPOCHS = 4;
+  localparam int EPOCHS = 32;
+  localparam int CORE_AGE_MAX = 31;
   localparam int BYTES_MAX = 16777215;
   localparam int LIMIT_CAP = 16760832;
   localparam int SOJOURN_MAX = 32767;
@@ -27,9 +28,10 @@
   localparam int REG_OLD_COMPLETIONS = 'h01C;
   localparam int REG_FILL = 'h020;
   localparam int REG_COMMANDS = 'h024;
+  localparam int REG_OLD_PAGE_FREES = 'h028;
   localparam int REG_CLASS_BASE = 'h100;
   localparam int REG_CHANNEL_BASE = 'h200;
-  localparam logic [31:0] ID_VALUE = 32'h4B514D01;
+  localparam logic [31:0] ID_VALUE = 32'h4B514D02;
 
   function automatic int reg_rate(int c);
     return REG_CLASS_BASE + 16 * c;
@@ -92,9 +94,16 @@
     int unsigned channel;
     int unsigned slot;
     int unsigned epoch;
-    int unsigned reserved;
   } command_t;
 
+  // A page free that the HBM side owes, with the epoch of the command that
+  // ended the page and the core reset period in which that command issued
+  typedef struct {
+    int unsigned page;
+    int unsigned epoch;
+    int generation;
+  } page_free_t;
+
   function automatic logic [63:0] pack_arrival(arrival_t a);
     logic [63:0] d;
     d = '0;
@@ -139,20 +148,22 @@
     c.length = d[51:40];
     c.channel = d[54:52];
     c.slot = d[58:55];
-    c.epoch = d[60:59];
-    c.reserved = d[63:61];
+    c.epoch = d[63:59];
     return c;
   endfunction
 
   function automatic logic [31:0] pack_completion(bit slot_valid, int unsigned slot, int unsigned epoch,
-                                                  bit free_valid, int unsigned page);
+                                                  bit free_valid, int unsigned page,
+                                                  int unsigned free_epoch = 0);
     logic [31:0] d;
     d = '0;
     d[0] = slot_valid;
     d[4:1] = slot[3:0];
     d[6:5] = epoch[1:0];
+    d[24:22] = epoch[4:2];
     d[7] = free_valid;
     d[21:8] = page[13:0];
+    d[29:25] = free_epoch[4:0];
     return d;
   endfunction
 
@@ -162,7 +173,7 @@
     static function bit exists(int addr);
       int a;
       a = addr & 'hFFC;
-      if (a <= REG_COMMANDS)
+      if (a <= REG_OLD_PAGE_FREES)
         return 1;
       if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES)
         return (a & 'hF) != 'hC;
@@ -465,9 +476,13 @@
     bit has_tail[VOQS];
     int unsigned tail_page[VOQS];
     int unsigned tail_end[VOQS];
-    int unsigned closed[$];
+    page_free_t closed[$];
     bit slot_busy[CMD_SLOTS];
     int unsigned epoch;
+    int unsigned core_age;
+    int generation;
+    longint unsigned old_page_frees;
+    int pages_taken_early;
     longint tokens[CHANNELS];
     longint token_rate[CHANNELS];
     longint token_depth[CHANNELS];
@@ -479,11 +494,17 @@
         token_depth[p] = 'h2000;
       end
       epoch = 0;
+      core_age = 0;
+      generation = 0;
+      old_page_frees = 0;
+      pages_taken_early = 0;
       reset_pages();
       reset_engine();
     endfunction
 
-    // Core reset: the memory domain starts with every page free and no tails
+    // Core reset: the memory domain starts with every page free and no
+    // tails. The HBM side keeps the page frees that it owes, and the block
+    // must drop them.
     function void reset_pages();
       foreach (owner[p])
         owner[p] = -1;
@@ -492,6 +513,12 @@
         tail_page[v] = 0;
         tail_end[v] = 0;
       end
+      generation++;
+      old_page_frees = 0;
+    endfunction
+
+    // Both resets low together: the HBM side is reset with the block
+    function void flush_frees();
       closed.delete();
     endfunction
 
@@ -503,12 +530,22 @@
         tokens[p] = 0;
     endfunction
 
-    // Epoch at the end of a reset of the engine
-    function void end_reset(bit both_low);
+    // Epoch and core age at the end of a reset of the engine
+    function void end_reset(bit both_low, bit had_core);
       if (both_low)
         epoch = 0;
       else
         epoch = (epoch + 1) % EPOCHS;
+      if (both_low || had_core)
+        core_age = 0;
+      else if (core_age < CORE_AGE_MAX)
+        core_age++;
+    endfunction
+
+    // A page free is applied when the command that ended its page is no
+    // more engine resets old than the last core reset.
+    function bit free_is_current(int unsigned free_epoch);
+      return (epoch - free_epoch) % EPOCHS <= core_age;
     endfunction
 
     // One clk_mem cycle of token fill, in 1/256 byte
@@ -534,9 +571,7 @@
       c = unpack_command(word);
       commands++;
       message = "";
-      if (c.reserved != 0)
-        message = $sformatf("reserved bits %0d set in command %h", c.reserved, word);
-      else if (c.length < 1 || c.length > BURST_BYTES)
+      if (c.length < 1 || c.length > BURST_BYTES)
         message = $sformatf("length %0d out of range in command %h", c.length, word);
       else if (c.offset + c.length > PAGE_BYTES)
         message = $sformatf("command crosses page %0d: offset %0d length %0d", c.page, c.offset, c.length);
@@ -560,6 +595,10 @@
             message = $sformatf("VOQ %0d starts page %0d at offset %0d", c.voq, c.page, c.offset);
           else if (owner[c.page] >= 0)
             message = $sformatf("VOQ %0d takes page %0d, which VOQ %0d still uses", c.voq, c.page, owner[c.page]);
+          foreach (closed[i]) begin
+            if (closed[i].page == c.page && closed[i].generation != generation)
+              pages_taken_early++;
+          end
         end
       end
 
@@ -568,7 +607,7 @@
       tail_page[c.voq] = c.page;
       tail_end[c.voq] = c.offset + c.length;
       if (tail_end[c.voq] >= PAGE_BYTES)
-        closed.push_back(c.page);
+        closed.push_back('{page: c.page, epoch: c.epoch, generation: generation});
       slot_busy[c.slot] = 1;
       tokens[c.channel] -= longint'(c.length) * 256;
       return message;
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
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
--- a/rtl/evict_engine.sv
+++ b/rtl/evict_engine.sv
@@ -31,6 +31,7 @@
   input  logic [31:0]         cpl_data,
 
   output logic [31:0]         st_old_completions,
+  output logic [31:0]         st_old_page_frees,
   output logic [31:0]         st_commands,
   output logic                st_mem_init
 );
@@ -63,40 +64,61 @@
 
   assign st_mem_init = init_busy;
 
-  // Epoch. Both resets low together restart it from zero, and every other
-  // engine reset advances it as the reset ends.
+  // Epoch and core age. Both resets low together restart the epoch from
+  // zero, and every other engine reset advances it as the reset begins. The
+  // core age counts the engine resets since the last one that included a
+  // core reset, and stops at its top value. Both act on registered copies
+  // of the resets, two stages for the edge, so that a reset asserted near a
+  // clock edge cannot leave them half updated, and both are settled long
+  // before the engine runs again.
   logic [EPOCH_W-1:0] epoch;
-  logic               epoch_hold;
+  logic [EPOCH_W-1:0] core_age;
+  logic               reset_sampled;
   logic               in_reset;
-  logic               reset_end;
+  logic               in_reset_q;
+  logic               in_por;
+  logic               in_core_reset;
+  logic               reset_start;
 
   always_ff @(posedge clk) begin
-    in_reset <= !rst_n;
+    reset_sampled <= !rst_n;
+    in_reset <= reset_sampled;
+    in_reset_q <= in_reset;
+    in_por <= !por_n;
+    in_core_reset <= !core_rst_n;
   end
 
-  assign reset_end = rst_n && in_reset;
+  assign reset_start = in_reset && !in_reset_q;
 
   always_ff @(posedge clk) begin
-    if (!por_n) begin
+    if (in_por) begin
       epoch <= '0;
-      epoch_hold <= 1'b1;
-    end else if (reset_end) begin
-      if (!epoch_hold) begin
-        epoch <= epoch + 1'b1;
-      end
-      epoch_hold <= 1'b0;
+    end else if (reset_start) begin
+      epoch <= epoch + 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (in_por || in_core_reset) begin
+      core_age <= '0;
+    end else if (reset_start && core_age != '1) begin
+      core_age <= core_age + 1'b1;
     end
   end
 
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
@@ -107,15 +129,23 @@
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
@@ -258,7 +288,7 @@
 
   always_ff @(posedge clk) begin
     if (build_go) begin
-      cmd_q <= {3'b000, epoch, cmd_slot_first, build_page[2:0], build_length, build_offset, build_page, req_voq};
+      cmd_q <= {epoch, cmd_slot_first, build_page[2:0], build_length, build_offset, build_page, req_voq};
       cmd_last_q <= build_fits;
       cmd_new_page_q <= need_page;
       cmd_entry_q <= build_entry;
@@ -441,6 +471,14 @@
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
--- a/rtl/kimbolton_qm.sv
+++ b/rtl/kimbolton_qm.sv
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
--- a/rtl/kqm_pkg.sv
+++ b/rtl/kqm_pkg.sv
@@ -29,7 +29,7 @@
   localparam int MNT_TAG_W = 4;
   localparam int CMD_SLOTS = 16;
   localparam int CMD_SLOT_W = 4;
-  localparam int EPOCH_W = 2;
+  localparam int EPOCH_W = 5;
   localparam int PAGE_W = 14;
   localparam int OFFSET_W = 16;
   localparam int CHANNELS = 8;
diff -ruN a/tb/kqm_tb.sv b/tb/kqm_tb.sv
--- a/tb/kqm_tb.sv
+++ b/tb/kqm_tb.sv
@@ -563,6 +563,7 @@
   completion_t completions[$];
   longint mcycle = 0;
   int mem_run_edges = 0;
+  int core_run_mem_edges = 0;
   bit smp_evict_valid = 1'b0;
   logic [63:0] smp_evict_cmd = '0;
   bit engine_in_reset = 1'b1;
@@ -598,13 +599,99 @@
   int free_budget = 16;
   int cpl_episode = 0;
 
+  //--------------------------------------------------------------------------
+  // Page frees across resets (release 1.1)
+  //
+  // Every page free carries the epoch of the command that ended its page,
+  // and the HBM side keeps the frees that it owes across a core or memory
+  // reset. The block must drop and count those of commands issued before
+  // the last core reset. The bench knows the core reset period of each free,
+  // so a page stays in use until a free of its own period has been taken,
+  // and OLD_PAGE_FREES is held to the model's epoch and core age.
+
+  bit hold_frees = 0;
+  bit hold_next_slot_return = 0;
+  completion_t held_slot_returns[$];
+  int held_slot = -1;
+  int cpl_free_generation = -1;
+  int frees_taken_current = 0;
+  int frees_taken_old = 0;
+  bit page_taken_again[PAGES];
+  int last_command_epoch = -1;
+
+  // A completion and a page free set aside for the first cycle in which the
+  // engine takes completions after a reset
+  bit first_cycle_armed = 0;
+  bit first_cycle_done = 0;
+  logic [31:0] first_cycle_word = '0;
+  int first_cycle_generation = -1;
+  int first_cycle_episode = 0;
+
+  function automatic void present_page_free(page_free_t entry);
+    cpl_data[7] = 1'b1;
+    cpl_data[21:8] = 14'(entry.page);
+    cpl_data[29:25] = 5'(entry.epoch);
+    cpl_free_generation = entry.generation;
+  endfunction
+
+  // A generation below zero marks a free that no command of the bench owes.
+  function automatic void take_page_free(int unsigned page, int unsigned free_epoch, int generation);
+    bit current;
+    current = hm.free_is_current(free_epoch);
+    if (trace)
+      $display("TRACE %0.3f page free %0d epoch %0d period %0d, engine epoch %0d core age %0d: %s", $realtime,
+               page, free_epoch, generation, hm.epoch, hm.core_age, current ? "applied" : "dropped");
+    if (generation >= 0 && current != (generation == hm.generation))
+      fail($sformatf("page free of page %0d, epoch %0d, from %s core reset would be %s at epoch %0d, core age %0d",
+                     page, free_epoch, (generation == hm.generation) ? "after the last" : "before the last",
+                     current ? "applied" : "dropped", hm.epoch, hm.core_age));
+    if (current) begin
+      frees_taken_current++;
+    end else begin
+      hm.old_page_frees++;
+      frees_taken_old++;
+    end
+    if (generation == hm.generation) begin
+      hm.free_page(page);
+      page_was_freed[page] = 1;
+      page_taken_again[page] = 0;
+    end
+    frees_sent++;
+  endfunction
+
+  function automatic bit drive_first_cycle_completion();
+    if (!first_cycle_armed || mem_run_edges != 3)
+      return 0;
+    first_cycle_armed = 0;
+    first_cycle_done = 1;
+    cpl_valid = 1;
+    cpl_data = first_cycle_word;
+    cpl_episode = first_cycle_episode;
+    cpl_free_generation = first_cycle_generation;
+    return 1;
+  endfunction
+
+  function automatic void flush_hbm_side();
+    completions.delete();
+    held_slot_returns.delete();
+    hm.flush_frees();
+  endfunction
+
   always @(posedge clk_mem) begin
     mcycle++;
     if (rst_core_n && rst_mem_n)
       mem_run_edges++;
     else
       mem_run_edges = 0;
-    if (mem_run_edges == 3 && reset_had_core)
+    if (mem_run_edges == 3 && engine_in_reset)
+      end_engine_reset();
+    // The memory initialization runs under the core reset alone, from its
+    // release, whatever the memory reset does meanwhile.
+    if (rst_core_n)
+      core_run_mem_edges++;
+    else
+      core_run_mem_edges = 0;
+    if (core_run_mem_edges == 3)
       first_command_cycle = mcycle + 256;
     hm.tick();
     mem_transfers();
@@ -626,8 +713,10 @@
       if (!epoch_reported)
         fail($sformatf("command epoch %0d, expected %0d (reported once per reset)", c.epoch, hm.epoch));
       epoch_reported = 1;
-      word[60:59] = 2'(hm.epoch);
+      word[63:59] = 5'(hm.epoch);
     end
+    page_taken_again[c.page] = 1;
+    last_command_epoch = c.epoch;
     message = hm.command(word);
     if (message != "")
       fail(message);
@@ -650,7 +739,13 @@
     done.due = mcycle + random_range(cpl_delay_low, cpl_delay_high);
     done.word = pack_completion(1, c.slot, c.epoch, 0, 0);
     done.episode = engine_resets;
-    completions.push_back(done);
+    if (hold_next_slot_return) begin
+      hold_next_slot_return = 0;
+      held_slot_returns.push_back(done);
+      held_slot = c.slot;
+    end else begin
+      completions.push_back(done);
+    end
   endfunction
 
   function automatic bit owner_is_free(int unsigned page);
@@ -666,11 +761,8 @@
       else
         hm.complete(word[4:1], hm.epoch);
     end
-    if (word[7]) begin
-      hm.free_page(word[21:8]);
-      page_was_freed[word[21:8]] = 1;
-      frees_sent++;
-    end
+    if (word[7])
+      take_page_free(word[21:8], word[29:25], cpl_free_generation);
   endfunction
 
   function automatic void mem_transfers();
@@ -691,8 +783,14 @@
       end else begin
         back.due = mcycle;
         back.word = cpl_data;
+        back.word[7] = 1'b0;
+        back.word[21:8] = '0;
+        back.word[29:25] = '0;
         back.episode = cpl_episode;
-        completions.push_front(back);
+        if (back.word[0])
+          completions.push_front(back);
+        if (cpl_data[7] && cpl_free_generation >= 0)
+          hm.closed.push_front('{page: cpl_data[21:8], epoch: cpl_data[29:25], generation: cpl_free_generation});
       end
     end
   endfunction
@@ -721,11 +819,14 @@
     evict_ready = may_run && random_range(1, 100) <= evict_ready_pct;
     cpl_valid = 0;
     cpl_data = '0;
+    cpl_free_generation = -1;
 
     // The first completion after a reset goes to the fourth clk_mem edge
     // after the release, the first that the engine takes.
     if (mem_run_edges < 3 || !rst_core_n || !rst_mem_n)
       return;
+    if (drive_first_cycle_completion())
+      return;
     pick = -1;
     foreach (completions[i]) begin
       if (completions[i].due <= mcycle && (pick < 0 || completions[i].due < completions[pick].due))
@@ -742,10 +843,9 @@
     // two cycles on average, which is what the engine's free queue takes.
     if (free_budget < 16)
       free_budget++;
-    if (hm.closed.size() > 0 && free_budget >= 2 && random_range(1, 100) <= free_pct) begin
+    if (hm.closed.size() > 0 && !hold_frees && free_budget >= 2 && random_range(1, 100) <= free_pct) begin
       cpl_valid = 1;
-      cpl_data[7] = 1'b1;
-      cpl_data[21:8] = 14'(hm.closed.pop_front());
+      present_page_free(hm.closed.pop_front());
       free_budget -= 2;
     end
   endfunction
@@ -755,7 +855,15 @@
     mem_drive();
   end
 
-  // Engine reset episodes: the epoch changes when both resets are high again.
+  // Engine reset episodes. The engine leaves its reset at the third clk_mem
+  // edge with both resets high, where its epoch and core age change, so a
+  // reset that falls again before that edge continues the same episode.
+  function automatic void end_engine_reset();
+    engine_in_reset = 0;
+    epoch_reported = 0;
+    hm.end_reset(reset_had_both, reset_had_core);
+  endfunction
+
   always @(rst_core_n or rst_mem_n) begin
     if (trace)
       $display("TRACE %0.3f rst_core_n %0d rst_mem_n %0d", $realtime, rst_core_n, rst_mem_n);
@@ -768,8 +876,10 @@
         reset_had_core = 0;
         hm.reset_engine();
       end
-      if (!rst_core_n && !rst_mem_n)
+      if (!rst_core_n && !rst_mem_n) begin
         reset_had_both = 1;
+        flush_hbm_side();
+      end
       if (!rst_core_n) begin
         reset_had_core = 1;
         hm.reset_pages();
@@ -780,10 +890,6 @@
           page_held[p] = 0;
         end
       end
-    end else if (engine_in_reset) begin
-      engine_in_reset = 0;
-      epoch_reported = 0;
-      hm.end_reset(reset_had_both);
     end
   end
 
@@ -1053,6 +1159,7 @@
         && value != 32'(old_completions_sent - old_at_core_reset))
       fail($sformatf("%s: OLD_COMPLETIONS %0d, expected %0d counted from power-up, the last core reset or the last engine reset",
                      what, value, old_completions_sent));
+    do_check_old_page_frees(what, idle);
     apb_read(REG_STATUS, value);
     if (with_underflow && value[0] != qm.underflow)
       fail($sformatf("%s: STATUS.deq_underflow %0d, expected %0d", what, value[0], qm.underflow));
@@ -1064,6 +1171,16 @@
                    what, qm.arrivals, qm.drops, dequeues_taken, hm.commands, verdicts_seen));
   endtask
 
+  // Dropped page frees, counted since the last core reset
+  task automatic do_check_old_page_frees(string what, bit idle);
+    logic [31:0] value;
+    apb_read(REG_OLD_PAGE_FREES, value);
+    if (!idle || hm.closed.size() > 0 || first_cycle_armed)
+      return;
+    if (value != 32'(hm.old_page_frees))
+      fail($sformatf("%s: OLD_PAGE_FREES %0d, expected %0d", what, value, hm.old_page_frees));
+  endtask
+
   // Wait until every byte of the VOQs that saw no dequeue is evicted
   task automatic do_wait_all_evicted(string what, realtime limit_ns);
     realtime start;
@@ -1419,9 +1536,13 @@
   //                          then incast to one VOQ                      R11
   //   reset_core_alone       rst_core_n in mid-traffic, dequeues through
   //                          reset and clear, first access after it,
-  //                          the time base at ts_shift 6                 R2
+  //                          the time base at ts_shift 6, page frees
+  //                          owed across it, a completion in the first
+  //                          cycle after each engine reset               R2
   //   reset_mem_alone        rst_mem_n with commands outstanding, late
-  //                          completions, exact rollback, live pages     R3
+  //                          completions, exact rollback, live pages,
+  //                          page frees owed across it, a slot return
+  //                          held over eight resets, 40 in a row         R3
   //   reset_apb_alone        presetn during a division, reset values in
   //                          both domains, first APB access after it,
   //                          capture sessions in test mode with every
@@ -1429,7 +1550,8 @@
   //                          pulse counts, the epoch restart and an APB
   //                          domain that pclk must not clock
   //   reset_min_crossing     100 ns resets alone and together in each
-  //                          core cycle of an eviction request           R3
+  //                          core cycle of an eviction request, and
+  //                          with page frees owed                        R3
   //   reset_min_config       100 ns resets in each pclk cycle of a
   //                          configuration transfer
   //   wheel_wrap             a queue older than the wheel stays the
@@ -1611,6 +1733,13 @@
     stop_eviction();
     check_fill("reset_core_alone");
     check_counters("reset_core_alone", 0);
+
+    // release 1.1
+    core_reset_frees_owed();
+    first_cycle_after_resets();
+    frees_held_long();
+    overlapping_resets();
+    mem_reset_inside_core_reset();
     check_config_readback();
 
     time_base_slow_ticks();
@@ -1700,6 +1829,13 @@
     note($sformatf("%0d old completions, %0d page frees, %0d freed pages reused", old_completions_sent,
                    frees_sent, pages_reused));
 
+    // release 1.1
+    mem_reset_frees_owed();
+    frees_queued_at_mem_reset();
+    slot_return_over_resets(8);
+    core_age_stops(40);
+    evict_ready_pct = 90;
+
     // Mid-traffic with dequeues
     cpl_delay_low = 20;
     cpl_delay_high = 300;
@@ -1998,6 +2134,9 @@
     stop_eviction();
     check_fill("reset_min_crossing");
     check_counters("reset_min_crossing", 0);
+
+    // release 1.1
+    min_resets_frees_owed(8);
   endtask
 
   // Fill a VOQ to exactly its new limit while the old, lower one is in force
@@ -3222,6 +3361,465 @@
     check_counters("deq_flood_phantom", 1);
   endtask
 
+  //--------------------------------------------------------------------------
+  // Release 1.1 steps: epochs and page frees across resets
+
+  // Wait until the HBM side owes nothing, then hold both old-epoch counters
+  // to the model exactly.
+  task automatic check_old_counts(string what);
+    logic [31:0] value;
+    int limit;
+    limit = 0;
+    while ((completions.size() > 0 || hm.closed.size() > 0) && limit < 20000) begin
+      @(negedge clk_mem);
+      limit++;
+    end
+    if (completions.size() > 0 || hm.closed.size() > 0)
+      fail($sformatf("%s: %0d completions and %0d page frees still owed", what, completions.size(),
+                     hm.closed.size()));
+    #(SETTLE_NS);
+    apb_read(REG_OLD_COMPLETIONS, value);
+    if (value != 32'(old_completions_sent - old_at_core_reset))
+      fail($sformatf("%s: OLD_COMPLETIONS %0d, expected %0d since the last core reset", what, value,
+                     old_completions_sent - old_at_core_reset));
+    apb_read(REG_OLD_PAGE_FREES, value);
+    if (value != 32'(hm.old_page_frees))
+      fail($sformatf("%s: OLD_PAGE_FREES %0d, expected %0d", what, value, hm.old_page_frees));
+    note($sformatf("%s: OLD_COMPLETIONS %0d, OLD_PAGE_FREES %0d, %0d page frees applied and %0d dropped so far",
+                   what, old_completions_sent - old_at_core_reset, hm.old_page_frees, frees_taken_current,
+                   frees_taken_old));
+  endtask
+
+  // Fast eviction of everything on chip, every class at the cap
+  task automatic eviction_flat_out();
+    all_classes_capped();
+    set_tokens_all(16'hFFFF, 24'h100000);
+    evict_ready_pct = 100;
+    cpl_delay_low = 10;
+    cpl_delay_high = 60;
+    set_eviction(1, 0);
+    #(SETTLE_NS);
+  endtask
+
+  // Each VOQ gets 70,000 bytes, which ends its first page.
+  task automatic end_pages(int first_voq, int count);
+    for (int v = first_voq; v < first_voq + count; v++) begin
+      for (int i = 0; i < 5; i++)
+        send_arrival(v, 14000);
+    end
+    wait_lists_empty();
+    wait_all_evicted("pages ended", 30000.0);
+  endtask
+
+  task automatic start_pages(int first_voq, int count);
+    for (int v = first_voq; v < first_voq + count; v++)
+      send_arrival(v, 3000);
+    wait_lists_empty();
+    wait_all_evicted("pages started", 30000.0);
+  endtask
+
+  // Page frees owed across a core reset. The frees of three ended pages are
+  // held over the reset, until VOQs of the new period have taken the lowest
+  // pages again, which are the same pages. They must be dropped and counted,
+  // and the pages that they name must not be handed out a second time.
+  task automatic core_reset_frees_owed();
+    int owed;
+    int early;
+    quiesce();
+    pulse_resets(1, 0, 0, RESET_MIN_NS);
+    wait_clear("core reset before the owed frees");
+    eviction_flat_out();
+
+    hold_frees = 1;
+    end_pages(600, 3);
+    owed = hm.closed.size();
+    if (owed < 3)
+      fail($sformatf("only %0d pages ended before the core reset", owed));
+    pulse_resets(1, 0, 0, RESET_MIN_NS + random_range(0, 50));
+    wait_clear("core reset with page frees owed");
+    early = hm.pages_taken_early;
+    start_pages(620, 3);
+    note($sformatf("%0d page frees owed across the core reset, %0d of their pages taken again before they came back",
+                   owed, hm.pages_taken_early - early));
+    hold_frees = 0;
+    start_pages(640, 5);
+    check_old_counts("page frees owed across a core reset");
+    if (hm.old_page_frees < 32'(owed))
+      fail($sformatf("%0d page frees of the earlier core reset period dropped, expected %0d", hm.old_page_frees, owed));
+    stop_eviction();
+  endtask
+
+  // A completion and a page free in the first cycle in which the engine
+  // takes completions after a reset. For a core reset both belong to the
+  // earlier period and are dropped. For a memory reset the slot return is
+  // dropped and the free applied, and its page must be handed out again.
+  // After both resets low together the HBM side has been flushed, so the
+  // bench makes up one with epoch fields that only an epoch that failed to
+  // restart from zero would match.
+  task automatic first_cycle_after_reset(bit core, bit mem, int first_voq);
+    completion_t slot_return;
+    page_free_t entry;
+    string what;
+    what = core ? (mem ? "both resets" : "a core reset") : "a memory reset";
+    if (core && mem) begin
+      entry.page = PAGES - 1;
+      entry.epoch = (hm.epoch + 1) % EPOCHS;
+      if (entry.epoch == 0)
+        entry.epoch = 1;
+      entry.generation = -2;
+      slot_return.word = pack_completion(1, 0, entry.epoch, 0, 0);
+      slot_return.episode = -1;
+    end else begin
+      hold_frees = 1;
+      hold_next_slot_return = 1;
+      end_pages(first_voq, 1);
+      if (held_slot_returns.size() == 0 || hm.closed.size() == 0) begin
+        fail($sformatf("%s: nothing held for the first cycle", what));
+        hold_frees = 0;
+        return;
+      end
+      slot_return = held_slot_returns.pop_back();
+      entry = hm.closed.pop_back();
+      hold_frees = 0;
+    end
+    first_cycle_word = slot_return.word;
+    first_cycle_word[7] = 1'b1;
+    first_cycle_word[21:8] = 14'(entry.page);
+    first_cycle_word[29:25] = 5'(entry.epoch);
+    first_cycle_episode = slot_return.episode;
+    first_cycle_generation = entry.generation;
+    first_cycle_done = 0;
+    first_cycle_armed = 1;
+    pulse_resets(core, mem, 0, RESET_MIN_NS);
+    if (core)
+      wait_clear(what);
+    wait_core(20);
+    if (!first_cycle_done)
+      fail($sformatf("%s: the completion for the first cycle was never presented", what));
+    first_cycle_armed = 0;
+    if (mem && !core) begin
+      start_pages(first_voq + 1, 4);
+      if (!page_taken_again[entry.page])
+        fail($sformatf("%s: page %0d, freed in the first cycle, was not handed out again", what, entry.page));
+    end
+    check_old_counts($sformatf("completion in the first cycle after %s", what));
+  endtask
+
+  task automatic first_cycle_after_resets();
+    eviction_flat_out();
+    first_cycle_after_reset(1, 0, 660);
+    first_cycle_after_reset(0, 1, 670);
+    first_cycle_after_reset(1, 1, 680);
+    stop_eviction();
+  endtask
+
+  // Page frees owed across a memory reset are applied, and their pages are
+  // handed out again.
+  task automatic mem_reset_frees_owed();
+    page_free_t owed[$];
+    eviction_flat_out();
+    hold_frees = 1;
+    end_pages(700, 3);
+    owed = hm.closed;
+    if (owed.size() < 3)
+      fail($sformatf("only %0d pages ended before the memory reset", owed.size()));
+    pulse_resets(0, 1, 0, RESET_MIN_NS + random_range(0, 50));
+    wait_core(random_range(0, 200));
+    hold_frees = 0;
+    check_old_counts("page frees owed across a memory reset");
+    start_pages(720, owed.size() + 2);
+    foreach (owed[i]) begin
+      if (!page_taken_again[owed[i].page])
+        fail($sformatf("page %0d, freed after the memory reset, was not handed out again", owed[i].page));
+    end
+    stop_eviction();
+  endtask
+
+  // One slot return held over more memory resets than a two-bit epoch
+  // tells apart. It comes back while a command of the current epoch holds
+  // the same slot, and must not free it.
+  task automatic slot_return_over_resets(int resets);
+    completion_t held;
+    int limit;
+    eviction_flat_out();
+    hold_next_slot_return = 1;
+    start_pages(740, 1);
+    if (held_slot_returns.size() == 0) begin
+      fail("no slot return held");
+      return;
+    end
+    held = held_slot_returns.pop_front();
+    for (int i = 0; i < resets; i++) begin
+      pulse_resets(0, 1, 0, RESET_MIN_NS);
+      wait_core(random_range(20, 200));
+    end
+
+    // slots taken by commands whose completions come late
+    cpl_delay_low = 1500;
+    cpl_delay_high = 2500;
+    for (int v = 760; v < 766; v++)
+      send_arrival(v, 4000);
+    wait_lists_empty();
+    limit = 0;
+    while (!hm.slot_busy[held_slot] && limit < 5000) begin
+      @(negedge clk_mem);
+      limit++;
+    end
+    if (!hm.slot_busy[held_slot])
+      fail($sformatf("slot %0d never taken again after %0d memory resets", held_slot, resets));
+    held.due = mcycle;
+    completions.push_back(held);
+    wait_core(100);
+    for (int v = 770; v < 776; v++)
+      send_arrival(v, 4000);
+    wait_lists_empty();
+    wait_all_evicted("slot return held over memory resets", 30000.0);
+    check_old_counts($sformatf("slot return held over %0d memory resets", resets));
+    cpl_delay_low = 10;
+    cpl_delay_high = 60;
+    stop_eviction();
+  endtask
+
+  // A core age that stops at 31: forty memory resets in a row, and a page
+  // ended after the twentieth, whose free comes back after the fortieth
+  task automatic core_age_stops(int resets);
+    page_free_t held[$];
+    eviction_flat_out();
+    for (int i = 0; i < resets; i++) begin
+      if (i == resets / 2) begin
+        hold_frees = 1;
+        end_pages(780, 1);
+        held = hm.closed;
+      end
+      pulse_resets(0, 1, 0, RESET_MIN_NS);
+      wait_core(random_range(10, 60));
+    end
+    hold_frees = 0;
+    note($sformatf("%0d memory resets in a row, core age %0d, epoch %0d", resets, hm.core_age, hm.epoch));
+    check_old_counts("core age at its top value");
+    start_pages(790, held.size() + 2);
+    foreach (held[i]) begin
+      if (!page_taken_again[held[i].page])
+        fail($sformatf("page %0d, ended %0d memory resets ago, was not handed out again", held[i].page, resets / 2));
+    end
+    stop_eviction();
+  endtask
+
+  // Page frees held long. A free of the period before a core reset and one
+  // of the period after it are both held over five memory resets. The first
+  // is then six engine resets old against a core age of five and is dropped,
+  // the second exactly five and is applied.
+  task automatic frees_held_long();
+    page_free_t earlier[$];
+    page_free_t later[$];
+    longint dropped_before;
+    eviction_flat_out();
+    hold_frees = 1;
+    end_pages(820, 1);
+    earlier = hm.closed;
+    pulse_resets(1, 0, 0, RESET_MIN_NS);
+    wait_clear("core reset with a page free held");
+    end_pages(822, 1);
+    foreach (hm.closed[i]) begin
+      if (hm.closed[i].generation == hm.generation)
+        later.push_back(hm.closed[i]);
+    end
+    if (earlier.size() == 0 || later.size() == 0)
+      fail($sformatf("held %0d page frees from before the core reset and %0d from after it", earlier.size(),
+                     later.size()));
+    for (int i = 0; i < 5; i++) begin
+      pulse_resets(0, 1, 0, RESET_MIN_NS);
+      wait_core(random_range(20, 200));
+    end
+    dropped_before = hm.old_page_frees;
+    hold_frees = 0;
+    check_old_counts("page frees held over five memory resets");
+    if (hm.old_page_frees - dropped_before != earlier.size())
+      fail($sformatf("%0d page frees dropped after five memory resets, expected %0d",
+                     hm.old_page_frees - dropped_before, earlier.size()));
+    start_pages(824, later.size() + 2);
+    foreach (later[i]) begin
+      if (!page_taken_again[later[i].page])
+        fail($sformatf("page %0d, freed five memory resets after its command, was not handed out again",
+                       later[i].page));
+    end
+    stop_eviction();
+  endtask
+
+  // Resets that overlap: rst_core_n low from 0 to 100 ns and rst_mem_n from
+  // 50 to 150 ns are low together for 50 ns, so the epoch and the core age
+  // restart from zero and the HBM side is flushed. The next commands must
+  // carry epoch 0, and a page free made up with epoch 31, one reset old
+  // against a core age of zero, must be dropped.
+  task automatic overlapping_resets();
+    eviction_flat_out();
+    if (hm.epoch == 0) begin
+      pulse_resets(0, 1, 0, RESET_MIN_NS);
+      wait_core(50);
+    end
+    hold_frees = 1;
+    end_pages(840, 1);
+    note($sformatf("overlapping resets from epoch %0d with %0d page frees held", hm.epoch, hm.closed.size()));
+    assert_resets(1, 0, 0);
+    #(50.0);
+    step_clear_of_edges();
+    rst_mem_n = 0;
+    #(50.0);
+    step_clear_of_edges();
+    rst_core_n = 1;
+    #(50.0);
+    step_clear_of_edges();
+    rst_mem_n = 1;
+    hold_frees = 0;
+    wait_clear("overlapping resets");
+    if (hm.closed.size() != 0)
+      fail("the HBM side kept its page frees over resets that were low together");
+    last_command_epoch = -1;
+    start_pages(842, 2);
+    if (last_command_epoch != 0)
+      fail($sformatf("command epoch %0d after resets that were low together, expected 0", last_command_epoch));
+    hm.closed.push_back('{page: PAGES - 1, epoch: EPOCHS - 1, generation: -2});
+    check_old_counts("after overlapping resets");
+    if (hm.old_page_frees != 1)
+      fail("the page free of epoch 31 after the epoch restart was not dropped");
+    stop_eviction();
+  endtask
+
+  // rst_mem_n falls one clk_mem cycle after rst_core_n rises, before the
+  // engine has left its reset. The two make one reset of the engine that
+  // includes a core reset, so the epoch advances once and the core age is
+  // zero, and a page free held from before must be dropped.
+  task automatic mem_reset_inside_core_reset();
+    int epoch_before;
+    longint dropped_before;
+    page_free_t held[$];
+    eviction_flat_out();
+    hold_frees = 1;
+    end_pages(850, 1);
+    held = hm.closed;
+    epoch_before = hm.epoch;
+    assert_resets(1, 0, 0);
+    #(RESET_MIN_NS);
+    step_clear_of_edges();
+    rst_core_n = 1;
+    @(posedge clk_mem);
+    #0.3;
+    step_clear_of_edges();
+    rst_mem_n = 0;
+    #(RESET_MIN_NS);
+    step_clear_of_edges();
+    rst_mem_n = 1;
+    wait_clear("memory reset inside the core reset");
+    if (hm.epoch != (epoch_before + 1) % EPOCHS || hm.core_age != 0)
+      fail($sformatf("model at epoch %0d, core age %0d after one engine reset from epoch %0d", hm.epoch,
+                     hm.core_age, epoch_before));
+    dropped_before = hm.old_page_frees;
+    hold_frees = 0;
+    check_old_counts("page free held over a memory reset inside a core reset");
+    if (hm.old_page_frees != held.size())
+      fail($sformatf("%0d of %0d page frees from before the core reset dropped", hm.old_page_frees, held.size()));
+    last_command_epoch = -1;
+    start_pages(852, 2);
+    if (last_command_epoch != (epoch_before + 1) % EPOCHS)
+      fail($sformatf("command epoch %0d after one engine reset from epoch %0d", last_command_epoch, epoch_before));
+    stop_eviction();
+  endtask
+
+  // Page frees in the free queue when rst_mem_n falls. Eight frees are held
+  // and then sent back to back, and the memory reset falls in the cycle
+  // after the last one is taken, while the queue still holds several. All
+  // must be applied, because the queue is under the core reset only.
+  task automatic frees_queued_at_mem_reset();
+    page_free_t owed[$];
+    int target;
+    int limit;
+    int saved_pct;
+    eviction_flat_out();
+    hold_frees = 1;
+    end_pages(860, 8);
+    owed = hm.closed;
+    saved_pct = free_pct;
+    free_pct = 100;
+    wait_core(40);
+    target = frees_sent + owed.size();
+    hold_frees = 0;
+    limit = 0;
+    while (frees_sent < target && limit < 200) begin
+      @(negedge clk_mem);
+      limit++;
+    end
+    step_clear_of_edges();
+    rst_mem_n = 0;
+    #(RESET_MIN_NS);
+    step_clear_of_edges();
+    rst_mem_n = 1;
+    free_pct = saved_pct;
+    wait_core(50);
+    check_old_counts("page frees queued at a memory reset");
+    start_pages(870, owed.size() + 2);
+    foreach (owed[i]) begin
+      if (!page_taken_again[owed[i].page])
+        fail($sformatf("page %0d, freed just before a memory reset, was not handed out again", owed[i].page));
+    end
+    stop_eviction();
+  endtask
+
+  // Resets of 100 ns, alone and together, in random traffic with page frees
+  // owed. Two VOQs take large arrivals, so pages end often. Each reset
+  // falls at a random time after a page has ended, its free held over the
+  // reset and returned at a random time after it.
+  task automatic min_resets_frees_owed(int rounds);
+    int kind;
+    int limit;
+    int dropped_before;
+    bit core;
+    bit mem;
+    bit apb;
+    eviction_flat_out();
+    dropped_before = frees_taken_old;
+    for (int round = 0; round < rounds; round++) begin
+      kind = round % 4;
+      core = kind != 1;
+      mem = kind != 0;
+      apb = kind == 3;
+      arr_mode = SRC_RANDOM;
+      arr_voq_low = 800;
+      arr_voq_high = 801;
+      arr_pct = 3;
+      arr_len_low = 8000;
+      arr_len_high = 16000;
+      hold_frees = 1;
+      limit = 0;
+      while (hm.closed.size() == 0 && limit < 5000) begin
+        @(negedge clk_core);
+        limit++;
+      end
+      if (hm.closed.size() == 0)
+        fail($sformatf("no page ended in round %0d of the minimum resets", round));
+      wait_core(random_range(0, 300));
+      pulse_resets(core, mem, apb, RESET_MIN_NS);
+      arr_mode = SRC_IDLE;
+      if (core)
+        wait_clear("minimum reset with page frees owed");
+      if (apb) begin
+        all_classes_capped();
+        set_tokens_all(16'hFFFF, 24'h100000);
+        set_eviction(1, 0);
+      end
+      wait_core(random_range(0, 300));
+      hold_frees = 0;
+      quiesce();
+      wait_all_evicted("minimum resets with page frees owed", 30000.0);
+      check_old_counts($sformatf("minimum reset of kind %0d with page frees owed", kind));
+    end
+    arr_voq_low = 0;
+    arr_voq_high = VOQS - 1;
+    arr_pct = 100;
+    if (frees_taken_old == dropped_before)
+      fail("no page free owed across a minimum core reset came back");
+    stop_eviction();
+  endtask
+
   // Each run stands in a process of its own, again to keep each one small.
   bit run_started = 0;
   bit run_done = 0;
diff -ruN a/tb/xprop_tb.sv b/tb/xprop_tb.sv
--- a/tb/xprop_tb.sv
+++ b/tb/xprop_tb.sv
@@ -263,7 +263,7 @@
 
   // Reset values of every register
   task automatic check_registers(string when);
-    apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID");
+    apb_check(12'h000, 32'h4B514D02, '1, 1'b0, "ID");
     apb_check(12'h004, 32'h0, '1, 1'b0, "CTRL");
     apb_check(12'h008, 32'hFFFFFFFF, '1, 1'b0, "FILL_THRESHOLD");
     apb_check(12'h00C, 32'h0, 32'h0000_0301, 1'b0, "STATUS");
@@ -273,6 +273,7 @@
     apb_check(12'h01C, 32'h0, '1, 1'b0, "OLD_COMPLETIONS");
     apb_check(12'h020, 32'h0, '1, 1'b0, "FILL");
     apb_check(12'h024, 32'h0, '1, 1'b0, "COMMANDS");
+    apb_check(12'h028, 32'h0, '1, 1'b0, "OLD_PAGE_FREES");
     for (int c = 0; c < 8; c++) begin
       apb_check(12'h100 + 12'(16 * c), 32'h0, '1, 1'b0, $sformatf("RATE[%0d]", c));
       apb_check(12'h104 + 12'(16 * c), 32'h0, '1, 1'b0, $sformatf("BOUND[%0d]", c));
@@ -282,7 +283,7 @@
       apb_check(12'h200 + 12'(8 * p), 32'h100, '1, 1'b0, $sformatf("TOKEN_RATE[%0d]", p));
       apb_check(12'h204 + 12'(8 * p), 32'h2000, '1, 1'b0, $sformatf("TOKEN_DEPTH[%0d]", p));
     end
-    apb_check(12'h028, 32'h0, '1, 1'b1, "unused address");
+    apb_check(12'h02C, 32'h0, '1, 1'b1, "unused address");
     apb_check(12'h300, 32'h0, '1, 1'b1, "unused address");
     $display("registers read %s", when);
   endtask
@@ -417,7 +418,7 @@
     fork
       begin
         apb_checking = 1'b1;
-        apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID in the first pclk cycle after presetn");
+        apb_check(12'h000, 32'h4B514D02, '1, 1'b0, "ID in the first pclk cycle after presetn");
       end
     join_none
     core_release("the release of all resets");
@@ -443,7 +444,7 @@
     assert_resets(1'b0, 1'b0, 1'b1);
     #(RESET_LENGTH);
     presetn = 1'b1;
-    apb_check(12'h000, 32'h4B514D01, '1, 1'b0, "ID in the first pclk cycle after presetn");
+    apb_check(12'h000, 32'h4B514D02, '1, 1'b0, "ID in the first pclk cycle after presetn");
     #(SNAPSHOT_WAIT);
     check_registers("after presetn alone");
 
