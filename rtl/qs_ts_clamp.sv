// Head timestamp clamp during the sweep of the next bucket

module qs_ts_clamp
  import kqm_pkg::*;
(
  input  logic [TS_W-1:0]     ts,
  input  logic [BUCKET_W-1:0] now_bucket,
  output logic [TS_W-1:0]     clamped
);

  // A stamp in the bucket that time enters next is from the previous turn of
  // the wheel. It is stored at the start of the bucket after it, as the sweep
  // would have moved it, so that no head is left in the bucket being swept.
  logic [BUCKET_W-1:0] next_bucket;
  logic [BUCKET_W-1:0] after_bucket;

  assign next_bucket = now_bucket + BUCKET_W'(1);
  assign after_bucket = now_bucket + BUCKET_W'(2);
  assign clamped = (ts[TS_W-1 -: BUCKET_W] == next_bucket) ? {after_bucket, {(TS_W - BUCKET_W){1'b0}}} : ts;

endmodule
