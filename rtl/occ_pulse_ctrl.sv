// Capture pulse sequencer of an on-chip clock controller. It runs on the raw
// PLL clock without a reset: a high scan_en, or functional mode, holds it
// cleared. After scan_en falls and has passed the synchronizer, it waits four
// PLL cycles and then opens the PLL clock gate for one or two cycles.

module occ_pulse_ctrl (
  input  logic pll_clk,
  input  logic scan_en_sampled,
  input  logic test_mode,
  input  logic two_pulses,
  output logic pulse_en
);

  logic scan_en_sync;
  logic hold;
  logic [2:0] count;
  logic [2:0] count_next;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_scan_en_sync (
    .clk   (pll_clk),
    .rst_n (1'b1),
    .d     (scan_en_sampled),
    .q     (scan_en_sync)
  );

  assign hold = scan_en_sync || !test_mode;

  // The count stops at 7, so the gate stays shut until scan_en rises again.
  assign count_next = (count == 3'd7) ? count : count + 1'b1;

  // Count 4 opens the gate for the pulse at the next edge, count 5 for the
  // second pulse.
  always_ff @(posedge pll_clk) begin
    if (hold) begin
      count <= '0;
      pulse_en <= 1'b0;
    end else begin
      count <= count_next;
      pulse_en <= (count_next == 3'd4) || (count_next == 3'd5 && two_pulses);
    end
  end

endmodule
