// Decision stage of an arrival, a dequeue, or a pair of both to one VOQ in
// either order. A dequeue takes off-chip bytes first and clamps both counts at
// zero. When the dequeue goes first, S3 has added its bytes to the limit, so
// the compare runs in parallel with the subtraction. Every result is one add
// away from the inputs, followed by a few levels of select.

module qs_update
  import kqm_pkg::*;
(
  input  logic [BYTES_W-1:0] on_bytes,
  input  logic [BYTES_W-1:0] off_bytes,
  input  logic [TS_W-1:0]    head_ts,
  input  logic [BYTES_W:0]   total,

  input  logic               arrival,
  input  logic               arr_first,
  input  logic [LEN_W-1:0]   arr_len,
  input  logic [TS_W-1:0]    arr_ts,
  input  logic [BYTES_W:0]   arr_limit,
  input  logic [BYTES_W+1:0] arr_rest,

  input  logic               dequeue,
  input  logic [LEN_W-1:0]   deq_bytes,
  input  logic [TS_W-1:0]    deq_ts,
  input  logic [BUCKET_W-1:0] now_bucket,

  output logic [BYTES_W-1:0] new_on,
  output logic [BYTES_W-1:0] new_off,
  output logic [TS_W-1:0]    new_ts,
  output logic [BYTES_W:0]   new_total,
  output logic [BYTES_W:0]   queued,
  output logic               drop,
  output logic               underflow,
  output logic               wheel_set,
  output logic [BUCKET_W-1:0] set_bucket
);

  // Stamps clamped out of the bucket being swept
  logic [TS_W-1:0] arr_ts_clamped;
  logic [TS_W-1:0] deq_ts_clamped;

  qs_ts_clamp u_arr_clamp (
    .ts         (arr_ts),
    .now_bucket (now_bucket),
    .clamped    (arr_ts_clamped)
  );

  qs_ts_clamp u_deq_clamp (
    .ts         (deq_ts),
    .now_bucket (now_bucket),
    .clamped    (deq_ts_clamped)
  );

  logic [BYTES_W:0]   deq_wide;
  logic [BYTES_W:0]   len_wide;
  logic               off_covers;
  logic               total_covers;
  logic               total_left;
  logic               total_zero;
  logic [BYTES_W-1:0] off_less;
  logic [BYTES_W:0]   total_less;
  logic [BYTES_W-1:0] on_plus;
  logic [BYTES_W+1:0] total_rest;
  logic               rest_covers;
  logic               over_limit;
  logic               admit;

  assign deq_wide = {{(BYTES_W + 1 - LEN_W){1'b0}}, deq_bytes};
  assign len_wide = {{(BYTES_W + 1 - LEN_W){1'b0}}, arr_len};

  // Sums and compares on the word as read
  assign off_covers = off_bytes >= deq_wide[BYTES_W-1:0];
  assign total_covers = total >= deq_wide;
  assign total_left = total > deq_wide;
  assign total_zero = total == '0;
  assign off_less = off_bytes - deq_wide[BYTES_W-1:0];
  assign total_less = total - deq_wide;
  assign on_plus = on_bytes + len_wide[BYTES_W-1:0];
  assign total_rest = {1'b0, total} + arr_rest;
  assign rest_covers = !total_rest[BYTES_W+1];
  assign over_limit = total > arr_limit;
  assign admit = arrival && !over_limit;
  assign drop = arrival && over_limit;
  assign new_off = off_covers ? off_less : '0;

  // An admitted arrival never saturates, because the limit is capped at
  // 2^24 - 1 - 16,383 and the sums below therefore stay within 24 bits.
  logic               covers;
  logic [BYTES_W:0]   left;
  logic [TS_W-1:0]    set_ts;

  assign covers = admit ? rest_covers : total_covers;
  assign left = admit ? total_rest[BYTES_W:0] : total_less;

  assign set_bucket = set_ts[TS_W-1 -: BUCKET_W];

  always_comb begin
    if (!arr_first) begin
      // Dequeue, then arrival on what is left
      queued = total_covers ? total_less : '0;
      underflow = dequeue && !total_covers;
      if (!admit) begin
        new_on = off_covers ? on_bytes : queued[BYTES_W-1:0];
        new_total = queued;
      end else if (off_covers) begin
        new_on = on_plus;
        new_total = total_rest[BYTES_W:0];
      end else if (total_covers) begin
        new_on = total_rest[BYTES_W-1:0];
        new_total = total_rest[BYTES_W:0];
      end else begin
        new_on = len_wide[BYTES_W-1:0];
        new_total = len_wide;
      end
      set_ts = (admit && !total_left) ? arr_ts_clamped : (dequeue ? deq_ts_clamped : head_ts);
      new_ts = set_ts;
      wheel_set = admit && (off_covers ? (on_bytes == '0) : !total_left) && (arr_len != '0);
    end else begin
      // Arrival on the word as read, then dequeue
      queued = total;
      underflow = !covers;
      if (off_covers) begin
        new_on = admit ? on_plus : on_bytes;
      end else if (covers) begin
        new_on = left[BYTES_W-1:0];
      end else begin
        new_on = '0;
      end
      new_total = covers ? left : '0;
      set_ts = (admit && total_zero) ? arr_ts_clamped : head_ts;
      new_ts = deq_ts_clamped;
      wheel_set = admit && (on_bytes == '0) && (arr_len != '0);
    end
  end

endmodule
