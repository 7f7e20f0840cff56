// Static-select clock mux

module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no two-input mux, so the clocks pass one AND-OR cell and the
  // select is inverted beside it. Both cells are instantiated so that
  // synthesis keeps the clock path to a single cell.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
