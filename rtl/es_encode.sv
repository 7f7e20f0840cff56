// Index of the set bit of a one-hot vector

module es_encode #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

endmodule
