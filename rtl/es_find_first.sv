// Lowest set bit as a one-hot vector, with a log-depth prefix OR

module es_find_first #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] req,
  output logic [WIDTH-1:0] first,
  output logic             found
);

  // OR of all bits below each position
  logic [WIDTH-1:0] below;

  always_comb begin
    below = req << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign first = req & ~below;
  assign found = |req;

endmodule
