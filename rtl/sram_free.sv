// Free-page bitmap memory, one single-port 256x64 macro

module sram_free (
  input  logic        clk,
  input  logic        en,
  input  logic [7:0]  addr,
  input  logic        we,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_cell (
    .clk     (clk),
    .ce_in   (en),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
