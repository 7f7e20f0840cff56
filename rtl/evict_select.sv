// Eviction selection: the time base, the age wheel, LANES selection lanes,
// the eviction slots and the bucket sweeper. Results from the queue state
// and wheel sets are registered on entry, so both reach the wheel one cycle
// after they leave the decision stage.

module evict_select #(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear_busy,
  input  logic                                  cfg_evict_enable,
  input  logic [31:0]                           cfg_fill_threshold,
  input  logic [3:0]                            cfg_ts_shift,
  input  logic [kqm_pkg::FILL_W-1:0]            fill,
  output logic [kqm_pkg::BUCKET_W-1:0]          now_bucket,

  input  logic                                  wheel_set_valid,
  input  logic [kqm_pkg::VOQ_W-1:0]             wheel_set_voq,
  input  logic [kqm_pkg::BUCKET_W-1:0]          wheel_set_bucket,

  output logic                                  mnt_valid,
  input  logic                                  mnt_ready,
  output kqm_pkg::mnt_op_e                      mnt_op,
  output logic [kqm_pkg::VOQ_W-1:0]             mnt_voq,
  output logic [kqm_pkg::BUCKET_W-1:0]          mnt_bucket,
  output logic [kqm_pkg::MOVE_W-1:0]            mnt_bytes,
  output logic [kqm_pkg::MNT_TAG_W-1:0]         mnt_tag,

  input  logic                                  res_valid,
  input  kqm_pkg::mnt_op_e                      res_op,
  input  kqm_pkg::mnt_res_e                     res_kind,
  input  logic [kqm_pkg::VOQ_W-1:0]             res_voq,
  input  logic [kqm_pkg::BUCKET_W-1:0]          res_bucket,
  input  logic [kqm_pkg::BUCKET_W-1:0]          res_head_bucket,
  input  logic [kqm_pkg::MOVE_W-1:0]            res_bytes,
  input  logic                                  res_empty,
  input  logic [kqm_pkg::MNT_TAG_W-1:0]         res_tag,

  input  logic                                  mem_in_reset,
  output logic                                  req_valid,
  input  logic                                  req_ready,
  output logic [kqm_pkg::REQ_W-1:0]             req_data,
  input  logic [kqm_pkg::SLOTS-1:0]             slot_done_toggle,
  input  logic [kqm_pkg::SLOTS*kqm_pkg::MOVE_W-1:0] slot_issued_bytes,

  output logic [31:0]                           st_stale_picks,
  output logic [31:0]                           st_sweep_lates
);

  import kqm_pkg::*;

  localparam int UPDATE_DEPTH = 8;
  localparam int COUNT_W = $clog2(UPDATE_DEPTH + 2);
  localparam int LANE_W = $clog2(LANES);

  // Time base
  logic [BUCKETS-1:0] older_mask;

  es_time_base u_time_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .ts_shift   (cfg_ts_shift),
    .now_bucket (now_bucket),
    .older_mask (older_mask)
  );

  // Selection runs while eviction is enabled and the fill is over threshold.
  // The comparison is split over two cycles by halves.
  localparam int HALF_W = FILL_W / 2;

  logic [FILL_W-1:0] threshold;
  logic              high_greater_q;
  logic              high_equal_q;
  logic              low_greater_q;
  logic              enable_q;
  logic              select_on_q;

  assign threshold = FILL_W'(cfg_fill_threshold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_greater_q <= 1'b0;
      high_equal_q <= 1'b0;
      low_greater_q <= 1'b0;
      enable_q <= 1'b0;
      select_on_q <= 1'b0;
    end else begin
      high_greater_q <= fill[FILL_W-1:HALF_W] > threshold[FILL_W-1:HALF_W];
      high_equal_q <= fill[FILL_W-1:HALF_W] == threshold[FILL_W-1:HALF_W];
      low_greater_q <= fill[HALF_W-1:0] > threshold[HALF_W-1:0];
      enable_q <= cfg_evict_enable;
      select_on_q <= enable_q && (high_greater_q || (high_equal_q && low_greater_q));
    end
  end

  // Results of maintenance operations
  logic                 res_valid_q;
  mnt_op_e              res_op_q;
  mnt_res_e             res_kind_q;
  logic [VOQ_W-1:0]     res_voq_q;
  logic [BUCKET_W-1:0]  res_bucket_q;
  logic [BUCKET_W-1:0]  res_head_bucket_q;
  logic [MOVE_W-1:0]    res_bytes_q;
  logic                 res_empty_q;
  logic [MNT_TAG_W-1:0] res_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      res_op_q <= res_op;
      res_kind_q <= res_kind;
      res_voq_q <= res_voq;
      res_bucket_q <= res_bucket;
      res_head_bucket_q <= res_head_bucket;
      res_bytes_q <= res_bytes;
      res_empty_q <= res_empty;
      res_tag_q <= res_tag;
    end
  end

  // Sweeper
  logic                sweep_valid;
  logic [VOQ_W-1:0]    sweep_voq;
  logic [BUCKET_W-1:0] sweep_bucket;
  logic                sweep_take;
  logic                sweep_last_done;
  logic                merge_start;
  logic                merge_busy;
  logic                remap_valid;
  logic [BUCKET_W-1:0] remap_bucket;

  assign sweep_last_done = res_valid_q && (res_op_q == MNT_SWEEP) && (&res_voq_q);

  es_sweeper u_sweeper (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_busy      (clear_busy),
    .now_bucket      (now_bucket),
    .sweep_valid     (sweep_valid),
    .sweep_voq       (sweep_voq),
    .sweep_bucket    (sweep_bucket),
    .sweep_take      (sweep_take),
    .sweep_last_done (sweep_last_done),
    .merge_start     (merge_start),
    .merge_busy      (merge_busy),
    .remap_valid     (remap_valid),
    .remap_bucket    (remap_bucket),
    .st_sweep_lates  (st_sweep_lates)
  );

  // Age wheel
  logic                  update_valid;
  logic [VOQ_W-1:0]      update_voq;
  logic                  update_clear_valid;
  logic [BUCKET_W-1:0]   update_clear_bucket;
  logic                  update_set_valid;
  logic [BUCKET_W-1:0]   update_set_bucket;
  logic [4*COUNT_W-1:0]  update_count;
  logic [LANES-1:0]      lane_req;
  logic [LANES*4-1:0]    lane_word;
  logic [LANES*5-1:0]    lane_bucket;
  logic [LANES-1:0]      lane_grant;
  logic [3:0]            rd_valid;
  logic [3:0]            rd_merge;
  logic [4*LANE_W-1:0]   rd_lane;
  logic [4*64-1:0]       rd_data;
  logic [3:0]            wr_valid;
  logic [4*7-1:0]        wr_addr;
  logic [4*64-1:0]       wr_set;
  logic [4*64-1:0]       wr_clr;
  logic [3:0]            wr_set_any;
  logic [3:0]            wr_zero;

  age_wheel #(
    .LANES        (LANES),
    .UPDATE_DEPTH (UPDATE_DEPTH)
  ) u_age_wheel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear_busy          (clear_busy),
    .set_valid           (wheel_set_valid),
    .set_voq             (wheel_set_voq),
    .set_bucket          (wheel_set_bucket),
    .update_valid        (update_valid),
    .update_voq          (update_voq),
    .update_clear_valid  (update_clear_valid),
    .update_clear_bucket (update_clear_bucket),
    .update_set_valid    (update_set_valid),
    .update_set_bucket   (update_set_bucket),
    .update_count        (update_count),
    .remap_valid         (remap_valid),
    .remap_bucket        (remap_bucket),
    .merge_start         (merge_start),
    .merge_busy          (merge_busy),
    .lane_req            (lane_req),
    .lane_word           (lane_word),
    .lane_bucket         (lane_bucket),
    .lane_grant          (lane_grant),
    .rd_valid            (rd_valid),
    .rd_merge            (rd_merge),
    .rd_lane             (rd_lane),
    .rd_data             (rd_data),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_set              (wr_set),
    .wr_clr              (wr_clr),
    .wr_set_any          (wr_set_any),
    .wr_zero             (wr_zero)
  );

  // Selection lanes
  logic [SLOTS-1:0]       slot_taken;
  logic [SLOTS*VOQ_W-1:0] slot_voq;
  logic                   rearm_valid;
  logic [3:0]             rearm_word;
  logic [BUCKET_W-1:0]    rearm_bucket;
  logic [LANES-1:0]       pick_ready;
  logic [LANES-1:0]       pick_grant;
  logic [LANES*VOQ_W-1:0] pick_voq;
  logic [LANES*BUCKET_W-1:0] pick_bucket;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    select_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .select_on    (select_on_q),
      .older_mask   (older_mask),
      .req_valid    (lane_req[l]),
      .req_word     (lane_word[l*4 +: 4]),
      .req_bucket   (lane_bucket[l*5 +: 5]),
      .req_grant    (lane_grant[l]),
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
      .pick_ready   (pick_ready[l]),
      .pick_grant   (pick_grant[l]),
      .pick_voq     (pick_voq[l*VOQ_W +: VOQ_W]),
      .pick_bucket  (pick_bucket[l*BUCKET_W +: BUCKET_W])
    );
  end

  // Eviction slots and the maintenance port
  evict_pick #(
    .LANES        (LANES),
    .UPDATE_DEPTH (UPDATE_DEPTH)
  ) u_evict_pick (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear_busy          (clear_busy),
    .select_on           (select_on_q),
    .pick_ready          (pick_ready),
    .pick_voq            (pick_voq),
    .pick_bucket         (pick_bucket),
    .pick_grant          (pick_grant),
    .slot_taken          (slot_taken),
    .slot_voq            (slot_voq),
    .rearm_valid         (rearm_valid),
    .rearm_word          (rearm_word),
    .rearm_bucket        (rearm_bucket),
    .remap_valid         (remap_valid),
    .remap_bucket        (remap_bucket),
    .update_count        (update_count),
    .update_valid        (update_valid),
    .update_voq          (update_voq),
    .update_clear_valid  (update_clear_valid),
    .update_clear_bucket (update_clear_bucket),
    .update_set_valid    (update_set_valid),
    .update_set_bucket   (update_set_bucket),
    .sweep_valid         (sweep_valid),
    .sweep_voq           (sweep_voq),
    .sweep_bucket        (sweep_bucket),
    .sweep_take          (sweep_take),
    .mnt_valid           (mnt_valid),
    .mnt_ready           (mnt_ready),
    .mnt_op              (mnt_op),
    .mnt_voq             (mnt_voq),
    .mnt_bucket          (mnt_bucket),
    .mnt_bytes           (mnt_bytes),
    .mnt_tag             (mnt_tag),
    .res_valid           (res_valid_q),
    .res_op              (res_op_q),
    .res_kind            (res_kind_q),
    .res_voq             (res_voq_q),
    .res_bucket          (res_bucket_q),
    .res_head_bucket     (res_head_bucket_q),
    .res_bytes           (res_bytes_q),
    .res_empty           (res_empty_q),
    .res_tag             (res_tag_q),
    .mem_in_reset        (mem_in_reset),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .slot_done_toggle    (slot_done_toggle),
    .slot_issued_bytes   (slot_issued_bytes),
    .st_stale_picks      (st_stale_picks)
  );

endmodule
