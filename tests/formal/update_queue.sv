// Update queue of one wheel macro beside a changed copy, on the same pushes
// and sets. As in the block, every push carries a clear, and a set never
// names the VOQ of a push in the same cycle: both are registered off stage
// S5 of the queue state, where the arrival and maintenance pipes never hold
// one VOQ together (qstate_sets.sby).

module update_queue_same_ports #(
  parameter int DEPTH = 8,
  parameter int COUNT_W = $clog2(DEPTH + 2)
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_index,
  input  logic [4:0] push_clear_bucket,
  input  logic       push_set_valid,
  input  logic [4:0] push_set_bucket,
  input  logic       cancel_valid,
  input  logic [7:0] cancel_index,
  input  logic       head_take
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Outputs of both copies
  logic               head_valid [2];
  logic               head_set [2];
  logic [7:0]         head_index [2];
  logic [4:0]         head_bucket [2];
  logic [COUNT_W-1:0] count [2];

  es_update_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (push),
    .push_index        (push_index),
    .push_clear_valid  (1'b1),
    .push_clear_bucket (push_clear_bucket),
    .push_set_valid    (push_set_valid),
    .push_set_bucket   (push_set_bucket),
    .cancel_valid      (cancel_valid),
    .cancel_index      (cancel_index),
    .head_valid        (head_valid[0]),
    .head_set          (head_set[0]),
    .head_index        (head_index[0]),
    .head_bucket       (head_bucket[0]),
    .head_take         (head_take),
    .count             (count[0])
  );

  es_update_queue_changed #(
    .DEPTH (DEPTH)
  ) u_changed (
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (push),
    .push_index        (push_index),
    .push_clear_valid  (1'b1),
    .push_clear_bucket (push_clear_bucket),
    .push_set_valid    (push_set_valid),
    .push_set_bucket   (push_set_bucket),
    .cancel_valid      (cancel_valid),
    .cancel_index      (cancel_index),
    .head_valid        (head_valid[1]),
    .head_set          (head_set[1]),
    .head_index        (head_index[1]),
    .head_bucket       (head_bucket[1]),
    .head_take         (head_take),
    .count             (count[1])
  );

  // Reset first, then the block's rules
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(push && cancel_valid && (cancel_index == push_index)));
    assume (!head_take || head_valid[0]);
  end

  always_comb begin
    if (started && rst_n) begin
      a_valid: assert (head_valid[0] == head_valid[1]);
      a_count: assert (count[0] == count[1]);
      if (head_valid[0]) begin
        a_set: assert (head_set[0] == head_set[1]);
        a_index: assert (head_index[0] == head_index[1]);
        a_bucket: assert (head_bucket[0] == head_bucket[1]);
      end
    end
  end

endmodule
