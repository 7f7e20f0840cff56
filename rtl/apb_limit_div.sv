// Byte-limit divider, floor(bound / rate) one quotient bit a cycle, capped

module apb_limit_div
  import kqm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [31:0]        bound,
  input  logic [RATE_W-1:0]  rate,
  output logic               busy,
  output logic [LIMIT_W-1:0] limit
);

  logic [31:0]       dividend;
  logic [31:0]       quotient;
  logic [RATE_W-1:0] remainder;
  logic [RATE_W-1:0] divisor;
  logic [5:0]        steps;
  logic [RATE_W:0]   shifted;
  logic              fits;

  assign shifted = {remainder, dividend[31]};
  assign fits = shifted >= {1'b0, divisor};

  // A start wins over the reset, because the setup phase of the first access
  // after presetn meets the last edge of the synchronized reset.
  always_ff @(posedge clk) begin
    if (start) begin
      busy <= 1'b1;
      steps <= 6'd32;
    end else if (!rst_n) begin
      busy <= 1'b0;
      steps <= '0;
    end else if (busy) begin
      steps <= steps - 1'b1;
      if (steps == 6'd1) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend <= bound;
      divisor <= rate;
      remainder <= '0;
      quotient <= '0;
    end else if (busy) begin
      dividend <= {dividend[30:0], 1'b0};
      remainder <= fits ? RATE_W'(shifted - {1'b0, divisor}) : shifted[RATE_W-1:0];
      quotient <= {quotient[30:0], fits};
    end
  end

  // A zero rate divides to all ones, which the cap then takes.
  assign limit = (quotient > 32'(LIMIT_CAP)) ? LIMIT_W'(LIMIT_CAP) : quotient[LIMIT_W-1:0];

endmodule
