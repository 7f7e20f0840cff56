// Time base now and the bucket search order

module es_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ts_shift,
  output logic [4:0]  now_bucket,
  output logic [31:0] older_mask
);

  import kqm_pkg::*;

  // Prescaler, one tick every 2^ts_shift cycles
  logic [14:0] prescale_q;
  logic [14:0] tick_mask_q;
  logic        tick;

  assign tick = &(prescale_q | ~tick_mask_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_q <= '0;
      tick_mask_q <= '0;
    end else begin
      prescale_q <= prescale_q + 15'd1;
      tick_mask_q <= 15'((16'd1 << ts_shift) - 16'd1);
    end
  end

  // Now
  logic [TS_W-1:0] now_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else if (tick) begin
      now_q <= now_q + TS_W'(1);
    end
  end

  assign now_bucket = now_q[TS_W-1 -: BUCKET_W];

  // Buckets numbered above the current one are older than those at or below
  // it, so the lanes search them first. Registered off the search path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_mask <= '0;
    end else begin
      for (int b = 0; b < BUCKETS; b++) begin
        older_mask[b] <= BUCKET_W'(b) > now_bucket;
      end
    end
  end

endmodule
