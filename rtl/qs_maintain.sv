// Decision stage of a maintenance operation: validate a pick, roll back an
// eviction, or sweep a head timestamp out of a bucket that time is about to
// reuse. A move between on-chip and off-chip bytes saturates the receiving
// count, and the total is then rebuilt from one add with a constant.

module qs_maintain
  import kqm_pkg::*;
(
  input  logic [BYTES_W-1:0]  on_bytes,
  input  logic [BYTES_W-1:0]  off_bytes,
  input  logic [TS_W-1:0]     head_ts,
  input  logic [BYTES_W:0]    total,

  input  mnt_op_e             op,
  input  logic [BUCKET_W-1:0] bucket,
  input  logic [MOVE_W-1:0]   bytes,
  input  logic [BYTES_W-1:0]  back_base,
  input  logic [BUCKET_W-1:0] now_bucket,

  output logic [BYTES_W-1:0]  new_on,
  output logic [BYTES_W-1:0]  new_off,
  output logic [TS_W-1:0]     new_ts,
  output logic [BYTES_W:0]    new_total,
  output mnt_res_e            kind,
  output logic [MOVE_W-1:0]   moved,
  output logic                wheel_set
);

  localparam logic [BYTES_W-1:0] BYTES_MAX = '1;
  localparam logic [BYTES_W-1:0] MOVE_FULL = BYTES_W'(MOVE_MAX);
  localparam int FRAC_W = TS_W - BUCKET_W;

  logic [BUCKET_W-1:0] head_bucket;
  logic [BUCKET_W-1:0] head_age;
  logic [BUCKET_W-1:0] pick_age;
  logic                stale;
  logic                refile;
  logic                take;

  // Validate
  logic                big;
  logic [MOVE_W-1:0]   move;
  logic [BYTES_W-1:0]  on_left;
  logic [BYTES_W:0]    off_sum;
  logic                off_full;
  logic [BYTES_W-1:0]  off_moved;
  logic [BYTES_W:0]    total_moved;

  assign head_bucket = head_ts[TS_W-1 -: BUCKET_W];
  assign head_age = now_bucket - head_bucket;
  assign pick_age = now_bucket - bucket;
  assign stale = on_bytes == '0;
  assign refile = head_age < pick_age;
  assign take = (op == MNT_VALIDATE) && !stale && !refile;

  assign big = on_bytes >= MOVE_FULL;
  assign move = big ? MOVE_FULL[MOVE_W-1:0] : on_bytes[MOVE_W-1:0];
  assign on_left = big ? (on_bytes - MOVE_FULL) : '0;
  assign off_sum = {1'b0, off_bytes} + {{(BYTES_W + 1 - MOVE_W){1'b0}}, move};
  assign off_full = off_sum[BYTES_W];
  assign off_moved = off_full ? BYTES_MAX : off_sum[BYTES_W-1:0];

  always_comb begin
    if (!off_full) begin
      total_moved = total;
    end else if (big) begin
      total_moved = {1'b0, on_bytes} + {1'b0, BYTES_MAX - MOVE_FULL};
    end else begin
      total_moved = {1'b0, BYTES_MAX};
    end
  end

  // Roll back
  logic [BYTES_W-1:0]  bytes_wide;
  logic                enough;
  logic [BYTES_W-1:0]  off_back;
  logic [BYTES_W:0]    on_sum;
  logic                on_full;
  logic [BYTES_W-1:0]  on_back;
  logic [BYTES_W:0]    total_back;
  logic                back_set;

  assign bytes_wide = {{(BYTES_W - MOVE_W){1'b0}}, bytes};
  assign enough = off_bytes >= bytes_wide;
  assign off_back = enough ? (off_bytes - bytes_wide) : '0;
  assign on_sum = enough ? ({1'b0, on_bytes} + {1'b0, bytes_wide}) : total;
  assign on_full = on_sum[BYTES_W];
  assign on_back = on_full ? BYTES_MAX : on_sum[BYTES_W-1:0];
  assign back_set = stale && (enough ? (bytes != '0) : (off_bytes != '0));

  always_comb begin
    if (!on_full) begin
      total_back = total;
    end else if (enough) begin
      total_back = {1'b0, off_bytes} + {1'b0, back_base};
    end else begin
      total_back = {1'b0, BYTES_MAX};
    end
  end

  // Sweep to the start of the next bucket
  logic                swept;
  logic [TS_W-1:0]     ts_swept;

  assign swept = head_bucket == bucket;
  assign ts_swept = {bucket + BUCKET_W'(1), {FRAC_W{1'b0}}};

  // Result by operation
  always_comb begin
    new_on = on_bytes;
    new_off = off_bytes;
    new_ts = head_ts;
    new_total = total;
    case (op)
      MNT_VALIDATE: begin
        if (take) begin
          new_on = on_left;
          new_off = off_moved;
          new_total = total_moved;
        end
      end
      MNT_ROLLBACK: begin
        new_on = on_back;
        new_off = off_back;
        new_total = total_back;
      end
      MNT_SWEEP: begin
        if (swept) begin
          new_ts = ts_swept;
        end
      end
      default: begin
        new_ts = head_ts;
      end
    endcase
  end

  always_comb begin
    if (op != MNT_VALIDATE) begin
      kind = RES_DONE;
    end else if (stale) begin
      kind = RES_STALE;
    end else if (refile) begin
      kind = RES_REFILE;
    end else begin
      kind = RES_MOVED;
    end
  end

  assign moved = take ? move : '0;
  assign wheel_set = (op == MNT_ROLLBACK) && back_set;

endmodule
