// Maintenance pipe: validations, rollbacks and sweeps from the eviction side.
// Operations wait in a two-entry queue behind a registered mnt_ready, take a
// bank that neither packet pipe uses, and return their result as they leave
// S4, in the order taken.

module qs_mnt_pipe
  import kqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        open_next,

  // Port
  input  logic                        mnt_valid,
  output logic                        mnt_ready,
  input  mnt_op_e                     mnt_op,
  input  logic [VOQ_W-1:0]            mnt_voq,
  input  logic [BUCKET_W-1:0]         mnt_bucket,
  input  logic [MOVE_W-1:0]           mnt_bytes,
  input  logic [MNT_TAG_W-1:0]        mnt_tag,
  input  logic [BUCKET_W-1:0]         now_bucket,

  // Queue toward the arbiter
  output logic                        head_valid,
  output logic [VOQ_W-1:0]            head_voq,
  output mnt_op_e                     head_op,
  input  logic                        grant,

  // Accesses in flight
  output logic                        s2_valid,
  output logic [VOQ_W-1:0]            s2_voq,
  output logic                        s3_valid,
  output logic [VOQ_W-1:0]            s3_voq,
  output logic                        s4_valid,
  output logic [VOQ_W-1:0]            s4_voq,
  output logic                        s5_valid,
  output logic [VOQ_W-1:0]            s5_voq,

  // Queue word
  input  logic [63:0]                 bus_word,
  input  logic [2:0]                  hit_new,
  input  logic [2:0]                  hit_mid,
  input  logic [2:0]                  hit_old,
  input  logic [2:0]                  fwd,
  input  logic [2:0][63:0]            fwd_word,
  input  logic [2:0][BYTES_W:0]       fwd_total,
  input  logic [2:0][63:0]            h1_word,
  input  logic [2:0][63:0]            h2_word,
  output logic [63:0]                 s5_word,
  output logic [BYTES_W:0]            s5_total,
  output logic [BYTES_W-1:0]          s5_on_old,
  output logic                        s5_set,

  // Result
  output logic                        res_valid,
  output mnt_op_e                     res_op,
  output mnt_res_e                    res_kind,
  output logic [VOQ_W-1:0]            res_voq,
  output logic [BUCKET_W-1:0]         res_bucket,
  output logic [BUCKET_W-1:0]         res_head_bucket,
  output logic [MOVE_W-1:0]           res_bytes,
  output logic                        res_empty,
  output logic [MNT_TAG_W-1:0]        res_tag
);

  localparam int OP_W = 2;
  localparam int KEY_W = OP_W + VOQ_W;
  localparam int ENTRY_W = MNT_TAG_W + MOVE_W + BUCKET_W + KEY_W;
  localparam logic [BYTES_W-1:0] BYTES_MAX = '1;

  // Port queue
  logic                      push;
  logic [ENTRY_W-1:0]        entry;
  logic [ENTRY_W-1:0]        head;
  logic [1:0]                slot_valid;
  logic                      second_valid_unused;
  logic [1:0][KEY_W-1:0]     slot_key;
  logic [KEY_W-1:0]          second_key_unused;
  logic [1:0]                push_slot_unused;
  logic                      full_next;
  logic                      nearly_full_unused;

  assign push = mnt_valid && mnt_ready;
  assign entry = {mnt_tag, mnt_bytes, mnt_bucket, mnt_op, mnt_voq};

  qs_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (2),
    .KEY_W (KEY_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (entry),
    .pop_slot   ({1'b0, grant}),
    .slot_valid (slot_valid),
    .slot_key   (slot_key),
    .pop_data   (head),
    .push_slot  (push_slot_unused),
    .full_next        (full_next),
    .nearly_full_next (nearly_full_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_ready <= 1'b0;
    end else begin
      mnt_ready <= open_next && !full_next;
    end
  end

  // The arbiter sees the head's slot directly; the popped entry feeds S2
  assign head_valid = slot_valid[0];
  assign head_voq = slot_key[0][VOQ_W-1:0];
  assign head_op = mnt_op_e'(slot_key[0][VOQ_W +: OP_W]);
  assign second_valid_unused = slot_valid[1];
  assign second_key_unused = slot_key[1];

  // S2 to S4: operands ride along the word path
  mnt_op_e                 s2_op;
  logic [BUCKET_W-1:0]     s2_bucket;
  logic [MOVE_W-1:0]       s2_bytes;
  logic [MNT_TAG_W-1:0]    s2_tag;
  mnt_op_e                 s3_op;
  logic [BUCKET_W-1:0]     s3_bucket;
  logic [MOVE_W-1:0]       s3_bytes;
  logic [MNT_TAG_W-1:0]    s3_tag;
  mnt_op_e                 s4_op;
  logic [BUCKET_W-1:0]     s4_bucket;
  logic [MOVE_W-1:0]       s4_bytes;
  logic [MNT_TAG_W-1:0]    s4_tag;
  logic [BYTES_W-1:0]      s4_back_base;
  logic [BUCKET_W-1:0]     now_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s2_valid <= grant;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_voq <= head[VOQ_W-1:0];
    s2_op <= mnt_op_e'(head[VOQ_W +: OP_W]);
    s2_bucket <= head[VOQ_W + OP_W +: BUCKET_W];
    s2_bytes <= head[VOQ_W + OP_W + BUCKET_W +: MOVE_W];
    s2_tag <= head[VOQ_W + OP_W + BUCKET_W + MOVE_W +: MNT_TAG_W];
    s3_voq <= s2_voq;
    s3_op <= s2_op;
    s3_bucket <= s2_bucket;
    s3_bytes <= s2_bytes;
    s3_tag <= s2_tag;
    s4_voq <= s3_voq;
    s4_op <= s3_op;
    s4_bucket <= s3_bucket;
    s4_bytes <= s3_bytes;
    s4_tag <= s3_tag;
    s4_back_base <= BYTES_MAX - {{(BYTES_W - MOVE_W){1'b0}}, s3_bytes};
    now_q <= now_bucket;
  end

  logic [63:0]       work_word;
  logic [BYTES_W:0]  work_total;

  qs_rmw u_rmw (
    .clk        (clk),
    .bus_word   (bus_word),
    .hit_new    (hit_new),
    .hit_mid    (hit_mid),
    .hit_old    (hit_old),
    .fwd        (fwd),
    .s5_word    (fwd_word),
    .s5_total   (fwd_total),
    .h1_word    (h1_word),
    .h2_word    (h2_word),
    .work_word  (work_word),
    .work_total (work_total)
  );

  // S4 decision
  logic [BYTES_W-1:0]  new_on;
  logic [BYTES_W-1:0]  new_off;
  logic [TS_W-1:0]     new_ts;
  logic [BYTES_W:0]    new_total;
  mnt_res_e            kind;
  logic [MOVE_W-1:0]   moved;
  logic                wheel_set;

  qs_maintain u_maintain (
    .on_bytes   (work_word[ONCHIP_LSB +: BYTES_W]),
    .off_bytes  (work_word[OFFCHIP_LSB +: BYTES_W]),
    .head_ts    (work_word[HEAD_TS_LSB +: TS_W]),
    .total      (work_total),
    .op         (s4_op),
    .bucket     (s4_bucket),
    .bytes      (s4_bytes),
    .back_base  (s4_back_base),
    .now_bucket (now_q),
    .new_on     (new_on),
    .new_off    (new_off),
    .new_ts     (new_ts),
    .new_total  (new_total),
    .kind       (kind),
    .moved      (moved),
    .wheel_set  (wheel_set)
  );

  // S5 write-back and result
  logic s5_set_q;

  always_ff @(posedge clk) begin
    s5_voq <= s4_voq;
    s5_word <= {new_ts, new_off, new_on};
    s5_total <= new_total;
    s5_on_old <= work_word[ONCHIP_LSB +: BYTES_W];
    s5_set_q <= wheel_set;
    res_op <= s4_op;
    res_kind <= kind;
    res_bucket <= s4_bucket;
    res_bytes <= moved;
    res_tag <= s4_tag;
  end

  assign s5_set = s5_valid && s5_set_q;
  assign res_valid = s5_valid;
  assign res_voq = s5_voq;
  assign res_head_bucket = s5_word[HEAD_TS_LSB + TS_W - 1 -: BUCKET_W];
  assign res_empty = s5_word[ONCHIP_LSB +: BYTES_W] == '0;

endmodule
