// Selection lane over its own slice of the wheel. It keeps one summary bit
// per wheel word of the slice, finds the oldest bucket with a marked word,
// reads that word into a register and picks one VOQ a cycle from it with a
// find-first-set and clear. VOQs held in eviction slots are masked out of
// every word it loads or sets into the register, so a VOQ is never picked
// twice while it is in flight.

module select_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0,
  parameter int LANE_W = $clog2(LANES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        select_on,
  input  logic [31:0]                 older_mask,

  output logic                        req_valid,
  output logic [3:0]                  req_word,
  output logic [4:0]                  req_bucket,
  input  logic                        req_grant,

  input  logic [3:0]                  rd_valid,
  input  logic [3:0]                  rd_merge,
  input  logic [4*LANE_W-1:0]         rd_lane,
  input  logic [4*64-1:0]             rd_data,

  input  logic [3:0]                  wr_valid,
  input  logic [4*7-1:0]              wr_addr,
  input  logic [4*64-1:0]             wr_set,
  input  logic [4*64-1:0]             wr_clr,
  input  logic [3:0]                  wr_set_any,
  input  logic [3:0]                  wr_zero,

  input  logic                        rearm_valid,
  input  logic [3:0]                  rearm_word,
  input  logic [4:0]                  rearm_bucket,

  input  logic [kqm_pkg::SLOTS-1:0]   slot_taken,
  input  logic [kqm_pkg::SLOTS*10-1:0] slot_voq,

  output logic                        pick_ready,
  input  logic                        pick_grant,
  output logic [9:0]                  pick_voq,
  output logic [4:0]                  pick_bucket
);

  import kqm_pkg::*;

  localparam int WORDS = 16 / LANES;
  localparam int LOCAL_W = $clog2(WORDS);

  // Summary bits, on the free-running clock so that no set is missed
  logic [BUCKETS-1:0][WORDS-1:0] summary_q;
  logic [BUCKETS-1:0][WORDS-1:0] summary_set;
  logic [BUCKETS-1:0][WORDS-1:0] summary_clr;
  logic                          grant_take;
  logic                          abandon;
  logic                          nonempty;

  assign grant_take = req_valid && req_grant;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        logic [3:0] word;
        logic [1:0] macro;
        logic       addr_hit;
        word = 4'(LANE * WORDS + w);
        macro = word[3:2];
        addr_hit = wr_valid[macro] && (wr_addr[macro*7 +: 7] == {5'(b), word[1:0]});
        summary_set[b][w] = (addr_hit && wr_set_any[macro]) || (rearm_valid && (rearm_word == word) && (rearm_bucket == 5'(b)))
                          || (abandon && (req_word == word) && (req_bucket == 5'(b)));
        summary_clr[b][w] = (addr_hit && wr_zero[macro]) || (grant_take && (req_word == word) && (req_bucket == 5'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_q <= '0;
    end else begin
      summary_q <= summary_set | (summary_q & ~summary_clr);
    end
  end

  // Lane clock, held while selection is off and no read is under way. Reset
  // opens it, because the lane registers reset synchronously.
  logic lane_clk;
  logic search_valid_q;
  logic inflight_q;
  logic tag_valid_q;

  clk_gate u_clock_gate (
    .clk     (clk),
    .en      (!rst_n || select_on || req_valid || inflight_q),
    .test_en (1'b0),
    .gclk    (lane_clk)
  );

  // Oldest bucket with a marked word
  logic [BUCKETS-1:0] bucket_any;
  logic [BUCKETS-1:0] older_first;
  logic [BUCKETS-1:0] any_first;
  logic older_found;
  logic any_found;
  logic idle;
  logic [BUCKETS-1:0] search_bucket_q;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_any[b] = |summary_q[b];
    end
  end

  es_find_first #(
    .WIDTH (BUCKETS)
  ) u_older (
    .req   (bucket_any & older_mask),
    .first (older_first),
    .found (older_found)
  );

  es_find_first #(
    .WIDTH (BUCKETS)
  ) u_any (
    .req   (bucket_any),
    .first (any_first),
    .found (any_found)
  );

  assign idle = !tag_valid_q && !search_valid_q && !req_valid && !inflight_q;

  // First marked word of that bucket
  logic [WORDS-1:0]    word_any;
  logic [WORDS-1:0]    word_first;
  logic [LOCAL_W-1:0]  word_index;
  logic                word_found;
  logic [BUCKET_W-1:0] search_index;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_any[w] = 1'b0;
      for (int b = 0; b < BUCKETS; b++) begin
        word_any[w] = word_any[w] | (search_bucket_q[b] & summary_q[b][w]);
      end
    end
  end

  es_find_first #(
    .WIDTH (WORDS)
  ) u_word (
    .req   (word_any),
    .first (word_first),
    .found (word_found)
  );

  es_encode #(
    .WIDTH (WORDS)
  ) u_word_index (
    .onehot (word_first),
    .index  (word_index)
  );

  es_encode #(
    .WIDTH (BUCKETS)
  ) u_bucket_index (
    .onehot (search_bucket_q),
    .index  (search_index)
  );

  // Search, read request and read wait
  logic [LOCAL_W-1:0] local_q;
  logic               arrive;
  logic [1:0]         macro;

  assign req_word = 4'(LANE * WORDS) | 4'(local_q);
  assign macro = req_word[3:2];
  assign arrive = inflight_q && rd_valid[macro] && !rd_merge[macro] && (rd_lane[macro*LANE_W +: LANE_W] == LANE_W'(LANE));

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      search_valid_q <= 1'b0;
      search_bucket_q <= '0;
      req_valid <= 1'b0;
      local_q <= '0;
      req_bucket <= '0;
      inflight_q <= 1'b0;
    end else begin
      if (idle && select_on && any_found) begin
        search_valid_q <= 1'b1;
        search_bucket_q <= older_found ? older_first : any_first;
      end
      if (search_valid_q) begin
        search_valid_q <= 1'b0;
        if (word_found) begin
          req_valid <= 1'b1;
          local_q <= word_index;
          req_bucket <= search_index;
        end
      end
      if (grant_take) begin
        req_valid <= 1'b0;
        inflight_q <= 1'b1;
      end
      if (arrive) begin
        inflight_q <= 1'b0;
      end
    end
  end

  // VOQs of this word that sit in eviction slots
  logic [63:0] taken_mask;

  always_comb begin
    taken_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_taken[s] && (slot_voq[s*10+6 +: 4] == req_word)) begin
        taken_mask[slot_voq[s*10 +: 6]] = 1'b1;
      end
    end
  end

  // A held word gives way when a bucket older than its own gets a marked
  // word, so that a young word kept busy by arrivals cannot hold back older
  // queues. Its summary bit is marked again, because its VOQs stay in the wheel.
  logic [BUCKETS-1:0] below_held;
  logic [BUCKETS-1:0] older_than_held;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      below_held[b] = 5'(b) < req_bucket;
    end
  end

  assign older_than_held = older_mask[req_bucket] ? (older_mask & below_held) : (older_mask | below_held);
  assign abandon = tag_valid_q && nonempty && select_on && |(bucket_any & older_than_held);

  // Word register and pick
  logic [63:0] word_q;
  logic [63:0] pick_first;
  logic [5:0]  pick_index;
  logic [63:0] pick_clear;
  logic [63:0] base;
  logic        write_hit;
  logic [63:0] write_set;
  logic [63:0] write_clr;

  es_find_first #(
    .WIDTH (64)
  ) u_pick (
    .req   (word_q),
    .first (pick_first),
    .found (nonempty)
  );

  es_encode #(
    .WIDTH (64)
  ) u_pick_index (
    .onehot (pick_first),
    .index  (pick_index)
  );

  assign pick_clear = pick_grant ? pick_first : '0;
  assign write_hit = wr_valid[macro] && (wr_addr[macro*7 +: 7] == {req_bucket, req_word[1:0]});
  assign write_set = wr_set[macro*64 +: 64] & ~taken_mask & ~pick_clear;
  assign write_clr = wr_clr[macro*64 +: 64];
  assign base = arrive ? (rd_data[macro*64 +: 64] & ~taken_mask) : (word_q & ~pick_clear);

  // A register emptied by picks or clears is dropped one cycle later, and a
  // set in that cycle is left to the summary bit that it also marks.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      word_q <= '0;
    end else if (tag_valid_q && (!nonempty || abandon)) begin
      tag_valid_q <= 1'b0;
      word_q <= '0;
    end else if (tag_valid_q || arrive) begin
      tag_valid_q <= 1'b1;
      word_q <= write_hit ? ((base & ~write_clr) | write_set) : base;
    end
  end

  assign pick_ready = tag_valid_q && nonempty;
  assign pick_voq = {req_word, pick_index};
  assign pick_bucket = req_bucket;

  // The register never holds a VOQ that is in a slot
  no_taken_in_word: assert property (@(posedge clk) disable iff (!rst_n) !tag_valid_q || ((word_q & taken_mask) == '0));

endmodule
