// Asynchronous FIFO with Gray-coded pointers and a first-word-fall-through
// read side. Each side keeps a binary pointer one bit wider than the address
// and passes its Gray form through a two-stage synchronizer to the other side.
// Both ready and valid are forced low while their own side is in reset, so no
// transfer is taken in the cycle between a reset's assertion and the edge that
// clears the pointers.

module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic             full;
  logic             empty;
  logic             wr_take;
  logic             rd_take;

  // Write side
  assign full = (wr_gray == {~rd_gray_at_wr[PTR_W-1:PTR_W-2], rd_gray_at_wr[PTR_W-3:0]});
  assign wr_ready = wr_rst_n & ~full;
  assign wr_take = wr_valid & wr_ready;
  assign wr_bin_next = wr_bin + PTR_W'(1);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side
  assign empty = (rd_gray == wr_gray_at_rd);
  assign rd_valid = rd_rst_n & ~empty;
  assign rd_take = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + PTR_W'(1);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    sync_bit u_rd_ptr_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );

    sync_bit u_wr_ptr_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

endmodule
