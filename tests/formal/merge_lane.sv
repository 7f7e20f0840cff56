// One wheel macro with two lanes on free requests: a merge read comes back
// tagged with lane 0, so lane 1 never needs the merge flag to tell a merge
// read from its own

module merge_lane #(
  parameter int LANES = 2,
  parameter int UPDATE_DEPTH = 8,
  parameter int LANE_W = $clog2(LANES),
  parameter int COUNT_W = $clog2(UPDATE_DEPTH + 2)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_valid,
  input  logic [6:0]         init_addr,
  input  logic               set_valid,
  input  logic [7:0]         set_index,
  input  logic [4:0]         set_bucket,
  input  logic               update_valid,
  input  logic [7:0]         update_index,
  input  logic               update_clear_valid,
  input  logic [4:0]         update_clear_bucket,
  input  logic               update_set_valid,
  input  logic [4:0]         update_set_bucket,
  input  logic               remap_valid,
  input  logic [4:0]         remap_bucket,
  input  logic               merge_start,
  input  logic [LANES-1:0]   lane_req,
  input  logic [LANES*7-1:0] lane_addr,
  input  logic [63:0]        macro_rd_data
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [COUNT_W-1:0] update_count;
  logic               merge_busy;
  logic [LANES-1:0]   lane_grant;
  logic               rd_valid;
  logic               rd_merge;
  logic [LANE_W-1:0]  rd_lane;
  logic [63:0]        rd_data;
  logic               wr_valid;
  logic [6:0]         wr_addr;
  logic [63:0]        wr_set;
  logic [63:0]        wr_clr;
  logic               wr_set_any;
  logic               wr_zero;

  es_wheel_bank #(
    .LANES        (LANES),
    .UPDATE_DEPTH (UPDATE_DEPTH)
  ) u_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_valid          (init_valid),
    .init_addr           (init_addr),
    .set_valid           (set_valid),
    .set_index           (set_index),
    .set_bucket          (set_bucket),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_clear_valid  (update_clear_valid),
    .update_clear_bucket (update_clear_bucket),
    .update_set_valid    (update_set_valid),
    .update_set_bucket   (update_set_bucket),
    .update_count        (update_count),
    .remap_valid         (remap_valid),
    .remap_bucket        (remap_bucket),
    .merge_start         (merge_start),
    .merge_busy          (merge_busy),
    .lane_req            (lane_req),
    .lane_addr           (lane_addr),
    .lane_grant          (lane_grant),
    .rd_valid            (rd_valid),
    .rd_merge            (rd_merge),
    .rd_lane             (rd_lane),
    .rd_data             (rd_data),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_set              (wr_set),
    .wr_clr              (wr_clr),
    .wr_set_any          (wr_set_any),
    .wr_zero             (wr_zero)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started && rst_n && rd_valid && rd_merge) begin
      a_merge_lane: assert (rd_lane == '0);
    end
  end

endmodule

// The macro's read data is free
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

  assign rd_data = merge_lane.macro_rd_data;

endmodule
