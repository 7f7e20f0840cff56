// Queue-state memory: one two-port 128x64 macro

module sram_qstate
  import kqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rd_en,
  input  logic [BANK_ADDR_W-1:0] rd_addr,
  output logic [63:0]            rd_data,
  input  logic                   wr_en,
  input  logic [BANK_ADDR_W-1:0] wr_addr,
  input  logic [63:0]            wr_data
);

  sram2p_128x64 u_cell (
    .clk        (clk),
    .rd_en_in   (rd_en),
    .rd_addr_in (rd_addr),
    .rd_out     (rd_data),
    .wr_en_in   (wr_en),
    .wr_addr_in (wr_addr),
    .wd_in      (wr_data)
  );

endmodule
