// Wheel macro ports beside a changed copy, on the same requests and the
// same macro read data. With RESET_EDGES set, every reset lasts that many
// clock edges, as the core's reset synchronizer makes it, and the lanes drop
// their requests at the first edge of it. Both copies start alike, and the
// read-in-flight flag may differ between them until the reset has held that
// long.

module wheel_bank_same_ports #(
  parameter int RESET_EDGES = 0,
  parameter int LANES = 2,
  parameter int UPDATE_DEPTH = 8,
  parameter int LANE_W = $clog2(LANES),
  parameter int COUNT_W = $clog2(UPDATE_DEPTH + 2)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_valid,
  input  logic [6:0]         init_addr,
  input  logic               set_valid,
  input  logic [7:0]         set_index,
  input  logic [4:0]         set_bucket,
  input  logic               update_valid,
  input  logic [7:0]         update_index,
  input  logic               update_clear_valid,
  input  logic [4:0]         update_clear_bucket,
  input  logic               update_set_valid,
  input  logic [4:0]         update_set_bucket,
  input  logic               remap_valid,
  input  logic [4:0]         remap_bucket,
  input  logic               merge_start,
  input  logic [LANES-1:0]   lane_req,
  input  logic [LANES*7-1:0] lane_addr,
  input  logic [63:0]        macro_rd_data
);

  logic started = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  logic settled;

  assign settled = (RESET_EDGES == 0) || rst_n || (reset_edges >= 2'(RESET_EDGES));

  // Outputs of both copies
  logic [COUNT_W-1:0] update_count [2];
  logic               merge_busy [2];
  logic [LANES-1:0]   lane_grant [2];
  logic               rd_valid [2];
  logic               rd_merge [2];
  logic [LANE_W-1:0]  rd_lane [2];
  logic [63:0]        rd_data [2];
  logic               wr_valid [2];
  logic [6:0]         wr_addr [2];
  logic [63:0]        wr_set [2];
  logic [63:0]        wr_clr [2];
  logic               wr_set_any [2];
  logic               wr_zero [2];

  es_wheel_bank #(
    .LANES        (LANES),
    .UPDATE_DEPTH (UPDATE_DEPTH)
  ) u_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_valid          (init_valid),
    .init_addr           (init_addr),
    .set_valid           (set_valid),
    .set_index           (set_index),
    .set_bucket          (set_bucket),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_clear_valid  (update_clear_valid),
    .update_clear_bucket (update_clear_bucket),
    .update_set_valid    (update_set_valid),
    .update_set_bucket   (update_set_bucket),
    .update_count        (update_count[0]),
    .remap_valid         (remap_valid),
    .remap_bucket        (remap_bucket),
    .merge_start         (merge_start),
    .merge_busy          (merge_busy[0]),
    .lane_req            (lane_req),
    .lane_addr           (lane_addr),
    .lane_grant          (lane_grant[0]),
    .rd_valid            (rd_valid[0]),
    .rd_merge            (rd_merge[0]),
    .rd_lane             (rd_lane[0]),
    .rd_data             (rd_data[0]),
    .wr_valid            (wr_valid[0]),
    .wr_addr             (wr_addr[0]),
    .wr_set              (wr_set[0]),
    .wr_clr              (wr_clr[0]),
    .wr_set_any          (wr_set_any[0]),
    .wr_zero             (wr_zero[0])
  );

  es_wheel_bank_changed #(
    .LANES        (LANES),
    .UPDATE_DEPTH (UPDATE_DEPTH)
  ) u_changed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_valid          (init_valid),
    .init_addr           (init_addr),
    .set_valid           (set_valid),
    .set_index           (set_index),
    .set_bucket          (set_bucket),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_clear_valid  (update_clear_valid),
    .update_clear_bucket (update_clear_bucket),
    .update_set_valid    (update_set_valid),
    .update_set_bucket   (update_set_bucket),
    .update_count        (update_count[1]),
    .remap_valid         (remap_valid),
    .remap_bucket        (remap_bucket),
    .merge_start         (merge_start),
    .merge_busy          (merge_busy[1]),
    .lane_req            (lane_req),
    .lane_addr           (lane_addr),
    .lane_grant          (lane_grant[1]),
    .rd_valid            (rd_valid[1]),
    .rd_merge            (rd_merge[1]),
    .rd_lane             (rd_lane[1]),
    .rd_data             (rd_data[1]),
    .wr_valid            (wr_valid[1]),
    .wr_addr             (wr_addr[1]),
    .wr_set              (wr_set[1]),
    .wr_clr              (wr_clr[1]),
    .wr_set_any          (wr_set_any[1]),
    .wr_zero             (wr_zero[1])
  );

  // After a reset the second read stage may hold what the changed copy
  // loaded in it. It is read only with rd_valid, after a load in both.
  logic loaded;
  logic same_second;

  always_comb begin
    loaded = (RESET_EDGES == 0) || u_bank.rd_valid;
    same_second = u_bank.second_merge_q == u_changed.second_merge_q
               && u_bank.second_lane_q == u_changed.second_lane_q
               && u_bank.second_first_bit_q == u_changed.second_first_bit_q
               && u_bank.second_hit_q == u_changed.second_hit_q
               && u_bank.second_bit_q == u_changed.second_bit_q
               && u_bank.raw_q == u_changed.raw_q;
  end

  // Registers without a reset start alike in both copies. Every register
  // but the two loaded from the read word stays equal, which makes the
  // proof inductive.
  logic same_state;
  logic same_queue;

  always_comb begin
    same_queue = u_bank.u_update_queue.clear_valid_q == u_changed.u_update_queue.clear_valid_q
              && u_bank.u_update_queue.set_valid_q == u_changed.u_update_queue.set_valid_q
              && u_bank.u_update_queue.read_ptr_q == u_changed.u_update_queue.read_ptr_q
              && u_bank.u_update_queue.write_ptr_q == u_changed.u_update_queue.write_ptr_q
              && u_bank.u_update_queue.stored_q == u_changed.u_update_queue.stored_q
              && u_bank.u_update_queue.head_full_q == u_changed.u_update_queue.head_full_q
              && u_bank.u_update_queue.head_index_q == u_changed.u_update_queue.head_index_q
              && u_bank.u_update_queue.head_clear_q == u_changed.u_update_queue.head_clear_q
              && u_bank.u_update_queue.head_clear_bucket_q == u_changed.u_update_queue.head_clear_bucket_q
              && u_bank.u_update_queue.head_set_q == u_changed.u_update_queue.head_set_q
              && u_bank.u_update_queue.head_set_bucket_q == u_changed.u_update_queue.head_set_bucket_q;
    for (int e = 0; e < UPDATE_DEPTH; e++) begin
      same_queue = same_queue
                && u_bank.u_update_queue.index_q[e] == u_changed.u_update_queue.index_q[e]
                && u_bank.u_update_queue.clear_bucket_q[e] == u_changed.u_update_queue.clear_bucket_q[e]
                && u_bank.u_update_queue.set_bucket_q[e] == u_changed.u_update_queue.set_bucket_q[e];
    end
    same_state = same_queue
              && u_bank.u_read_arbiter.above_q == u_changed.u_read_arbiter.above_q
              && u_bank.merge_state_q == u_changed.merge_state_q
              && u_bank.merge_word_q == u_changed.merge_word_q
              && u_bank.turn_q == u_changed.turn_q
              && (u_bank.first_valid_q == u_changed.first_valid_q || !settled)
              && u_bank.rd_valid == u_changed.rd_valid
              && u_bank.first_merge_q == u_changed.first_merge_q
              && u_bank.first_lane_q == u_changed.first_lane_q
              && u_bank.first_addr_q == u_changed.first_addr_q
              && u_bank.first_hit_q == u_changed.first_hit_q
              && u_bank.first_bit_q == u_changed.first_bit_q
              && (same_second || !loaded);
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (same_state);
      assume (u_bank.merge_data_q == u_changed.merge_data_q);
      assume (u_bank.second_first_hit_q == u_changed.second_first_hit_q);
      assume (u_bank.first_valid_q == u_changed.first_valid_q);
      assume (same_second);
    end
    if (RESET_EDGES != 0) begin
      if (reset_edges != '0 && reset_edges < 2'(RESET_EDGES)) begin
        assume (!rst_n);
      end
      if (!rst_n && reset_edges != '0) begin
        assume (lane_req == '0);
      end
    end
  end

  // The lanes and the merge read rd_merge, rd_lane and rd_data only with
  // rd_valid. The macro's read data is free, the same for both copies, which
  // covers every content and read timing of the macro.
  always @(posedge clk) begin
    if (started && settled) begin
      a_count: assert (update_count[0] == update_count[1]);
      a_merge_busy: assert (merge_busy[0] == merge_busy[1]);
      a_lane_grant: assert (lane_grant[0] == lane_grant[1]);
      a_rd_valid: assert (rd_valid[0] == rd_valid[1]);
      a_rd_word: assert (!rd_valid[0] || (rd_merge[0] == rd_merge[1] && rd_lane[0] == rd_lane[1] && rd_data[0] == rd_data[1]));
      a_write: assert (wr_valid[0] == wr_valid[1] && wr_addr[0] == wr_addr[1] && wr_set[0] == wr_set[1]
                       && wr_clr[0] == wr_clr[1] && wr_set_any[0] == wr_set_any[1] && wr_zero[0] == wr_zero[1]);
      a_state: assert (same_state);
      a_merge_data: assert (u_bank.merge_state_q != 3'd3 || u_bank.merge_data_q == u_changed.merge_data_q);
      a_first_hit: assert (!u_bank.rd_valid || u_bank.second_first_hit_q == u_changed.second_first_hit_q);
      a_read_port: assert (u_bank.port_rd_en == u_changed.port_rd_en && u_bank.port_rd_addr == u_changed.port_rd_addr);
    end
  end

endmodule

// Stand-in for the macro wrapper, whose read data is the top's free input
module sram_wheel (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  assign rd_data = wheel_bank_same_ports.macro_rd_data;

endmodule
