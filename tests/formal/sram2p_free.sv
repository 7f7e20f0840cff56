// Queue-state macro with free read data, for proofs of control alone

module sram2p_128x64 (
  input  logic        clk,
  input  logic        rd_en_in,
  input  logic [6:0]  rd_addr_in,
  output logic [63:0] rd_out,
  input  logic        wr_en_in,
  input  logic [6:0]  wr_addr_in,
  input  logic [63:0] wd_in
);

  (* anyseq *) logic [63:0] any_word;

  always_ff @(posedge clk) begin
    rd_out <= any_word;
  end

endmodule
