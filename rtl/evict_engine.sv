// Eviction engine on the memory clock. It takes one request at a time from
// the crossing, reads the VOQ's tail word, and issues one burst command, or
// two where the request runs past the end of the tail page, the second on a
// page from the allocator. A command waits for 2 KB of tokens in its
// pseudo-channel and for a free command slot. Everything that an issued
// command leaves behind (tail word, page free bit, slot records) is written
// under the core reset alone, so a memory reset never loses it halfway.

module evict_engine
  import kqm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                por_n,

  input  logic [CHANNELS*16-1:0] cfg_token_rate,
  input  logic [CHANNELS*24-1:0] cfg_token_depth,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_W-1:0]    req_data,

  output logic [SLOTS-1:0]        slot_done_toggle,
  output logic [SLOTS*MOVE_W-1:0] slot_issued_bytes,

  output logic                evict_valid,
  output logic [63:0]         evict_cmd,
  input  logic                evict_ready,
  input  logic                cpl_valid,
  input  logic [31:0]         cpl_data,

  output logic [31:0]         st_old_completions,
  output logic [31:0]         st_commands,
  output logic                st_mem_init
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_EVAL,
    ST_BUILD,
    ST_ISSUE,
    ST_POST
  } state_e;

  localparam logic [16:0] PAGE_BYTES = 17'h10000;

  // Memory initialization after the core reset
  logic       init_busy;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign st_mem_init = init_busy;

  // Epoch. Both resets low together restart it from zero, and every other
  // engine reset advances it as the reset ends.
  logic [EPOCH_W-1:0] epoch;
  logic               epoch_hold;
  logic               in_reset;
  logic               reset_end;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  assign reset_end = rst_n && in_reset;

  always_ff @(posedge clk) begin
    if (!por_n) begin
      epoch <= '0;
      epoch_hold <= 1'b1;
    end else if (reset_end) begin
      if (!epoch_hold) begin
        epoch <= epoch + 1'b1;
      end
      epoch_hold <= 1'b0;
    end
  end

  // Completion register
  logic        cpl_valid_q;
  logic [21:0] cpl_data_q;
  logic        cpl_slot_valid;
  logic [3:0]  cpl_slot;
  logic [1:0]  cpl_epoch;
  logic        cpl_current;
  logic        cpl_old;
  logic        cpl_free_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
    end else begin
      cpl_valid_q <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_data_q <= cpl_data[21:0];
  end

  assign cpl_slot_valid = cpl_data_q[0];
  assign cpl_slot = cpl_data_q[4:1];
  assign cpl_epoch = cpl_data_q[6:5];
  assign cpl_current = cpl_valid_q && cpl_slot_valid && cpl_epoch == epoch;
  assign cpl_old = cpl_valid_q && cpl_slot_valid && cpl_epoch != epoch;
  assign cpl_free_valid = cpl_valid_q && cpl_data_q[7];

  // Request state
  state_e            state;
  logic [VOQ_W-1:0]  req_voq;
  logic [SLOT_W-1:0] req_slot;
  logic [MOVE_W-1:0] remaining;
  logic              take_request;

  assign req_ready = rst_n && !init_busy && state == ST_IDLE;
  assign take_request = req_valid && req_ready;

  // Tail memory. Word voq[9:2] holds four entries of 32 bits:
  // [15:0] offset, [29:16] page, [30] valid.
  logic         tail_en;
  logic         tail_we;
  logic [7:0]   tail_addr;
  logic [127:0] tail_wr_data;
  logic [127:0] tail_rd_data;
  logic [127:0] tail_word;
  logic [7:0]   tail_word_addr;
  logic         tail_word_valid;
  logic [127:0] tail_word_read;
  logic [30:0]  tail_entry;
  logic [127:0] tail_merged;
  logic         issue_q;

  sram_tail u_tail_mem (
    .clk     (clk),
    .en      (tail_en),
    .addr    (tail_addr),
    .we      (tail_we),
    .wr_data (tail_wr_data),
    .rd_data (tail_rd_data)
  );

  // The tail word register always equals the macro's word at its address,
  // so a read of that address takes the register, which covers a write that
  // lands while the read is in flight.
  assign tail_word_read = (tail_word_valid && tail_word_addr == req_voq[9:2]) ? tail_word : tail_rd_data;
  assign tail_entry = tail_word_read[32*req_voq[1:0] +: 31];

  always_comb begin
    tail_en = 1'b0;
    tail_we = 1'b0;
    tail_addr = req_data[21:14];
    tail_wr_data = tail_merged;
    if (init_busy) begin
      tail_en = 1'b1;
      tail_we = 1'b1;
      tail_addr = init_addr;
      tail_wr_data = '0;
    end else if (issue_q) begin
      tail_en = 1'b1;
      tail_we = 1'b1;
      tail_addr = req_voq[9:2];
    end else if (take_request) begin
      tail_en = 1'b1;
    end
  end

  // Current tail of the request's VOQ
  logic              cur_valid;
  logic [PAGE_W-1:0] cur_page;
  logic [15:0]       cur_offset;

  // Page allocator, token buckets and command slots
  logic              cand_valid;
  logic [PAGE_W-1:0] cand_page;
  logic [7:0]        channel_ready;
  logic [15:0]       cmd_slot_busy;
  logic [15:0]       cmd_slot_free;
  logic [3:0]        cmd_slot_first;

  // Command build
  logic              need_page;
  logic [PAGE_W-1:0] build_page;
  logic [15:0]       build_offset;
  logic [16:0]       build_sum;
  logic              build_fits;
  logic [MOVE_W-1:0] build_room;
  logic [MOVE_W-1:0] build_length;
  logic [16:0]       build_end;
  logic [31:0]       build_entry;
  logic              build_go;

  assign need_page = !cur_valid;
  assign build_page = need_page ? cand_page : cur_page;
  assign build_offset = need_page ? 16'd0 : cur_offset;
  assign build_sum = {1'b0, build_offset} + {5'b0, remaining};
  assign build_fits = build_sum <= PAGE_BYTES;
  // The room is only used when it is smaller than the request.
  assign build_room = MOVE_W'(PAGE_BYTES - {1'b0, build_offset});
  assign build_length = build_fits ? remaining : build_room;
  assign build_end = build_fits ? build_sum : PAGE_BYTES;

  // A full page leaves the entry invalid, so the next command of the VOQ
  // starts a new page at offset zero.
  assign build_entry = (build_end == PAGE_BYTES) ? {2'b00, build_page, 16'd0} : {2'b01, build_page, build_end[15:0]};

  assign cmd_slot_free = ~cmd_slot_busy;

  always_comb begin
    cmd_slot_first = '0;
    for (int i = 15; i >= 0; i--) begin
      if (cmd_slot_free[i]) begin
        cmd_slot_first = 4'(i);
      end
    end
  end

  assign build_go = state == ST_BUILD && (!need_page || cand_valid) && channel_ready[build_page[2:0]] && |cmd_slot_free;

  // Output register
  logic              evict_valid_q;
  logic [63:0]       cmd_q;
  logic              cmd_last_q;
  logic              cmd_new_page_q;
  logic [31:0]       cmd_entry_q;
  logic              issue;
  logic [MOVE_W-1:0] cmd_length;
  logic [3:0]        cmd_slot;
  logic [2:0]        cmd_channel;

  assign evict_valid = evict_valid_q && rst_n;
  assign evict_cmd = cmd_q;
  assign issue = evict_valid && evict_ready;
  assign cmd_length = cmd_q[51:40];
  assign cmd_channel = cmd_q[54:52];
  assign cmd_slot = cmd_q[58:55];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
    end else if (build_go) begin
      evict_valid_q <= 1'b1;
    end else if (evict_ready) begin
      evict_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_go) begin
      cmd_q <= {3'b000, epoch, cmd_slot_first, build_page[2:0], build_length, build_offset, build_page, req_voq};
      cmd_last_q <= build_fits;
      cmd_new_page_q <= need_page;
      cmd_entry_q <= build_entry;
    end
  end

  // Request state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take_request) begin
            state <= ST_EVAL;
          end
        end
        ST_EVAL: begin
          state <= ST_BUILD;
        end
        ST_BUILD: begin
          if (build_go) begin
            state <= ST_ISSUE;
          end
        end
        ST_ISSUE: begin
          if (issue) begin
            state <= ST_POST;
          end
        end
        default: begin
          state <= cmd_last_q ? ST_IDLE : ST_BUILD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      req_voq <= req_data[21:12];
      req_slot <= req_data[24:22];
      remaining <= req_data[11:0];
    end else if (state == ST_POST) begin
      remaining <= remaining - cmd_length;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_EVAL) begin
      cur_valid <= tail_entry[30];
      cur_page <= tail_entry[29:16];
      cur_offset <= tail_entry[15:0];
    end else if (state == ST_POST) begin
      cur_valid <= cmd_entry_q[30];
      cur_page <= cmd_entry_q[29:16];
      cur_offset <= cmd_entry_q[15:0];
    end
  end

  // Tail word register, written back the cycle after the command issues.
  // Each entry is written through a constant select. A write at a variable
  // offset became a negative-offset part-select in the flattened netlist,
  // which Verilator evaluates as offset zero.
  always_comb begin
    tail_merged = tail_word;
    for (int i = 0; i < 4; i++) begin
      if (req_voq[1:0] == 2'(i)) begin
        tail_merged[32*i +: 32] = cmd_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_EVAL) begin
      tail_word <= tail_word_read;
      tail_word_addr <= req_voq[9:2];
    end else if (issue_q) begin
      tail_word <= tail_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail_word_valid <= 1'b0;
    end else if (init_busy) begin
      tail_word_valid <= 1'b0;
    end else if (state == ST_EVAL) begin
      tail_word_valid <= 1'b1;
    end
  end

  // Work left by an issued command. It runs under the core reset, so a
  // memory reset in the cycle after the issue still completes it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
    end
  end

  // Slot records read by the core. They change only at an issue.
  logic [MOVE_W-1:0] issued_bytes [SLOTS];
  logic [MOVE_W-1:0] issued_next;

  assign issued_next = issued_bytes[req_slot] + cmd_length;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_done_toggle <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        issued_bytes[s] <= '0;
      end
    end else if (issue) begin
      if (cmd_last_q) begin
        slot_done_toggle[req_slot] <= ~slot_done_toggle[req_slot];
        issued_bytes[req_slot] <= '0;
      end else begin
        issued_bytes[req_slot] <= issued_next;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_issued
    assign slot_issued_bytes[MOVE_W*s +: MOVE_W] = issued_bytes[s];
  end

  // Command slots, returned by completions of the current epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_slot_busy <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (issue_q && cmd_slot == 4'(i)) begin
          cmd_slot_busy[i] <= 1'b1;
        end else if (cpl_current && cpl_slot == 4'(i)) begin
          cmd_slot_busy[i] <= 1'b0;
        end
      end
    end
  end

  ee_token_buckets u_tokens (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_token_rate  (cfg_token_rate),
    .cfg_token_depth (cfg_token_depth),
    .spend_valid     (issue_q),
    .spend_channel   (cmd_channel),
    .spend_bytes     (cmd_length),
    .ready           (channel_ready)
  );

  ee_page_alloc u_pages (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .init_busy  (init_busy),
    .init_addr  (init_addr),
    .free_valid (cpl_free_valid),
    .free_page  (cpl_data_q[21:8]),
    .take       (issue_q && cmd_new_page_q),
    .cand_valid (cand_valid),
    .cand_page  (cand_page)
  );

  // Counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      st_commands <= '0;
    end else if (issue_q) begin
      st_commands <= st_commands + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      st_old_completions <= '0;
    end else if (cpl_old) begin
      st_old_completions <= st_old_completions + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && take_request) begin
      assert (req_data[11:0] != '0)
        else $error("eviction request of zero bytes");
    end
  end

endmodule
