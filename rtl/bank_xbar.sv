// Bank crossbar of the three pipes (arrival, dequeue, maintenance).
// It grants the banks at S1, returns each bank bus to the pipe that read it at
// S2, and steers the read-modify-write bypass. A pipe at S2 compares its VOQ
// with every access in S3 to S5 and in the two-row commit history behind S5,
// so the bypass selects reach S3 and S4 as plain registers.

module bank_xbar
  import kqm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Queues
  input  logic [1:0]                   enq_slot_valid,
  input  logic [1:0][VOQ_W-1:0]        enq_slot_voq,
  input  logic [1:0]                   enq_push_slot,
  input  logic [4:0]                   deq_slot_valid,
  input  logic [4:0][VOQ_W-1:0]        deq_slot_voq,
  input  logic [4:0]                   deq_push_slot,
  input  logic                         mnt_head_valid,
  input  logic [VOQ_W-1:0]             mnt_head_voq,
  input  mnt_op_e                      mnt_head_op,

  output logic                         grant_arr,
  output logic                         grant_pair,
  output logic                         pair_arr_first,
  output logic                         grant_deq,
  output logic [4:0]                   deq_pop,
  output logic                         grant_mnt,

  // Bank reads at S1, bank buses at S2
  output logic [2:0]                   rd_req,
  output logic [2:0][VOQ_W-1:0]        rd_voq,
  input  logic [BANKS-1:0][63:0]       bank_word,
  output logic [2:0][63:0]             bus_word,

  // Accesses in flight, one per pipe and stage
  input  logic [2:0]                   s2_valid,
  input  logic [2:0][VOQ_W-1:0]        s2_voq,
  input  logic [2:0]                   s3_valid,
  input  logic [2:0][VOQ_W-1:0]        s3_voq,
  input  logic [2:0]                   s4_valid,
  input  logic [2:0][VOQ_W-1:0]        s4_voq,
  input  logic [2:0]                   s5_valid,
  input  logic [2:0][VOQ_W-1:0]        s5_voq,
  input  logic [2:0][63:0]             s5_word,

  // Bypass selects per pipe, and the commit history
  output logic [2:0][2:0]              hit_new,
  output logic [2:0][2:0]              hit_mid,
  output logic [2:0][2:0]              hit_old,
  output logic [2:0][2:0]              fwd,
  output logic [2:0][63:0]             h1_word,
  output logic [2:0][63:0]             h2_word
);

  localparam int ARR = 0;
  localparam int DEQ = 1;
  localparam int MNT = 2;
  localparam int BANK_W = VOQ_W - BANK_ADDR_W;

  // Arbitration
  logic [VOQ_W-1:0] deq_voq;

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
    .mnt_bank       (mnt_head_voq[BANK_W-1:0]),
    .mnt_op         (mnt_head_op),
    .grant_arr      (grant_arr),
    .grant_pair     (grant_pair),
    .pair_arr_first (pair_arr_first),
    .grant_deq      (grant_deq),
    .deq_pop        (deq_pop),
    .deq_voq        (deq_voq),
    .grant_mnt      (grant_mnt)
  );

  // Reads. A paired dequeue rides in the arrival pipe.
  assign rd_req[ARR] = grant_arr;
  assign rd_req[DEQ] = grant_deq;
  assign rd_req[MNT] = grant_mnt;
  assign rd_voq[ARR] = enq_slot_voq[0];
  assign rd_voq[DEQ] = deq_voq;
  assign rd_voq[MNT] = mnt_head_voq;

  // Bank buses
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      bus_word[p] = bank_word[s2_voq[p][BANK_W-1:0]];
    end
  end

  // Commit history of the two cycles after S5. The second row needs no tag,
  // because its match is found a cycle earlier in the first.
  logic [2:0]              h1_valid_q;
  logic [2:0][VOQ_W-1:0]   h1_voq_q;
  logic [2:0][63:0]        h1_word_q;
  logic [2:0][63:0]        h2_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid_q <= '0;
    end else begin
      h1_valid_q <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_voq_q <= s5_voq;
    h1_word_q <= s5_word;
    h2_word_q <= h1_word_q;
  end

  assign h1_word = h1_word_q;
  assign h2_word = h2_word_q;

  // Bypass selects. Seen from S2, the access now in S3 will be in S5 when
  // this one reaches S4; those in S4, S5 and H1 will be in S5, H1 and H2
  // when it reaches S3.
  logic [2:0][2:0] fwd_early_q;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 3; x++) begin
      for (int y = 0; y < 3; y++) begin
        fwd_early_q[x][y] <= s2_valid[x] && s3_valid[y] && (s3_voq[y] == s2_voq[x]);
        hit_new[x][y] <= s2_valid[x] && s4_valid[y] && (s4_voq[y] == s2_voq[x]);
        hit_mid[x][y] <= s2_valid[x] && s5_valid[y] && (s5_voq[y] == s2_voq[x]);
        hit_old[x][y] <= s2_valid[x] && h1_valid_q[y] && (h1_voq_q[y] == s2_voq[x]);
      end
    end
    fwd <= fwd_early_q;
  end

  // Pipes of one stage never share a VOQ
  for (genvar x = 0; x < 3; x++) begin : g_check
    a_one_new: assert property (@(posedge clk) disable iff (!rst_n)
      (hit_new[x] & (hit_new[x] - 3'd1)) == '0);
    a_one_mid: assert property (@(posedge clk) disable iff (!rst_n)
      (hit_mid[x] & (hit_mid[x] - 3'd1)) == '0);
    a_one_old: assert property (@(posedge clk) disable iff (!rst_n)
      (hit_old[x] & (hit_old[x] - 3'd1)) == '0);
    a_one_fwd: assert property (@(posedge clk) disable iff (!rst_n)
      (fwd[x] & (fwd[x] - 3'd1)) == '0);
  end

endmodule
