// Token buckets of the eight pseudo-channels

module ee_token_buckets (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [8*16-1:0] cfg_token_rate,
  input  logic [8*24-1:0] cfg_token_depth,
  input  logic          spend_valid,
  input  logic [2:0]    spend_channel,
  input  logic [11:0]   spend_bytes,
  output logic [7:0]    ready
);

  // Tokens are counted in 1/256 byte, so a full 24-bit depth needs 32 bits.
  logic [31:0] tokens [8];

  for (genvar p = 0; p < 8; p++) begin : g_bucket
    logic [33:0] level;
    logic [33:0] spend;
    logic [33:0] cap;
    logic [31:0] level_next;

    assign cap = {2'b00, cfg_token_depth[24*p +: 24], 8'h00};
    assign spend = (spend_valid && spend_channel == 3'(p)) ? {14'b0, spend_bytes, 8'h00} : 34'd0;

    // Add the rate and take the spend in one sum, then clamp to [0, depth].
    assign level = {2'b00, tokens[p]} + {18'b0, cfg_token_rate[16*p +: 16]} - spend;

    always_comb begin
      if (level[33]) begin
        level_next = '0;
      end else if (level > cap) begin
        level_next = cap[31:0];
      end else begin
        level_next = level[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tokens[p] <= '0;
      end else begin
        tokens[p] <= level_next;
      end
    end

    // At least 2,048 bytes of tokens
    assign ready[p] = |tokens[p][31:19];
  end

endmodule
