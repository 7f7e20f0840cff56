// Reset synchronizer, asynchronous assertion and two-edge release

module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic sync_qn;

  // The kit flop has only an inverted output, so the first stage resets and
  // the second sets, which leaves no inverter between them.
  DFFASRHQNx1_ASAP7_75t_R u_first_cell (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_cell (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (sync_qn)
  );

  // Bypass in test mode so that the tester controls every reset directly.
  // The mux is instantiated because synthesis otherwise adds a consensus
  // term that lets the raw reset through in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_cell (
    .A1 (sync_qn),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
