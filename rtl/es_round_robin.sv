// Round-robin arbiter, the last winner going to the back

module es_round_robin #(
  parameter int WIDTH = 4,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   req,
  input  logic               advance,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  // Requests above the last winner go first
  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] any_first;
  logic upper_found;

  es_find_first #(
    .WIDTH (WIDTH)
  ) u_upper (
    .req   (req & above_q),
    .first (upper_first),
    .found (upper_found)
  );

  es_find_first #(
    .WIDTH (WIDTH)
  ) u_any (
    .req   (req),
    .first (any_first),
    .found (found)
  );

  assign grant = upper_found ? upper_first : any_first;

  es_encode #(
    .WIDTH (WIDTH)
  ) u_index (
    .onehot (grant),
    .index  (index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && found) begin
      above_q <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
