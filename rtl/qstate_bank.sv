// One queue-state bank. Each port takes the pipe that addresses this bank in
// the cycle, and the write port takes the clear while it runs.

module qstate_bank
  import kqm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [2:0]             rd_req,
  input  logic [2:0][VOQ_W-1:0]  rd_voq,
  output logic [63:0]            rd_word,

  input  logic [2:0]             wr_req,
  input  logic [2:0][VOQ_W-1:0]  wr_voq,
  input  logic [2:0][63:0]       wr_word,

  input  logic                   clear_en,
  input  logic [BANK_ADDR_W-1:0] clear_addr
);

  localparam int BANK_W = VOQ_W - BANK_ADDR_W;

  logic [2:0]             rd_hit;
  logic [2:0]             wr_hit;
  logic                   rd_en;
  logic [BANK_ADDR_W-1:0] rd_addr;
  logic                   wr_en;
  logic [BANK_ADDR_W-1:0] wr_addr;
  logic [63:0]            wr_data;
  logic [BANK_ADDR_W-1:0] pipe_wr_addr;
  logic [63:0]            pipe_wr_data;

  // Port selection
  always_comb begin
    rd_addr = '0;
    pipe_wr_addr = '0;
    pipe_wr_data = '0;
    for (int p = 0; p < 3; p++) begin
      rd_hit[p] = rd_req[p] && (rd_voq[p][BANK_W-1:0] == BANK_W'(BANK));
      wr_hit[p] = wr_req[p] && (wr_voq[p][BANK_W-1:0] == BANK_W'(BANK));
      rd_addr = rd_addr | ({BANK_ADDR_W{rd_hit[p]}} & rd_voq[p][VOQ_W-1:BANK_W]);
      pipe_wr_addr = pipe_wr_addr | ({BANK_ADDR_W{wr_hit[p]}} & wr_voq[p][VOQ_W-1:BANK_W]);
      pipe_wr_data = pipe_wr_data | ({64{wr_hit[p]}} & wr_word[p]);
    end
  end

  assign rd_en = rd_hit != '0;
  assign wr_en = clear_en || (wr_hit != '0);
  assign wr_addr = clear_en ? clear_addr : pipe_wr_addr;
  assign wr_data = clear_en ? '0 : pipe_wr_data;

  sram_qstate u_sram (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_word),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // One read and one write a cycle
  a_one_read: assert property (@(posedge clk) disable iff (!rst_n)
    (rd_hit & (rd_hit - 3'd1)) == '0);
  a_one_write: assert property (@(posedge clk) disable iff (!rst_n)
    ((wr_hit & (wr_hit - 3'd1)) == '0) && !(clear_en && (wr_hit != '0)));

endmodule
