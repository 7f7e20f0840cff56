// Queue state of the 1,024 VOQs and the three pipes that change it.
// Arrivals, dequeues and maintenance operations each have a pipe that reads a
// bank at S1, merges in-flight writes at S3, decides at S4 and writes back at
// S5, and the crossbar gives every bank to at most one of them a cycle. After
// reset all eight banks are cleared to zero before any traffic is taken.

module qstate_core
  import kqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stat_rst_n,

  input  logic                        enq_valid,
  input  logic [63:0]                 enq_desc,
  output logic                        enq_ready,
  input  logic                        deq_valid,
  input  logic [47:0]                 deq_event,
  output logic                        verdict_valid,
  output logic [15:0]                 verdict_data,

  input  logic [CLASSES*LIMIT_W-1:0]  cfg_limit,
  input  logic [CLASSES*RATE_W-1:0]   cfg_rate,
  output logic                        clear_busy,
  output logic [FILL_W-1:0]           fill,

  input  logic [BUCKET_W-1:0]         now_bucket,
  output logic                        wheel_set_valid,
  output logic [VOQ_W-1:0]            wheel_set_voq,
  output logic [BUCKET_W-1:0]         wheel_set_bucket,

  input  logic                        mnt_valid,
  output logic                        mnt_ready,
  input  mnt_op_e                     mnt_op,
  input  logic [VOQ_W-1:0]            mnt_voq,
  input  logic [BUCKET_W-1:0]         mnt_bucket,
  input  logic [MOVE_W-1:0]           mnt_bytes,
  input  logic [MNT_TAG_W-1:0]        mnt_tag,
  output logic                        res_valid,
  output mnt_op_e                     res_op,
  output mnt_res_e                    res_kind,
  output logic [VOQ_W-1:0]            res_voq,
  output logic [BUCKET_W-1:0]         res_bucket,
  output logic [BUCKET_W-1:0]         res_head_bucket,
  output logic [MOVE_W-1:0]           res_bytes,
  output logic                        res_empty,
  output logic [MNT_TAG_W-1:0]        res_tag,

  output logic [31:0]                 st_drops,
  output logic [31:0]                 st_deq_discards,
  output logic [31:0]                 st_underflows
);

  localparam int ARR = 0;
  localparam int DEQ = 1;
  localparam int MNT = 2;
  localparam int DELTA_W = BYTES_W + 3;

  // Bank clear after reset
  logic [BANK_ADDR_W-1:0] clear_addr;
  logic                   clear_last;
  logic                   open_next;

  assign clear_last = clear_busy && (clear_addr == '1);
  assign open_next = !clear_busy || clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_busy <= !clear_last;
      clear_addr <= clear_addr + BANK_ADDR_W'(1);
    end
  end

  // Pipe signals, indexed by pipe
  logic [1:0]                enq_slot_valid;
  logic [1:0][VOQ_W-1:0]     enq_slot_voq;
  logic [1:0]                enq_push_slot;
  logic [4:0]                deq_slot_valid;
  logic [4:0][VOQ_W-1:0]     deq_slot_voq;
  logic [4:0]                deq_push_slot;
  logic [4:0]                deq_pop;
  logic [LEN_W-1:0]          deq_pop_bytes;
  logic [TS_W-1:0]           deq_pop_ts;
  logic                      mnt_head_valid;
  logic [VOQ_W-1:0]          mnt_head_voq;
  mnt_op_e                   mnt_head_op;
  logic                      grant_arr;
  logic                      grant_pair;
  logic                      pair_arr_first;
  logic                      grant_deq;
  logic                      grant_mnt;
  logic                      deq_backlog_next;

  logic [2:0]                rd_req;
  logic [2:0][VOQ_W-1:0]     rd_voq;
  logic [BANKS-1:0][63:0]    bank_word;
  logic [2:0][63:0]          bus_word;

  logic [2:0]                s2_valid;
  logic [2:0][VOQ_W-1:0]     s2_voq;
  logic [2:0]                s3_valid;
  logic [2:0][VOQ_W-1:0]     s3_voq;
  logic [2:0]                s4_valid;
  logic [2:0][VOQ_W-1:0]     s4_voq;
  logic [2:0]                s5_valid;
  logic [2:0][VOQ_W-1:0]     s5_voq;
  logic [2:0][63:0]          s5_word;
  logic [2:0][BYTES_W:0]     s5_total;
  logic [2:0][BYTES_W-1:0]   s5_on_old;

  logic [2:0][2:0]           hit_new;
  logic [2:0][2:0]           hit_mid;
  logic [2:0][2:0]           hit_old;
  logic [2:0][2:0]           fwd;
  logic [2:0][63:0]          h1_word;
  logic [2:0][63:0]          h2_word;

  logic                      arr_underflow;
  logic                      arr_set;
  logic [BUCKET_W-1:0]       arr_set_bucket;
  logic                      deq_underflow;
  logic                      mnt_set;

  // Arrival pipe
  enq_pipe u_enq_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .now_bucket    (now_bucket),
    .open_next        (open_next),
    .deq_backlog_next (deq_backlog_next),
    .enq_valid     (enq_valid),
    .enq_desc      (enq_desc),
    .enq_ready     (enq_ready),
    .slot_valid    (enq_slot_valid),
    .slot_voq      (enq_slot_voq),
    .push_slot     (enq_push_slot),
    .grant          (grant_arr),
    .pair           (grant_pair),
    .pair_arr_first (pair_arr_first),
    .pair_bytes     (deq_pop_bytes),
    .pair_ts        (deq_pop_ts),
    .cfg_limit     (cfg_limit),
    .cfg_rate      (cfg_rate),
    .s2_valid      (s2_valid[ARR]),
    .s2_voq        (s2_voq[ARR]),
    .s3_valid      (s3_valid[ARR]),
    .s3_voq        (s3_voq[ARR]),
    .s4_valid      (s4_valid[ARR]),
    .s4_voq        (s4_voq[ARR]),
    .s5_valid      (s5_valid[ARR]),
    .s5_voq        (s5_voq[ARR]),
    .bus_word      (bus_word[ARR]),
    .hit_new       (hit_new[ARR]),
    .hit_mid       (hit_mid[ARR]),
    .hit_old       (hit_old[ARR]),
    .fwd           (fwd[ARR]),
    .fwd_word      (s5_word),
    .fwd_total     (s5_total),
    .h1_word       (h1_word),
    .h2_word       (h2_word),
    .s5_word       (s5_word[ARR]),
    .s5_total      (s5_total[ARR]),
    .s5_on_old     (s5_on_old[ARR]),
    .s5_underflow  (arr_underflow),
    .s5_set        (arr_set),
    .s5_set_bucket (arr_set_bucket),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .st_drops      (st_drops)
  );

  // Dequeue pipe
  deq_pipe u_deq_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .now_bucket      (now_bucket),
    .stat_rst_n      (stat_rst_n),
    .clear_busy      (clear_busy),
    .deq_valid       (deq_valid),
    .deq_event       (deq_event),
    .slot_valid      (deq_slot_valid),
    .slot_voq        (deq_slot_voq),
    .push_slot       (deq_push_slot),
    .pop_slot        (deq_pop),
    .pop_bytes       (deq_pop_bytes),
    .pop_ts          (deq_pop_ts),
    .grant           (grant_deq),
    .backlog_next    (deq_backlog_next),
    .s2_valid        (s2_valid[DEQ]),
    .s2_voq          (s2_voq[DEQ]),
    .s3_valid        (s3_valid[DEQ]),
    .s3_voq          (s3_voq[DEQ]),
    .s4_valid        (s4_valid[DEQ]),
    .s4_voq          (s4_voq[DEQ]),
    .s5_valid        (s5_valid[DEQ]),
    .s5_voq          (s5_voq[DEQ]),
    .bus_word        (bus_word[DEQ]),
    .hit_new         (hit_new[DEQ]),
    .hit_mid         (hit_mid[DEQ]),
    .hit_old         (hit_old[DEQ]),
    .fwd             (fwd[DEQ]),
    .fwd_word        (s5_word),
    .fwd_total       (s5_total),
    .h1_word         (h1_word),
    .h2_word         (h2_word),
    .s5_word         (s5_word[DEQ]),
    .s5_total        (s5_total[DEQ]),
    .s5_on_old       (s5_on_old[DEQ]),
    .s5_underflow    (deq_underflow),
    .st_deq_discards (st_deq_discards)
  );

  // Maintenance pipe
  qs_mnt_pipe u_mnt_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .open_next       (open_next),
    .mnt_valid       (mnt_valid),
    .mnt_ready       (mnt_ready),
    .mnt_op          (mnt_op),
    .mnt_voq         (mnt_voq),
    .mnt_bucket      (mnt_bucket),
    .mnt_bytes       (mnt_bytes),
    .mnt_tag         (mnt_tag),
    .now_bucket      (now_bucket),
    .head_valid      (mnt_head_valid),
    .head_voq        (mnt_head_voq),
    .head_op         (mnt_head_op),
    .grant           (grant_mnt),
    .s2_valid        (s2_valid[MNT]),
    .s2_voq          (s2_voq[MNT]),
    .s3_valid        (s3_valid[MNT]),
    .s3_voq          (s3_voq[MNT]),
    .s4_valid        (s4_valid[MNT]),
    .s4_voq          (s4_voq[MNT]),
    .s5_valid        (s5_valid[MNT]),
    .s5_voq          (s5_voq[MNT]),
    .bus_word        (bus_word[MNT]),
    .hit_new         (hit_new[MNT]),
    .hit_mid         (hit_mid[MNT]),
    .hit_old         (hit_old[MNT]),
    .fwd             (fwd[MNT]),
    .fwd_word        (s5_word),
    .fwd_total       (s5_total),
    .h1_word         (h1_word),
    .h2_word         (h2_word),
    .s5_word         (s5_word[MNT]),
    .s5_total        (s5_total[MNT]),
    .s5_on_old       (s5_on_old[MNT]),
    .s5_set          (mnt_set),
    .res_valid       (res_valid),
    .res_op          (res_op),
    .res_kind        (res_kind),
    .res_voq         (res_voq),
    .res_bucket      (res_bucket),
    .res_head_bucket (res_head_bucket),
    .res_bytes       (res_bytes),
    .res_empty       (res_empty),
    .res_tag         (res_tag)
  );

  // Crossbar
  bank_xbar u_bank_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_slot_valid (enq_slot_valid),
    .enq_slot_voq   (enq_slot_voq),
    .enq_push_slot  (enq_push_slot),
    .deq_slot_valid (deq_slot_valid),
    .deq_slot_voq   (deq_slot_voq),
    .deq_push_slot  (deq_push_slot),
    .mnt_head_valid (mnt_head_valid),
    .mnt_head_voq   (mnt_head_voq),
    .mnt_head_op    (mnt_head_op),
    .grant_arr      (grant_arr),
    .grant_pair     (grant_pair),
    .pair_arr_first (pair_arr_first),
    .grant_deq      (grant_deq),
    .deq_pop        (deq_pop),
    .grant_mnt      (grant_mnt),
    .rd_req         (rd_req),
    .rd_voq         (rd_voq),
    .bank_word      (bank_word),
    .bus_word       (bus_word),
    .s2_valid       (s2_valid),
    .s2_voq         (s2_voq),
    .s3_valid       (s3_valid),
    .s3_voq         (s3_voq),
    .s4_valid       (s4_valid),
    .s4_voq         (s4_voq),
    .s5_valid       (s5_valid),
    .s5_voq         (s5_voq),
    .s5_word        (s5_word),
    .hit_new        (hit_new),
    .hit_mid        (hit_mid),
    .hit_old        (hit_old),
    .fwd            (fwd),
    .h1_word        (h1_word),
    .h2_word        (h2_word)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qstate_bank #(
      .BANK (b)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .rd_req     (rd_req),
      .rd_voq     (rd_voq),
      .rd_word    (bank_word[b]),
      .wr_req     (s5_valid),
      .wr_voq     (s5_voq),
      .wr_word    (s5_word),
      .clear_en   (clear_busy && rst_n),
      .clear_addr (clear_addr)
    );
  end

  // Wheel sets. Arrivals and rollbacks never reach S5 in the same cycle.
  assign wheel_set_valid = arr_set || mnt_set;
  assign wheel_set_voq = mnt_set ? s5_voq[MNT] : s5_voq[ARR];
  assign wheel_set_bucket = mnt_set ? s5_word[MNT][HEAD_TS_LSB + TS_W - 1 -: BUCKET_W] : arr_set_bucket;

  // On-chip fill, two cycles behind the write-back
  logic [2:0][DELTA_W-1:0] delta;
  logic [DELTA_W-1:0]      delta_sum_q;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (s5_valid[p]) begin
        delta[p] = {3'b000, s5_word[p][ONCHIP_LSB +: BYTES_W]} - {3'b000, s5_on_old[p]};
      end else begin
        delta[p] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_sum_q <= '0;
      fill <= '0;
    end else begin
      delta_sum_q <= delta[ARR] + delta[DEQ] + delta[MNT];
      fill <= fill + {{(FILL_W - DELTA_W){delta_sum_q[DELTA_W-1]}}, delta_sum_q};
    end
  end

  // Underflow counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_underflows <= '0;
    end else begin
      st_underflows <= st_underflows + 32'(arr_underflow) + 32'(deq_underflow);
    end
  end

  // Checks
  a_one_wheel_set: assert property (@(posedge clk) disable iff (!rst_n)
    !(arr_set && mnt_set));
  a_idle_in_clear: assert property (@(posedge clk) disable iff (!rst_n)
    !clear_busy || ((s5_valid == '0) && (rd_req == '0)));

endmodule
