// Arrival, dequeue and maintenance queues of the queue state around the bank
// arbiter, with a second arbiter that carries one change

module dequeue_queue_env
  import kqm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_end,
  input  logic             enq_valid,
  input  logic [63:0]      enq_desc,
  input  logic             deq_valid,
  input  logic [47:0]      deq_event,
  input  logic             mnt_valid,
  input  mnt_op_e          mnt_op,
  input  logic [VOQ_W-1:0] mnt_voq,
  output logic             mnt_ready,
  output logic [4:0]       deq_slot_valid,
  output logic             grants_differ
);

  // The bank clear after reset, of any length
  logic clear_busy;
  logic open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_end) begin
      clear_busy <= 1'b0;
    end
  end

  assign open_next = !clear_busy || clear_end;

  // Pipes, wired as in qstate_core. Bank words are left at zero, since
  // no grant depends on them.
  logic                  enq_ready;
  logic [1:0]            enq_slot_valid;
  logic [1:0][VOQ_W-1:0] enq_slot_voq;
  logic [1:0]            enq_push_slot;
  logic [4:0][VOQ_W-1:0] deq_slot_voq;
  logic [4:0]            deq_push_slot;
  logic [4:0]            deq_pop;
  logic [LEN_W-1:0]      deq_pop_bytes;
  logic [TS_W-1:0]       deq_pop_ts;
  logic                  deq_backlog_next;
  logic                  mnt_head_valid;
  logic [VOQ_W-1:0]      mnt_head_voq;
  mnt_op_e               mnt_head_op;
  logic                  grant_arr;
  logic                  grant_pair;
  logic                  pair_arr_first;
  logic                  grant_deq;
  logic [VOQ_W-1:0]      deq_voq;
  logic                  grant_mnt;

  enq_pipe u_enq_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .now_bucket       ('0),
    .open_next        (open_next),
    .deq_backlog_next (deq_backlog_next),
    .enq_valid        (enq_valid),
    .enq_desc         (enq_desc),
    .enq_ready        (enq_ready),
    .slot_valid       (enq_slot_valid),
    .slot_voq         (enq_slot_voq),
    .push_slot        (enq_push_slot),
    .grant            (grant_arr),
    .pair             (grant_pair),
    .pair_arr_first   (pair_arr_first),
    .pair_bytes       (deq_pop_bytes),
    .pair_ts          (deq_pop_ts),
    .cfg_limit        ('0),
    .cfg_rate         ('0),
    .s2_valid         (),
    .s2_voq           (),
    .s3_valid         (),
    .s3_voq           (),
    .s4_valid         (),
    .s4_voq           (),
    .s5_valid         (),
    .s5_voq           (),
    .bus_word         ('0),
    .hit_new          ('0),
    .hit_mid          ('0),
    .hit_old          ('0),
    .fwd              ('0),
    .fwd_word         ('0),
    .fwd_total        ('0),
    .h1_word          ('0),
    .h2_word          ('0),
    .s5_word          (),
    .s5_total         (),
    .s5_on_old        (),
    .s5_underflow     (),
    .s5_set           (),
    .s5_set_bucket    (),
    .verdict_valid    (),
    .verdict_data     (),
    .st_drops         ()
  );

  deq_pipe u_deq_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .now_bucket      ('0),
    .stat_rst_n      (rst_n),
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
    .s2_valid        (),
    .s2_voq          (),
    .s3_valid        (),
    .s3_voq          (),
    .s4_valid        (),
    .s4_voq          (),
    .s5_valid        (),
    .s5_voq          (),
    .bus_word        ('0),
    .hit_new         ('0),
    .hit_mid         ('0),
    .hit_old         ('0),
    .fwd             ('0),
    .fwd_word        ('0),
    .fwd_total       ('0),
    .h1_word         ('0),
    .h2_word         ('0),
    .s5_word         (),
    .s5_total        (),
    .s5_on_old       (),
    .s5_underflow    (),
    .st_deq_discards ()
  );

  qs_mnt_pipe u_mnt_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .open_next       (open_next),
    .mnt_valid       (mnt_valid),
    .mnt_ready       (mnt_ready),
    .mnt_op          (mnt_op),
    .mnt_voq         (mnt_voq),
    .mnt_bucket      ('0),
    .mnt_bytes       ('0),
    .mnt_tag         ('0),
    .now_bucket      ('0),
    .head_valid      (mnt_head_valid),
    .head_voq        (mnt_head_voq),
    .head_op         (mnt_head_op),
    .grant           (grant_mnt),
    .s2_valid        (),
    .s2_voq          (),
    .s3_valid        (),
    .s3_voq          (),
    .s4_valid        (),
    .s4_voq          (),
    .s5_valid        (),
    .s5_voq          (),
    .bus_word        ('0),
    .hit_new         ('0),
    .hit_mid         ('0),
    .hit_old         ('0),
    .fwd             ('0),
    .fwd_word        ('0),
    .fwd_total       ('0),
    .h1_word         ('0),
    .h2_word         ('0),
    .s5_word         (),
    .s5_total        (),
    .s5_on_old       (),
    .s5_set          (),
    .res_valid       (),
    .res_op          (),
    .res_kind        (),
    .res_voq         (),
    .res_bucket      (),
    .res_head_bucket (),
    .res_bytes       (),
    .res_empty       (),
    .res_tag         ()
  );

  // Arbiter that drives the pipes
  qs_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_slot_valid (enq_slot_valid),
    .enq_slot_voq   (enq_slot_voq),
    .enq_push_slot  (enq_push_slot),
    .deq_slot_valid (deq_slot_valid),
    .deq_slot_voq   (deq_slot_voq),
    .deq_push_slot  (deq_push_slot),
    .mnt_valid      (mnt_head_valid),
    .mnt_bank       (mnt_head_voq[2:0]),
    .mnt_op         (mnt_head_op),
    .grant_arr      (grant_arr),
    .grant_pair     (grant_pair),
    .pair_arr_first (pair_arr_first),
    .grant_deq      (grant_deq),
    .deq_pop        (deq_pop),
    .deq_voq        (deq_voq),
    .grant_mnt      (grant_mnt)
  );

  // Changed arbiter, fed the same queues
  logic             changed_grant_arr;
  logic             changed_grant_pair;
  logic             changed_pair_arr_first;
  logic             changed_grant_deq;
  logic [4:0]       changed_deq_pop;
  logic [VOQ_W-1:0] changed_deq_voq;
  logic             changed_grant_mnt;

  qs_arbiter_changed u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_slot_valid (enq_slot_valid),
    .enq_slot_voq   (enq_slot_voq),
    .enq_push_slot  (enq_push_slot),
    .deq_slot_valid (deq_slot_valid),
    .deq_slot_voq   (deq_slot_voq),
    .deq_push_slot  (deq_push_slot),
    .mnt_valid      (mnt_head_valid),
    .mnt_bank       (mnt_head_voq[2:0]),
    .mnt_op         (mnt_head_op),
    .grant_arr      (changed_grant_arr),
    .grant_pair     (changed_grant_pair),
    .pair_arr_first (changed_pair_arr_first),
    .grant_deq      (changed_grant_deq),
    .deq_pop        (changed_deq_pop),
    .deq_voq        (changed_deq_voq),
    .grant_mnt      (changed_grant_mnt)
  );

  // The crossbar reads deq_voq only for a granted dequeue.
  assign grants_differ = (grant_arr != changed_grant_arr)
                      || (grant_pair != changed_grant_pair)
                      || (pair_arr_first != changed_pair_arr_first)
                      || (grant_deq != changed_grant_deq)
                      || (deq_pop != changed_deq_pop)
                      || (grant_mnt != changed_grant_mnt)
                      || (grant_deq && (deq_voq != changed_deq_voq));

endmodule

// Same grants from both arbiters in every cycle after the first reset, for
// any traffic, maintenance operations, resets and clear length
module dequeue_queue_same_grants
  import kqm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_end,
  input  logic             enq_valid,
  input  logic [63:0]      enq_desc,
  input  logic             deq_valid,
  input  logic [47:0]      deq_event,
  input  logic             mnt_valid,
  input  mnt_op_e          mnt_op,
  input  logic [VOQ_W-1:0] mnt_voq
);

  logic       started = 1'b0;
  logic       mnt_ready;
  logic [4:0] deq_slot_valid;
  logic       grants_differ;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  dequeue_queue_env u_env (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_end      (clear_end),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .deq_valid      (deq_valid),
    .deq_event      (deq_event),
    .mnt_valid      (mnt_valid),
    .mnt_op         (mnt_op),
    .mnt_voq        (mnt_voq),
    .mnt_ready      (mnt_ready),
    .deq_slot_valid (deq_slot_valid),
    .grants_differ  (grants_differ)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      a_same_grants: assert (!grants_differ);
    end
  end

endmodule

// The fifth dequeue entry in use, with maintenance operations issued for
// every VOQ in turn as a sweep issues them
module dequeue_queue_fifth_entry
  import kqm_pkg::*;
(
  input  logic        clk,
  input  logic        clear_end,
  input  logic        enq_valid,
  input  logic [63:0] enq_desc,
  input  logic        deq_valid,
  input  logic [47:0] deq_event
);

  logic             rst_n = 1'b0;
  logic [VOQ_W-1:0] sweep_voq;
  logic             mnt_ready;
  logic [4:0]       deq_slot_valid;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_voq <= '0;
    end else if (mnt_ready) begin
      sweep_voq <= sweep_voq + VOQ_W'(1);
    end
  end

  dequeue_queue_env u_env (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_end      (clear_end),
    .enq_valid      (enq_valid),
    .enq_desc       (enq_desc),
    .deq_valid      (deq_valid),
    .deq_event      (deq_event),
    .mnt_valid      (1'b1),
    .mnt_op         (MNT_SWEEP),
    .mnt_voq        (sweep_voq),
    .mnt_ready      (mnt_ready),
    .deq_slot_valid (deq_slot_valid),
    .grants_differ  ()
  );

  always @(posedge clk) begin
    if (rst_n) begin
      c_fifth_entry: cover (deq_slot_valid[4]);
    end
  end

endmodule
