// Age wheel: 32 buckets of a 1,024-bit queue bitmap in four masked macros.
// Macro m holds VOQs 256m to 256m+255 at address bucket*4 + word. Sets from
// arrivals are written at once; clears and refiles wait in a queue per macro
// for a free write cycle, and a set cancels every waiting clear of its VOQ.
// All 512 words are cleared after reset while the queue state clears.

module age_wheel #(
  parameter int LANES = 4,
  parameter int UPDATE_DEPTH = 8,
  parameter int LANE_W = $clog2(LANES),
  parameter int COUNT_W = $clog2(UPDATE_DEPTH + 2)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear_busy,

  input  logic                 set_valid,
  input  logic [9:0]           set_voq,
  input  logic [4:0]           set_bucket,

  input  logic                 update_valid,
  input  logic [9:0]           update_voq,
  input  logic                 update_clear_valid,
  input  logic [4:0]           update_clear_bucket,
  input  logic                 update_set_valid,
  input  logic [4:0]           update_set_bucket,
  output logic [4*COUNT_W-1:0] update_count,

  input  logic                 remap_valid,
  input  logic [4:0]           remap_bucket,
  input  logic                 merge_start,
  output logic                 merge_busy,

  input  logic [LANES-1:0]     lane_req,
  input  logic [LANES*4-1:0]   lane_word,
  input  logic [LANES*5-1:0]   lane_bucket,
  output logic [LANES-1:0]     lane_grant,

  output logic [3:0]           rd_valid,
  output logic [3:0]           rd_merge,
  output logic [4*LANE_W-1:0]  rd_lane,
  output logic [4*64-1:0]      rd_data,

  output logic [3:0]           wr_valid,
  output logic [4*7-1:0]       wr_addr,
  output logic [4*64-1:0]      wr_set,
  output logic [4*64-1:0]      wr_clr,
  output logic [3:0]           wr_set_any,
  output logic [3:0]           wr_zero
);

  // Initial clear. Address 0 is written while reset is held, so the other
  // 127 take 127 cycles after the release, one less than the queue state's
  // clear.
  logic       init_active_q;
  logic [6:0] init_count_q;
  logic [6:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_count_q <= 7'd1;
    end else if (init_active_q) begin
      init_count_q <= init_count_q + 7'd1;
      if (&init_count_q) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_addr = rst_n ? init_count_q : 7'd0;

  // Sets from arrivals and rollbacks, registered off the queue-state pipeline
  logic       set_valid_q;
  logic [9:0] set_voq_q;
  logic [4:0] set_bucket_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q <= 1'b0;
    end else begin
      set_valid_q <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (set_valid) begin
      set_voq_q <= set_voq;
      set_bucket_q <= set_bucket;
    end
  end

  // Macros
  logic [3:0] bank_merge_busy;
  logic [LANES-1:0] bank_grant [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic [LANES-1:0]   bank_req;
    logic [LANES*7-1:0] bank_addr;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_req[l] = lane_req[l] && (lane_word[l*4+2 +: 2] == 2'(m));
      assign bank_addr[l*7 +: 7] = {lane_bucket[l*5 +: 5], lane_word[l*4 +: 2]};
    end

    es_wheel_bank #(
      .LANES        (LANES),
      .UPDATE_DEPTH (UPDATE_DEPTH)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .init_valid          (init_active_q),
      .init_addr           (init_addr),
      .set_valid           (set_valid_q && (set_voq_q[9:8] == 2'(m))),
      .set_index           (set_voq_q[7:0]),
      .set_bucket          (set_bucket_q),
      .update_valid        (update_valid && (update_voq[9:8] == 2'(m))),
      .update_index        (update_voq[7:0]),
      .update_clear_valid  (update_clear_valid),
      .update_clear_bucket (update_clear_bucket),
      .update_set_valid    (update_set_valid),
      .update_set_bucket   (update_set_bucket),
      .update_count        (update_count[m*COUNT_W +: COUNT_W]),
      .remap_valid         (remap_valid),
      .remap_bucket        (remap_bucket),
      .merge_start         (merge_start),
      .merge_busy          (bank_merge_busy[m]),
      .lane_req            (bank_req),
      .lane_addr           (bank_addr),
      .lane_grant          (bank_grant[m]),
      .rd_valid            (rd_valid[m]),
      .rd_merge            (rd_merge[m]),
      .rd_lane             (rd_lane[m*LANE_W +: LANE_W]),
      .rd_data             (rd_data[m*64 +: 64]),
      .wr_valid            (wr_valid[m]),
      .wr_addr             (wr_addr[m*7 +: 7]),
      .wr_set              (wr_set[m*64 +: 64]),
      .wr_clr              (wr_clr[m*64 +: 64]),
      .wr_set_any          (wr_set_any[m]),
      .wr_zero             (wr_zero[m])
    );
  end

  assign lane_grant = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];
  assign merge_busy = |bank_merge_busy;

  init_within_clear: assert property (@(posedge clk) disable iff (!rst_n) !init_active_q || clear_busy);

endmodule
