// Selection lane 0 beside a changed copy, on the same wheel traffic, slots
// and grants. The internal reset comes from a synchronizer, so it stays low
// for at least two clock edges.

module select_lane_same_ports #(
  parameter int LANES = 2,
  parameter int LANE_W = $clog2(LANES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     select_on,
  input  logic [31:0]              older_mask,
  input  logic                     req_grant,
  input  logic [3:0]               rd_valid,
  input  logic [3:0]               rd_merge,
  input  logic [4*LANE_W-1:0]      rd_lane,
  input  logic [4*64-1:0]          rd_data,
  input  logic [3:0]               wr_valid,
  input  logic [4*7-1:0]           wr_addr,
  input  logic [4*64-1:0]          wr_set,
  input  logic [4*64-1:0]          wr_clr,
  input  logic [3:0]               wr_set_any,
  input  logic [3:0]               wr_zero,
  input  logic                     rearm_valid,
  input  logic [3:0]               rearm_word,
  input  logic [4:0]               rearm_bucket,
  input  logic [7:0]               slot_taken,
  input  logic [8*10-1:0]          slot_voq,
  input  logic                     pick_grant
);

  logic       started = 1'b0;
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  logic       req_valid [2];
  logic [3:0] req_word [2];
  logic [4:0] req_bucket [2];
  logic       pick_ready [2];
  logic [9:0] pick_voq [2];
  logic [4:0] pick_bucket [2];

  select_lane #(
    .LANES (LANES),
    .LANE  (0)
  ) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_on    (select_on),
    .older_mask   (older_mask),
    .req_valid    (req_valid[0]),
    .req_word     (req_word[0]),
    .req_bucket   (req_bucket[0]),
    .req_grant    (req_grant),
    .rd_valid     (rd_valid),
    .rd_merge     (rd_merge),
    .rd_lane      (rd_lane),
    .rd_data      (rd_data),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_set       (wr_set),
    .wr_clr       (wr_clr),
    .wr_set_any   (wr_set_any),
    .wr_zero      (wr_zero),
    .rearm_valid  (rearm_valid),
    .rearm_word   (rearm_word),
    .rearm_bucket (rearm_bucket),
    .slot_taken   (slot_taken),
    .slot_voq     (slot_voq),
    .pick_ready   (pick_ready[0]),
    .pick_grant   (pick_grant),
    .pick_voq     (pick_voq[0]),
    .pick_bucket  (pick_bucket[0])
  );

  select_lane_changed #(
    .LANES (LANES),
    .LANE  (0)
  ) u_changed (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_on    (select_on),
    .older_mask   (older_mask),
    .req_valid    (req_valid[1]),
    .req_word     (req_word[1]),
    .req_bucket   (req_bucket[1]),
    .req_grant    (req_grant),
    .rd_valid     (rd_valid),
    .rd_merge     (rd_merge),
    .rd_lane      (rd_lane),
    .rd_data      (rd_data),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_set       (wr_set),
    .wr_clr       (wr_clr),
    .wr_set_any   (wr_set_any),
    .wr_zero      (wr_zero),
    .rearm_valid  (rearm_valid),
    .rearm_word   (rearm_word),
    .rearm_bucket (rearm_bucket),
    .slot_taken   (slot_taken),
    .slot_voq     (slot_voq),
    .pick_ready   (pick_ready[1]),
    .pick_grant   (pick_grant),
    .pick_voq     (pick_voq[1]),
    .pick_bucket  (pick_bucket[1])
  );

  // Every register but the search flag stays equal. The search flag may
  // differ only after the first edge of a reset, while everything that it
  // could act on is cleared.
  logic same_rest;
  logic search_cleared;
  logic same_search;

  assign same_rest = u_lane.summary_q == u_changed.summary_q
                  && u_lane.search_bucket_q == u_changed.search_bucket_q
                  && u_lane.req_valid == u_changed.req_valid
                  && u_lane.local_q == u_changed.local_q
                  && u_lane.req_bucket == u_changed.req_bucket
                  && u_lane.inflight_q == u_changed.inflight_q
                  && u_lane.tag_valid_q == u_changed.tag_valid_q
                  && u_lane.word_q == u_changed.word_q
                  && u_lane.u_clock_gate.u_cell.enable_q == u_changed.u_clock_gate.u_cell.enable_q;
  assign search_cleared = !u_lane.search_valid_q && reset_edges == 2'd1 && u_lane.summary_q == '0
                       && u_lane.search_bucket_q == '0 && !u_lane.req_valid && !u_lane.inflight_q
                       && !u_lane.tag_valid_q;
  assign same_search = (u_lane.search_valid_q == u_changed.search_valid_q) || search_cleared;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (same_rest);
      assume (u_lane.search_valid_q == u_changed.search_valid_q);
    end
    if (reset_edges == 2'd1) begin
      assume (!rst_n);
    end
    if (!started) begin
      assume (reset_edges == 2'd0);
    end
  end

  always_comb begin
    if (started) begin
      a_request: assert (req_valid[0] == req_valid[1] && req_word[0] == req_word[1] && req_bucket[0] == req_bucket[1]);
      a_pick: assert (pick_ready[0] == pick_ready[1] && pick_voq[0] == pick_voq[1] && pick_bucket[0] == pick_bucket[1]);
      a_rest: assert (same_rest);
      a_search: assert (same_search);
      a_edges: assert (reset_edges == 2'd0 || u_lane.summary_q == '0);
      a_cleared: assert (reset_edges != 2'd2 || (!u_lane.search_valid_q && !u_changed.search_valid_q
                                               && u_lane.search_bucket_q == '0 && !u_lane.req_valid
                                               && !u_lane.inflight_q && !u_lane.tag_valid_q));
    end
  end

endmodule
