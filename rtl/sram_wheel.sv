// Age wheel macro wrapper, 128 x 64 two-port with bit mask

module sram_wheel (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  sram2pm_128x64 u_cell (
    .clk        (clk),
    .rd_en_in   (rd_en),
    .rd_addr_in (rd_addr),
    .rd_out     (rd_data),
    .wr_en_in   (wr_en),
    .wr_addr_in (wr_addr),
    .wd_in      (wr_data),
    .w_mask_in  (wr_mask)
  );

endmodule
