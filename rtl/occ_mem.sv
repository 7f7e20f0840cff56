// Clock controller B of the memory domain. In functional mode the PLL clock passes
// the output mux. In test mode the output is the OR of scan_clk, gated by
// scan_en, and the PLL clock, gated open for the one or two capture pulses
// that the control register asks for.

module occ_mem (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic cfg_si,
  output logic cfg_so,
  output logic clk_out
);

  logic scan_en_sampled;
  logic cfg_q;
  logic pulse_en;
  logic scan_gclk;
  logic pll_gclk;
  logic test_clk;

  // scan_en sampled while scan_clk is low
  clk_latch u_scan_en_latch (
    .clk (scan_clk),
    .d   (scan_en),
    .q   (scan_en_sampled)
  );

  // Control register, bit 0 asks for two pulses. It has no reset, because
  // it is loaded through the scan chain before every capture.
  always_ff @(posedge scan_clk) begin
    if (test_mode && scan_en) begin
      cfg_q <= cfg_si;
    end
  end

  assign cfg_so = cfg_q;

  occ_pulse_ctrl u_pulse_ctrl (
    .pll_clk         (pll_clk),
    .scan_en_sampled (scan_en_sampled),
    .test_mode       (test_mode),
    .two_pulses      (cfg_q),
    .pulse_en        (pulse_en)
  );

  // Gated clocks
  clk_gate u_scan_gate (
    .clk     (scan_clk),
    .en      (scan_en),
    .test_en (1'b0),
    .gclk    (scan_gclk)
  );

  clk_gate u_pll_gate (
    .clk     (pll_clk),
    .en      (pulse_en),
    .test_en (1'b0),
    .gclk    (pll_gclk)
  );

  clk_or u_test_or (
    .a (scan_gclk),
    .b (pll_gclk),
    .y (test_clk)
  );

  // test_mode is static for a whole session, so this mux never switches
  // under a running clock.
  clk_mux u_out_mux (
    .clk0    (pll_clk),
    .clk1    (test_clk),
    .sel     (test_mode),
    .clk_out (clk_out)
  );

endmodule
