// Bus crossing by a four-phase request and acknowledge. The source loads a
// held copy of its bus and raises the request; the destination, on seeing
// the request through its synchronizer, captures the whole held copy in one
// edge and acknowledges. The held copy changes only after the acknowledge has
// fallen again, so the destination never sees a mix of two loads. Neither
// wide register has a reset on the source side, so a source reset in the
// middle of a capture cannot tear the bus.

module cdc_bus #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  // Source side
  logic             req_q;
  logic             ack_at_src;
  logic             load;
  logic             held_clk;
  logic [WIDTH-1:0] held;

  assign src_busy = req_q || ack_at_src;
  assign load = src_start && !src_busy;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (load) begin
      req_q <= 1'b1;
    end else if (ack_at_src) begin
      req_q <= 1'b0;
    end
  end

  clk_gate u_held_gate (
    .clk     (src_clk),
    .en      (load),
    .test_en (1'b0),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  // Destination side
  logic req_at_dst;
  logic ack_q;
  logic dst_en;
  logic dst_gclk;

  sync_bit u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .q     (req_at_dst)
  );

  assign dst_update = req_at_dst && !ack_q;
  assign dst_en = dst_update || !dst_rst_n;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_at_dst;
    end
  end

  clk_gate u_dst_gate (
    .clk     (dst_clk),
    .en      (dst_en),
    .test_en (1'b0),
    .gclk    (dst_gclk)
  );

  always_ff @(posedge dst_gclk) begin
    if (!dst_rst_n) begin
      dst_data <= RESET_VALUE;
    end else begin
      dst_data <= held;
    end
  end

  sync_bit u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_at_src)
  );

endmodule
