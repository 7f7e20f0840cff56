// Token buckets beside a changed copy, on the same settings and spends

module token_buckets_same_ready (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [8*16-1:0] cfg_token_rate,
  input  logic [8*24-1:0] cfg_token_depth,
  input  logic           spend_valid,
  input  logic [2:0]     spend_channel,
  input  logic [11:0]    spend_bytes
);

  logic       started = 1'b0;
  logic [7:0] ready;
  logic [7:0] changed_ready;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  ee_token_buckets u_buckets (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_token_rate  (cfg_token_rate),
    .cfg_token_depth (cfg_token_depth),
    .spend_valid     (spend_valid),
    .spend_channel   (spend_channel),
    .spend_bytes     (spend_bytes),
    .ready           (ready)
  );

  ee_token_buckets_changed u_changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_token_rate  (cfg_token_rate),
    .cfg_token_depth (cfg_token_depth),
    .spend_valid     (spend_valid),
    .spend_channel   (spend_channel),
    .spend_bytes     (spend_bytes),
    .ready           (changed_ready)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Equal token counts make the proof inductive.
  always @(posedge clk) begin
    if (started) begin
      a_same_ready: assert (ready == changed_ready);
      for (int p = 0; p < 8; p++) begin
        assert (u_buckets.tokens[p] == u_changed.tokens[p]);
      end
    end
  end

endmodule
