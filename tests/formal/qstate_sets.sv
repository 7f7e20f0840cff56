// Queue-state core on free inputs: the arrival pipe's wheel set and a
// validation result never name the same VOQ in one cycle

module qstate_sets
  import kqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stat_rst_n,
  input  logic                       enq_valid,
  input  logic [63:0]                enq_desc,
  input  logic                       deq_valid,
  input  logic [47:0]                deq_event,
  input  logic [CLASSES*LIMIT_W-1:0] cfg_limit,
  input  logic [CLASSES*RATE_W-1:0]  cfg_rate,
  input  logic [BUCKET_W-1:0]        now_bucket,
  input  logic                       mnt_valid,
  input  mnt_op_e                    mnt_op,
  input  logic [VOQ_W-1:0]           mnt_voq,
  input  logic [BUCKET_W-1:0]        mnt_bucket,
  input  logic [MOVE_W-1:0]          mnt_bytes,
  input  logic [MNT_TAG_W-1:0]       mnt_tag
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic                  enq_ready;
  logic                  verdict_valid;
  logic [15:0]           verdict_data;
  logic                  clear_busy;
  logic [FILL_W-1:0]     fill;
  logic                  wheel_set_valid;
  logic [VOQ_W-1:0]      wheel_set_voq;
  logic [BUCKET_W-1:0]   wheel_set_bucket;
  logic                  mnt_ready;
  logic                  res_valid;
  mnt_op_e               res_op;
  mnt_res_e              res_kind;
  logic [VOQ_W-1:0]      res_voq;
  logic [BUCKET_W-1:0]   res_bucket;
  logic [BUCKET_W-1:0]   res_head_bucket;
  logic [MOVE_W-1:0]     res_bytes;
  logic                  res_empty;
  logic [MNT_TAG_W-1:0]  res_tag;
  logic [31:0]           st_drops;
  logic [31:0]           st_deq_discards;
  logic [31:0]           st_underflows;

  qstate_core u_core (
    .clk              (clk),
    .rst_n            (rst_n),
    .stat_rst_n       (stat_rst_n),
    .enq_valid        (enq_valid),
    .enq_desc         (enq_desc),
    .enq_ready        (enq_ready),
    .deq_valid        (deq_valid),
    .deq_event        (deq_event),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .cfg_limit        (cfg_limit),
    .cfg_rate         (cfg_rate),
    .clear_busy       (clear_busy),
    .fill             (fill),
    .now_bucket       (now_bucket),
    .wheel_set_valid  (wheel_set_valid),
    .wheel_set_voq    (wheel_set_voq),
    .wheel_set_bucket (wheel_set_bucket),
    .mnt_valid        (mnt_valid),
    .mnt_ready        (mnt_ready),
    .mnt_op           (mnt_op),
    .mnt_voq          (mnt_voq),
    .mnt_bucket       (mnt_bucket),
    .mnt_bytes        (mnt_bytes),
    .mnt_tag          (mnt_tag),
    .res_valid        (res_valid),
    .res_op           (res_op),
    .res_kind         (res_kind),
    .res_voq          (res_voq),
    .res_bucket       (res_bucket),
    .res_head_bucket  (res_head_bucket),
    .res_bytes        (res_bytes),
    .res_empty        (res_empty),
    .res_tag          (res_tag),
    .st_drops         (st_drops),
    .st_deq_discards  (st_deq_discards),
    .st_underflows    (st_underflows)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started && rst_n) begin
      a_set_apart: assert (!(wheel_set_valid && res_valid && (res_op == MNT_VALIDATE) && (wheel_set_voq == res_voq)));
    end
  end

endmodule
