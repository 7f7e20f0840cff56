// Dequeue pipe: port, dequeue queue and byte update.
// The dequeue port has no ready, so an event that cannot have its bank waits
// in a five-entry queue that the arbiter serves first once it holds three.
// Entries of different VOQs may leave out of order. From the reset until the
// bank clear has ended, events are discarded and counted. A granted event
// reads its queue word and writes it back at the same stages as an arrival,
// unless it goes as a pair with an arrival to the same VOQ.

module deq_pipe
  import kqm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [BUCKET_W-1:0]         now_bucket,
  input  logic                        stat_rst_n,
  input  logic                        clear_busy,

  // Port
  input  logic                        deq_valid,
  input  logic [47:0]                 deq_event,

  // Queue toward the arbiter
  output logic [4:0]                  slot_valid,
  output logic [4:0][VOQ_W-1:0]       slot_voq,
  output logic [4:0]                  push_slot,
  input  logic [4:0]                  pop_slot,
  output logic [LEN_W-1:0]            pop_bytes,
  output logic [TS_W-1:0]             pop_ts,
  input  logic                        grant,
  output logic                        backlog_next,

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

  output logic [31:0]                 st_deq_discards
);

  localparam int ENTRY_W = TS_W + LEN_W + VOQ_W;
  localparam int RESERVED_W = 48 - DEQ_TS_LSB - TS_W;

  // Port
  logic                     taking;
  logic                     push;
  logic [ENTRY_W-1:0]       entry;
  logic [ENTRY_W-1:0]       picked;
  logic                     full_next_unused;
  logic [RESERVED_W-1:0]    event_reserved_unused;
  logic                     discard_q;

  assign taking = rst_n && !clear_busy;
  assign push = deq_valid && taking;
  assign entry = {deq_event[DEQ_TS_LSB +: TS_W],
                  deq_event[DEQ_BYTES_LSB +: LEN_W],
                  deq_event[DEQ_VOQ_LSB +: VOQ_W]};
  assign event_reserved_unused = deq_event[47 -: RESERVED_W];

  qs_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (5),
    .KEY_W (VOQ_W)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (entry),
    .pop_slot   (pop_slot),
    .slot_valid (slot_valid),
    .slot_key   (slot_voq),
    .pop_data   (picked),
    .push_slot  (push_slot),
    .full_next        (full_next_unused),
    .nearly_full_next (backlog_next)
  );

  assign pop_bytes = picked[VOQ_W +: LEN_W];
  assign pop_ts = picked[VOQ_W + LEN_W +: TS_W];

  // Discards. The queue can only fill if every entry waits for an older
  // arrival of its VOQ while events keep coming, and an event that then finds
  // no slot is counted here too.
  always_ff @(posedge clk) begin
    if (!stat_rst_n) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= (deq_valid && !taking) || (push && (push_slot == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!stat_rst_n) begin
      st_deq_discards <= '0;
    end else if (discard_q) begin
      st_deq_discards <= st_deq_discards + 32'd1;
    end
  end

  // S2 to S4: fields ride along the word path
  logic [LEN_W-1:0]  s2_bytes;
  logic [TS_W-1:0]   s2_ts;
  logic [LEN_W-1:0]  s3_bytes;
  logic [TS_W-1:0]   s3_ts;
  logic [LEN_W-1:0]  s4_bytes;
  logic [TS_W-1:0]   s4_ts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s2_valid <= grant;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_voq <= picked[VOQ_W-1:0];
    s2_bytes <= pop_bytes;
    s2_ts <= pop_ts;
    s3_voq <= s2_voq;
    s3_bytes <= s2_bytes;
    s3_ts <= s2_ts;
    s4_voq <= s3_voq;
    s4_bytes <= s3_bytes;
    s4_ts <= s3_ts;
  end

  logic [63:0]       work_word;
  logic [BYTES_W:0]  work_total;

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

  // S4 decision
  logic [BYTES_W-1:0]  new_on;
  logic [BYTES_W-1:0]  new_off;
  logic [TS_W-1:0]     new_ts;
  logic [BYTES_W:0]    new_total;
  logic [BYTES_W:0]    queued_unused;
  logic                drop_unused;
  logic                underflow;
  logic                set_unused;
  logic [BUCKET_W-1:0] set_bucket_unused;

  qs_update u_update (
    .on_bytes  (work_word[ONCHIP_LSB +: BYTES_W]),
    .off_bytes (work_word[OFFCHIP_LSB +: BYTES_W]),
    .head_ts   (work_word[HEAD_TS_LSB +: TS_W]),
    .total     (work_total),
    .arrival   (1'b0),
    .arr_first (1'b0),
    .arr_len   ('0),
    .arr_ts    ('0),
    .arr_limit ('0),
    .arr_rest  ('0),
    .dequeue   (1'b1),
    .deq_bytes (s4_bytes),
    .deq_ts    (s4_ts),
    .now_bucket (now_bucket),
    .new_on    (new_on),
    .new_off   (new_off),
    .new_ts    (new_ts),
    .new_total (new_total),
    .queued    (queued_unused),
    .drop      (drop_unused),
    .underflow (underflow),
    .wheel_set (set_unused),
    .set_bucket (set_bucket_unused)
  );

  // S5 write-back
  logic s5_underflow_q;

  always_ff @(posedge clk) begin
    s5_voq <= s4_voq;
    s5_word <= {new_ts, new_off, new_on};
    s5_total <= new_total;
    s5_on_old <= work_word[ONCHIP_LSB +: BYTES_W];
    s5_underflow_q <= underflow;
  end

  assign s5_underflow = s5_valid && s5_underflow_q;

endmodule
