// Bucket sweeper. When now enters the bucket just before the oldest one, it
// moves every head timestamp of that oldest bucket to the start of the next
// bucket through the maintenance port, then has the wheel merge the bucket's
// bits into the next one. Sets aimed at the swept bucket are redirected to the
// next one from the first sweep operation until the merge has finished.

module es_sweeper (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear_busy,
  input  logic [4:0]          now_bucket,

  output logic                sweep_valid,
  output logic [9:0]          sweep_voq,
  output logic [4:0]          sweep_bucket,
  input  logic                sweep_take,
  input  logic                sweep_last_done,

  output logic                merge_start,
  input  logic                merge_busy,

  output logic                remap_valid,
  output logic [4:0]          remap_bucket,
  output logic [31:0]         st_sweep_lates
);

  import kqm_pkg::*;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_ISSUE,
    SWEEP_DRAIN,
    SWEEP_MERGE,
    SWEEP_MERGE_WAIT
  } sweep_state_e;

  sweep_state_e      state_q;
  logic [BUCKET_W-1:0] target_q;
  logic [VOQ_W-1:0]  voq_q;

  // Distance from now to the target, 1 when on time
  logic [BUCKET_W-1:0] distance;
  logic                due;
  logic                finish;

  assign distance = target_q - now_bucket;
  assign due = (distance <= BUCKET_W'(1)) || (distance > BUCKET_W'(16));
  assign finish = (state_q == SWEEP_MERGE_WAIT) && !merge_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SWEEP_IDLE;
      target_q <= BUCKET_W'(1);
      voq_q <= '0;
    end else begin
      case (state_q)
        SWEEP_IDLE: begin
          if (due && !clear_busy) begin
            state_q <= SWEEP_ISSUE;
          end
        end
        SWEEP_ISSUE: begin
          if (sweep_take) begin
            voq_q <= voq_q + VOQ_W'(1);
            if (&voq_q) begin
              state_q <= SWEEP_DRAIN;
            end
          end
        end
        SWEEP_DRAIN: begin
          if (sweep_last_done) begin
            state_q <= SWEEP_MERGE;
          end
        end
        SWEEP_MERGE: begin
          state_q <= SWEEP_MERGE_WAIT;
        end
        default: begin
          if (finish) begin
            state_q <= SWEEP_IDLE;
            target_q <= target_q + BUCKET_W'(1);
          end
        end
      endcase
    end
  end

  assign sweep_valid = state_q == SWEEP_ISSUE;
  assign sweep_voq = voq_q;
  assign sweep_bucket = target_q;
  assign merge_start = state_q == SWEEP_MERGE;
  assign remap_valid = state_q != SWEEP_IDLE;
  assign remap_bucket = target_q;

  // Late sweeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_sweep_lates <= '0;
    end else if (finish && (distance != BUCKET_W'(1))) begin
      st_sweep_lates <= st_sweep_lates + 32'd1;
    end
  end

endmodule
