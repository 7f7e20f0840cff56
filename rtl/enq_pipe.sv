// Arrival pipe: port buffer, admission decision and verdict.
// A descriptor lands in the port register, or in the skid register behind it
// while the head waits for its bank, and enq_ready falls when both are in use.
// Once granted it reads its queue word, alone or paired with a dequeue of the
// same VOQ, is judged at S4 and writes the word back at S5. The verdict then
// passes a pipelined multiplier and leaves eight cycles after the accepting
// edge when the arrival waited for no bank.

module enq_pipe
  import kqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [BUCKET_W-1:0]         now_bucket,
  input  logic                        open_next,
  input  logic                        deq_backlog_next,

  // Port
  input  logic                        enq_valid,
  input  logic [63:0]                 enq_desc,
  output logic                        enq_ready,

  // Buffer toward the arbiter
  output logic [1:0]                  slot_valid,
  output logic [1:0][VOQ_W-1:0]       slot_voq,
  output logic [1:0]                  push_slot,
  input  logic                        grant,
  input  logic                        pair,
  input  logic                        pair_arr_first,
  input  logic [LEN_W-1:0]            pair_bytes,
  input  logic [TS_W-1:0]             pair_ts,

  // Class settings
  input  logic [CLASSES*LIMIT_W-1:0]  cfg_limit,
  input  logic [CLASSES*RATE_W-1:0]   cfg_rate,

  // Accesses in flight
  output logic                        s2_valid,
  output logic [VOQ_W-1:0]            s2_voq,
  output logic                        s3_valid,
  output logic [VOQ_W-1:0]            s3_voq,
  output logic                        s4_valid,
  output logic [VOQ_W-1:0]            s4_voq,
  output logic                        s5_valid,
  output logic [VOQ_W-1:0]            s5_voq,

  // Queue word
  input  logic [63:0]                 bus_word,
  input  logic [2:0]                  hit_new,
  input  logic [2:0]                  hit_mid,
  input  logic [2:0]                  hit_old,
  input  logic [2:0]                  fwd,
  input  logic [2:0][63:0]            fwd_word,
  input  logic [2:0][BYTES_W:0]       fwd_total,
  input  logic [2:0][63:0]            h1_word,
  input  logic [2:0][63:0]            h2_word,
  output logic [63:0]                 s5_word,
  output logic [BYTES_W:0]            s5_total,
  output logic [BYTES_W-1:0]          s5_on_old,
  output logic                        s5_underflow,
  output logic                        s5_set,
  output logic [BUCKET_W-1:0]         s5_set_bucket,

  // Verdict and drops
  output logic                        verdict_valid,
  output logic [15:0]                 verdict_data,
  output logic [31:0]                 st_drops
);

  localparam int ENTRY_W = TS_W + LEN_W + CLASS_W + VOQ_W;
  localparam int SOJOURN_W = 15;
  localparam int PART_W = BYTES_W + 1 + 8;
  localparam int PRODUCT_W = BYTES_W + 1 + RATE_W;
  localparam int SHIFT = 10;
  localparam int RESERVED_W = 64 - ENQ_TS_LSB - TS_W;

  // Port buffer
  logic                              push;
  logic [ENTRY_W-1:0]                entry;
  logic [ENTRY_W-1:0]                head;
  logic                              full_next;
  logic                              nearly_full_unused;
  logic [RESERVED_W-1:0]             desc_reserved_unused;

  assign push = enq_valid && enq_ready;
  assign entry = {enq_desc[ENQ_TS_LSB +: TS_W],
                  enq_desc[ENQ_LEN_LSB +: LEN_W],
                  enq_desc[ENQ_CLASS_LSB +: CLASS_W],
                  enq_desc[ENQ_VOQ_LSB +: VOQ_W]};
  assign desc_reserved_unused = enq_desc[63 -: RESERVED_W];

  qs_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (2),
    .KEY_W (VOQ_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (entry),
    .pop_slot   ({1'b0, grant}),
    .slot_valid (slot_valid),
    .slot_key   (slot_voq),
    .pop_data   (head),
    .push_slot  (push_slot),
    .full_next        (full_next),
    .nearly_full_next (nearly_full_unused)
  );

  // Ready is a register, so it promises a free slot for the next edge even if
  // the head is not granted in the meantime. It also falls while the dequeue
  // queue holds four. A dequeue may have to wait for an older arrival of its
  // VOQ, and with no new arrivals the two buffered ones cost the dequeue queue
  // at most one cycle, which its fifth entry absorbs. The reset arrives
  // asynchronously and is ANDed in, so that ready falls in the cycle in which
  // reset asserts.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open_next && !full_next && !deq_backlog_next;
    end
  end

  assign enq_ready = ready_q && rst_n;

  // S2 bank read and class settings
  logic [LEN_W-1:0]    s2_len;
  logic [TS_W-1:0]     s2_ts;
  logic [CLASS_W-1:0]  s2_class;
  logic                s2_deq;
  logic                s2_arr_first;
  logic [LEN_W-1:0]    s2_deq_bytes;
  logic [TS_W-1:0]     s2_deq_ts;
  logic [LIMIT_W-1:0]  s2_limit;
  logic [RATE_W-1:0]   s2_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    s2_voq <= head[VOQ_W-1:0];
    s2_class <= head[VOQ_W +: CLASS_W];
    s2_len <= head[VOQ_W + CLASS_W +: LEN_W];
    s2_ts <= head[VOQ_W + CLASS_W + LEN_W +: TS_W];
    s2_deq <= pair;
    s2_arr_first <= pair && pair_arr_first;
    s2_deq_bytes <= pair ? pair_bytes : '0;
    s2_deq_ts <= pair_ts;
  end

  assign s2_limit = cfg_limit[s2_class * LIMIT_W +: LIMIT_W];
  assign s2_rate = cfg_rate[s2_class * RATE_W +: RATE_W];

  // S3 bypass merge, limit and rest precomputed
  logic [LEN_W-1:0]    s3_len;
  logic [TS_W-1:0]     s3_ts;
  logic                s3_deq;
  logic                s3_arr_first;
  logic [LEN_W-1:0]    s3_deq_bytes;
  logic [TS_W-1:0]     s3_deq_ts;
  logic [LIMIT_W-1:0]  s3_limit;
  logic [RATE_W-1:0]   s3_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // The cap keeps an admitted arrival from saturating on-chip bytes even if
  // a larger limit arrives.
  always_ff @(posedge clk) begin
    s3_voq <= s2_voq;
    s3_len <= s2_len;
    s3_ts <= s2_ts;
    s3_deq <= s2_deq;
    s3_arr_first <= s2_arr_first;
    s3_deq_bytes <= s2_deq_bytes;
    s3_deq_ts <= s2_deq_ts;
    s3_limit <= (s2_limit > LIMIT_W'(LIMIT_CAP)) ? LIMIT_W'(LIMIT_CAP) : s2_limit;
    s3_rate <= s2_rate;
  end

  // S4 decision
  logic [LEN_W-1:0]    s4_len;
  logic [TS_W-1:0]     s4_ts;
  logic                s4_deq;
  logic                s4_arr_first;
  logic [LEN_W-1:0]    s4_deq_bytes;
  logic [TS_W-1:0]     s4_deq_ts;
  logic [BYTES_W:0]    s4_limit;
  logic [BYTES_W+1:0]  s4_rest;
  logic [RATE_W-1:0]   s4_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_voq <= s3_voq;
    s4_len <= s3_len;
    s4_ts <= s3_ts;
    s4_deq <= s3_deq;
    s4_arr_first <= s3_arr_first;
    s4_deq_bytes <= s3_deq_bytes;
    s4_deq_ts <= s3_deq_ts;
    s4_limit <= {1'b0, s3_limit} + (s3_arr_first ? '0 : {{(BYTES_W + 1 - LEN_W){1'b0}}, s3_deq_bytes});
    s4_rest <= {{(BYTES_W + 2 - LEN_W){1'b0}}, s3_len} - {{(BYTES_W + 2 - LEN_W){1'b0}}, s3_deq_bytes};
    s4_rate <= s3_rate;
  end

  logic [63:0]         work_word;
  logic [BYTES_W:0]    work_total;

  qs_rmw u_rmw (
    .clk        (clk),
    .bus_word   (bus_word),
    .hit_new    (hit_new),
    .hit_mid    (hit_mid),
    .hit_old    (hit_old),
    .fwd        (fwd),
    .s5_word    (fwd_word),
    .s5_total   (fwd_total),
    .h1_word    (h1_word),
    .h2_word    (h2_word),
    .work_word  (work_word),
    .work_total (work_total)
  );

  logic [BYTES_W-1:0]  new_on;
  logic [BYTES_W-1:0]  new_off;
  logic [TS_W-1:0]     new_ts;
  logic [BYTES_W:0]    new_total;
  logic [BYTES_W:0]    queued;
  logic                drop;
  logic                underflow;
  logic                wheel_set;
  logic [BUCKET_W-1:0] set_bucket;

  qs_update u_update (
    .on_bytes  (work_word[ONCHIP_LSB +: BYTES_W]),
    .off_bytes (work_word[OFFCHIP_LSB +: BYTES_W]),
    .head_ts   (work_word[HEAD_TS_LSB +: TS_W]),
    .total     (work_total),
    .arrival   (1'b1),
    .arr_first (s4_arr_first),
    .arr_len   (s4_len),
    .arr_ts    (s4_ts),
    .arr_limit (s4_limit),
    .arr_rest  (s4_rest),
    .dequeue   (s4_deq),
    .deq_bytes (s4_deq_bytes),
    .deq_ts    (s4_deq_ts),
    .now_bucket (now_bucket),
    .new_on    (new_on),
    .new_off   (new_off),
    .new_ts    (new_ts),
    .new_total (new_total),
    .queued    (queued),
    .drop      (drop),
    .underflow (underflow),
    .wheel_set (wheel_set),
    .set_bucket (set_bucket)
  );

  // S5 write-back
  logic                s5_drop;
  logic [BYTES_W:0]    s5_queued;
  logic [RATE_W-1:0]   s5_rate;
  logic                s5_underflow_q;
  logic                s5_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_voq <= s4_voq;
    s5_word <= {new_ts, new_off, new_on};
    s5_total <= new_total;
    s5_on_old <= work_word[ONCHIP_LSB +: BYTES_W];
    s5_queued <= queued;
    s5_drop <= drop;
    s5_underflow_q <= underflow;
    s5_set_q <= wheel_set;
    s5_set_bucket <= set_bucket;
    s5_rate <= s4_rate;
  end

  assign s5_underflow = s5_valid && s5_underflow_q;
  assign s5_set = s5_valid && s5_set_q;

  // Verdict, min((Q * R) >> 10, 32767) over three stages
  logic                  part_valid;
  logic                  part_drop;
  logic [PART_W-1:0]     part_low;
  logic [PART_W-1:0]     part_high;
  logic                  product_valid;
  logic                  product_drop;
  logic [PRODUCT_W-1:0]  sum;
  logic [SHIFT-1:0]      sum_low_unused;
  logic [PRODUCT_W-SHIFT-1:0] product;
  logic                  sojourn_valid;
  logic                  sojourn_drop;
  logic [SOJOURN_W-1:0]  sojourn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      product_valid <= 1'b0;
      sojourn_valid <= 1'b0;
      verdict_valid <= 1'b0;
      verdict_data <= '0;
    end else begin
      part_valid <= s5_valid;
      product_valid <= part_valid;
      sojourn_valid <= product_valid;
      verdict_valid <= sojourn_valid;
      verdict_data <= sojourn_valid ? {sojourn_drop, sojourn} : '0;
    end
  end

  assign sum = {{(PRODUCT_W - PART_W){1'b0}}, part_low} + {part_high, 8'd0};
  assign sum_low_unused = sum[SHIFT-1:0];

  always_ff @(posedge clk) begin
    part_drop <= s5_drop;
    part_low <= {8'd0, s5_queued} * {{(PART_W - 8){1'b0}}, s5_rate[7:0]};
    part_high <= {8'd0, s5_queued} * {{(PART_W - 8){1'b0}}, s5_rate[15:8]};
    product_drop <= part_drop;
    product <= sum[PRODUCT_W-1:SHIFT];
    sojourn_drop <= product_drop;
    sojourn <= (product[PRODUCT_W-SHIFT-1:SOJOURN_W] != '0) ? '1 : product[SOJOURN_W-1:0];
  end

  // Drop counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_drops <= '0;
    end else if (s5_valid && s5_drop) begin
      st_drops <= st_drops + 32'd1;
    end
  end

endmodule
