// Configuration crossing to the core beside a changed copy, on the same
// writes. Both resets come from presetn through synchronizers, modelled here
// as they behave in functional mode: asserted at once, released at the
// second edge of their own clock. presetn stays low until the source clock
// has had an edge inside it and the destination clock three more, and the
// destination clock has at least two edges between two source edges, as
// clk_core has against pclk. The 100 ns minimum gives nine pclk and 90
// clk_core edges.

module core_config_same_ports #(
  parameter int WIDTH = 1 + 4 + 32 + 8 * 16 + 8 * 24
) (
  input  logic             step,
  input  logic             src_clk,
  input  logic             dst_clk,
  input  logic             presetn,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data
);

  // Reset synchronizers
  logic [1:0] src_sync = 2'b00;
  logic [1:0] dst_sync = 2'b00;
  logic       src_rst_n;
  logic       dst_rst_n;

  always_ff @(posedge src_clk or negedge presetn) begin
    if (!presetn) begin
      src_sync <= 2'b00;
    end else begin
      src_sync <= {src_sync[0], 1'b1};
    end
  end

  always_ff @(posedge dst_clk or negedge presetn) begin
    if (!presetn) begin
      dst_sync <= 2'b00;
    end else begin
      dst_sync <= {dst_sync[0], 1'b1};
    end
  end

  assign src_rst_n = src_sync[1];
  assign dst_rst_n = dst_sync[1];

  // Edges seen, counted in every step of the proof. The script turns the
  // flip-flops on step into ones on the proof's own clock.
  logic       started = 1'b0;
  logic       src_prev = 1'b0;
  logic       dst_prev = 1'b0;
  logic       presetn_prev = 1'b0;
  logic [1:0] dst_since_src = 2'd0;
  logic       src_cleared = 1'b0;
  logic [1:0] dst_after_clear = 2'd0;
  logic       src_rise;
  logic       dst_rise;

  assign src_rise = src_clk && !src_prev;
  assign dst_rise = dst_clk && !dst_prev;

  always_ff @(posedge step) begin
    started <= 1'b1;
    src_prev <= src_clk;
    dst_prev <= dst_clk;
    presetn_prev <= presetn;
    if (src_rise) begin
      dst_since_src <= 2'd0;
    end else if (dst_rise && dst_since_src != 2'd2) begin
      dst_since_src <= dst_since_src + 2'd1;
    end
    if (presetn || presetn_prev) begin
      src_cleared <= 1'b0;
      dst_after_clear <= 2'd0;
    end else begin
      if (src_rise) begin
        src_cleared <= 1'b1;
      end
      if (dst_rise && src_cleared && dst_after_clear != 2'd3) begin
        dst_after_clear <= dst_after_clear + 2'd1;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!presetn);
      assume (!src_clk && !dst_clk);
    end
    if (src_rise) begin
      assume (dst_since_src == 2'd2 && !dst_rise);
    end
    if (presetn && !presetn_prev) begin
      assume (dst_after_clear == 2'd3);
    end
  end

  // Both copies
  logic             src_busy [2];
  logic [WIDTH-1:0] dst_data [2];
  logic             dst_update [2];

  cdc_bus #(
    .WIDTH       (WIDTH),
    .RESET_VALUE ('0)
  ) u_bus (
    .src_clk    (src_clk),
    .src_rst_n  (src_rst_n),
    .src_start  (src_start),
    .src_data   (src_data),
    .src_busy   (src_busy[0]),
    .dst_clk    (dst_clk),
    .dst_rst_n  (dst_rst_n),
    .dst_data   (dst_data[0]),
    .dst_update (dst_update[0])
  );

  cdc_bus_changed #(
    .WIDTH       (WIDTH),
    .RESET_VALUE ('0)
  ) u_changed (
    .src_clk    (src_clk),
    .src_rst_n  (src_rst_n),
    .src_start  (src_start),
    .src_data   (src_data),
    .src_busy   (src_busy[1]),
    .dst_clk    (dst_clk),
    .dst_rst_n  (dst_rst_n),
    .dst_data   (dst_data[1]),
    .dst_update (dst_update[1])
  );

  // Registers other than the request synchronizer stay equal, and it is
  // equal or clear wherever the destination can act on it.
  logic same_rest;
  logic req_clear;

  assign same_rest = u_bus.req_q == u_changed.req_q
                  && u_bus.held == u_changed.held
                  && u_bus.ack_q == u_changed.ack_q
                  && u_bus.dst_data == u_changed.dst_data
                  && u_bus.u_ack_sync.stage_q == u_changed.u_ack_sync.stage_q
                  && u_bus.u_held_gate.u_cell.enable_q == u_changed.u_held_gate.u_cell.enable_q
                  && u_bus.u_dst_gate.u_cell.enable_q == u_changed.u_dst_gate.u_cell.enable_q;
  assign req_clear = u_bus.u_req_sync.stage_q == '0 && u_changed.u_req_sync.stage_q == '0;

  always_comb begin
    if (!started) begin
      assume (same_rest);
      assume (u_bus.u_req_sync.stage_q == u_changed.u_req_sync.stage_q);
    end
  end

  always_comb begin
    if (started) begin
      a_data: assert (dst_data[0] == dst_data[1]);
      a_busy: assert (src_busy[0] == src_busy[1]);
      a_update: assert (!dst_rst_n || dst_update[0] == dst_update[1]);
      a_rest: assert (same_rest);
      a_running: assert (!(presetn && dst_rst_n) || u_bus.u_req_sync.stage_q == u_changed.u_req_sync.stage_q);
      a_released: assert (!(presetn && !dst_rst_n) || (req_clear && !u_bus.req_q && !src_rst_n));
      a_clearing: assert (!(!presetn && dst_after_clear >= 2'd2)
                          || (u_bus.u_req_sync.stage_q == '0 && !u_changed.u_req_sync.stage_q[0]));
      a_cleared: assert (!(!presetn && dst_after_clear == 2'd3) || (req_clear && !u_bus.req_q));
      a_source: assert (!(!presetn && src_cleared) || !u_bus.req_q);
      a_order: assert (!src_rst_n || dst_rst_n);
      a_syncs: assert (src_sync != 2'b10 && dst_sync != 2'b10 && dst_since_src != 2'd3
                       && (presetn || (src_sync == 2'b00 && dst_sync == 2'b00))
                       && (src_rise || src_sync != 2'b01 || 2'(dst_sync[0]) + 2'(dst_sync[1]) >= dst_since_src));
      a_counts: assert ((!presetn_prev || (!src_cleared && dst_after_clear == 2'd0))
                        && (dst_after_clear == 2'd0 || src_cleared));
    end
  end

endmodule
