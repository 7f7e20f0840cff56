// Queue word of one pipe from the bank bus to the decision stage.
// S3 replaces the word read from the bank with the newest write of the three
// cycles that the read could not see. S4 takes the word that the decision
// stage produced in the cycle before instead, when the VOQ is the same, so
// that back-to-back accesses to one VOQ need no stall.

module qs_rmw
  import kqm_pkg::*;
(
  input  logic                    clk,
  input  logic [63:0]             bus_word,

  input  logic [2:0]              hit_new,
  input  logic [2:0]              hit_mid,
  input  logic [2:0]              hit_old,
  input  logic [2:0]              fwd,

  input  logic [2:0][63:0]        s5_word,
  input  logic [2:0][BYTES_W:0]   s5_total,
  input  logic [2:0][63:0]        h1_word,
  input  logic [2:0][63:0]        h2_word,

  output logic [63:0]             work_word,
  output logic [BYTES_W:0]        work_total
);

  logic [63:0]      bank_word_q;
  logic [63:0]      new_word;
  logic [63:0]      mid_word;
  logic [63:0]      old_word;
  logic [63:0]      merged_word;
  logic [BYTES_W:0] merged_total;
  logic [63:0]      s4_word_q;
  logic [BYTES_W:0] s4_total_q;
  logic [63:0]      fwd_word;
  logic [BYTES_W:0] fwd_total;

  // Bank bus register
  always_ff @(posedge clk) begin
    bank_word_q <= bus_word;
  end

  // Commit history, newest first. Pipes of one stage use different banks, so
  // at most one pipe matches in each row.
  always_comb begin
    new_word = '0;
    mid_word = '0;
    old_word = '0;
    for (int p = 0; p < 3; p++) begin
      new_word = new_word | ({64{hit_new[p]}} & s5_word[p]);
      mid_word = mid_word | ({64{hit_mid[p]}} & h1_word[p]);
      old_word = old_word | ({64{hit_old[p]}} & h2_word[p]);
    end
  end

  always_comb begin
    if (hit_new != '0) begin
      merged_word = new_word;
    end else if (hit_mid != '0) begin
      merged_word = mid_word;
    end else if (hit_old != '0) begin
      merged_word = old_word;
    end else begin
      merged_word = bank_word_q;
    end
  end

  assign merged_total = {1'b0, merged_word[ONCHIP_LSB +: BYTES_W]}
                      + {1'b0, merged_word[OFFCHIP_LSB +: BYTES_W]};

  always_ff @(posedge clk) begin
    s4_word_q <= merged_word;
    s4_total_q <= merged_total;
  end

  // Decision-stage forwarding
  always_comb begin
    fwd_word = '0;
    fwd_total = '0;
    for (int p = 0; p < 3; p++) begin
      fwd_word = fwd_word | ({64{fwd[p]}} & s5_word[p]);
      fwd_total = fwd_total | ({(BYTES_W + 1){fwd[p]}} & s5_total[p]);
    end
  end

  assign work_word = (fwd != '0) ? fwd_word : s4_word_q;
  assign work_total = (fwd != '0) ? fwd_total : s4_total_q;

endmodule
