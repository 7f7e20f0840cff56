// Eviction slots. Each of the eight slots is one core-side credit: a lane
// pick takes a free slot and is validated in the queue state through the
// maintenance port. A stale or refiled pick frees its slot at once. A moved
// pick is pushed toward the memory clock and holds its slot until its last
// command has issued, or until it is rolled back after a memory reset.

module evict_pick #(
  parameter int LANES = 4,
  parameter int UPDATE_DEPTH = 8,
  parameter int COUNT_W = $clog2(UPDATE_DEPTH + 2)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear_busy,
  input  logic                                  select_on,

  input  logic [LANES-1:0]                      pick_ready,
  input  logic [LANES*10-1:0]                   pick_voq,
  input  logic [LANES*5-1:0]                    pick_bucket,
  output logic [LANES-1:0]                      pick_grant,

  output logic [kqm_pkg::SLOTS-1:0]             slot_taken,
  output logic [kqm_pkg::SLOTS*10-1:0]          slot_voq,

  output logic                                  rearm_valid,
  output logic [3:0]                            rearm_word,
  output logic [4:0]                            rearm_bucket,

  input  logic                                  remap_valid,
  input  logic [4:0]                            remap_bucket,

  input  logic [4*COUNT_W-1:0]                  update_count,
  output logic                                  update_valid,
  output logic [9:0]                            update_voq,
  output logic                                  update_clear_valid,
  output logic [4:0]                            update_clear_bucket,
  output logic                                  update_set_valid,
  output logic [4:0]                            update_set_bucket,

  input  logic                                  sweep_valid,
  input  logic [9:0]                            sweep_voq,
  input  logic [4:0]                            sweep_bucket,
  output logic                                  sweep_take,

  output logic                                  mnt_valid,
  input  logic                                  mnt_ready,
  output kqm_pkg::mnt_op_e                      mnt_op,
  output logic [9:0]                            mnt_voq,
  output logic [4:0]                            mnt_bucket,
  output logic [kqm_pkg::MOVE_W-1:0]            mnt_bytes,
  output logic [kqm_pkg::MNT_TAG_W-1:0]         mnt_tag,

  input  logic                                  res_valid,
  input  kqm_pkg::mnt_op_e                      res_op,
  input  kqm_pkg::mnt_res_e                     res_kind,
  input  logic [9:0]                            res_voq,
  input  logic [4:0]                            res_bucket,
  input  logic [4:0]                            res_head_bucket,
  input  logic [kqm_pkg::MOVE_W-1:0]            res_bytes,
  input  logic                                  res_empty,
  input  logic [kqm_pkg::MNT_TAG_W-1:0]         res_tag,

  input  logic                                  mem_in_reset,
  output logic                                  req_valid,
  input  logic                                  req_ready,
  output logic [kqm_pkg::REQ_W-1:0]             req_data,
  input  logic [kqm_pkg::SLOTS-1:0]             slot_done_toggle,
  input  logic [kqm_pkg::SLOTS*kqm_pkg::MOVE_W-1:0] slot_issued_bytes,

  output logic [31:0]                           st_stale_picks
);

  import kqm_pkg::*;

  localparam int LANE_W = $clog2(LANES);
  localparam int CREDIT_W = $clog2(SLOTS + 1);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_QUEUED,
    SLOT_CHECKING,
    SLOT_MOVED,
    SLOT_ISSUED
  } slot_state_e;

  slot_state_e       state_q [SLOTS];
  logic [VOQ_W-1:0]  voq_q [SLOTS];
  logic [BUCKET_W-1:0] bucket_q [SLOTS];
  logic [MOVE_W-1:0] bytes_q [SLOTS];
  logic [SLOTS-1:0]  toggle_q;
  logic [CREDIT_W-1:0] credits_q;

  logic [SLOTS-1:0] free_vec;
  logic [SLOTS-1:0] queued_vec;
  logic [SLOTS-1:0] checking_vec;
  logic [SLOTS-1:0] moved_vec;
  logic [SLOTS-1:0] issued_vec;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_vec[s] = state_q[s] == SLOT_FREE;
      queued_vec[s] = state_q[s] == SLOT_QUEUED;
      checking_vec[s] = state_q[s] == SLOT_CHECKING;
      moved_vec[s] = state_q[s] == SLOT_MOVED;
      issued_vec[s] = state_q[s] == SLOT_ISSUED;
      slot_voq[s*VOQ_W +: VOQ_W] = voq_q[s];
    end
  end

  assign slot_taken = ~free_vec;

  // Done toggles from the memory clock
  logic [SLOTS-1:0] done_sync;

  for (genvar s = 0; s < SLOTS; s++) begin : g_done_sync
    sync_bit #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (slot_done_toggle[s]),
      .q     (done_sync[s])
    );
  end

  // Room in the wheel's update queues for every result that can still come.
  // It is registered, so it keeps a place for the pick of the cycle before.
  logic [CREDIT_W-1:0] validating;
  logic                room;
  logic                room_q;

  always_comb begin
    validating = '0;
    for (int s = 0; s < SLOTS; s++) begin
      validating = validating + CREDIT_W'(queued_vec[s] | checking_vec[s]);
    end
    room = 1'b1;
    for (int m = 0; m < 4; m++) begin
      if (32'(update_count[m*COUNT_W +: COUNT_W]) + 32'(validating) + 32'd2 > UPDATE_DEPTH) begin
        room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= room;
    end
  end

  // Pick: one lane a cycle, into the lowest free slot
  logic              can_pick;
  logic              pick_fire;
  logic [LANE_W-1:0] lane_index;
  logic [SLOTS-1:0]  free_first;
  logic              free_found;

  assign can_pick = select_on && !clear_busy && (credits_q != '0) && room_q;

  es_round_robin #(
    .WIDTH (LANES)
  ) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (can_pick ? pick_ready : '0),
    .advance (1'b1),
    .grant   (pick_grant),
    .index   (lane_index),
    .found   (pick_fire)
  );

  es_find_first #(
    .WIDTH (SLOTS)
  ) u_free_slot (
    .req   (free_vec),
    .first (free_first),
    .found (free_found)
  );

  // Maintenance operation: rollbacks first, then validations and sweeps in turn.
  // A skid register behind the output lets the next operation be chosen from
  // registered state alone, so mnt_ready drives only the output registers.
  logic              mnt_load;
  logic [SLOTS-1:0]  rollback_q;
  logic [SLOTS-1:0]  rollback_first;
  logic [SLOT_W-1:0] rollback_index;
  logic              rollback_any;
  logic [SLOTS-1:0]  check_first;
  logic [SLOT_W-1:0] check_index;
  logic              check_any;
  logic              take_rollback;
  logic              take_check;
  logic              turn_q;

  es_find_first #(
    .WIDTH (SLOTS)
  ) u_rollback_slot (
    .req   (rollback_q),
    .first (rollback_first),
    .found (rollback_any)
  );

  es_encode #(
    .WIDTH (SLOTS)
  ) u_rollback_index (
    .onehot (rollback_first),
    .index  (rollback_index)
  );

  es_round_robin #(
    .WIDTH (SLOTS)
  ) u_check_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (queued_vec),
    .advance (take_check),
    .grant   (check_first),
    .index   (check_index),
    .found   (check_any)
  );

  assign take_rollback = mnt_load && rollback_any;
  assign take_check = mnt_load && !rollback_any && check_any && (!sweep_valid || turn_q);
  assign sweep_take = mnt_load && !rollback_any && sweep_valid && !take_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (mnt_load && !rollback_any && check_any && sweep_valid) begin
      turn_q <= !take_check;
    end
  end

  // Next operation
  logic                 next_valid;
  mnt_op_e              next_op;
  logic [VOQ_W-1:0]     next_voq;
  logic [BUCKET_W-1:0]  next_bucket;
  logic [MOVE_W-1:0]    next_bytes;
  logic [MNT_TAG_W-1:0] next_tag;

  assign next_valid = take_rollback || take_check || sweep_take;

  always_comb begin
    if (rollback_any) begin
      next_op = MNT_ROLLBACK;
      next_voq = voq_q[rollback_index];
      next_bucket = bucket_q[rollback_index];
      next_bytes = bytes_q[rollback_index] - slot_issued_bytes[rollback_index*MOVE_W +: MOVE_W];
      next_tag = MNT_TAG_W'(rollback_index);
    end else if (take_check) begin
      next_op = MNT_VALIDATE;
      next_voq = voq_q[check_index];
      next_bucket = bucket_q[check_index];
      next_bytes = '0;
      next_tag = MNT_TAG_W'(check_index);
    end else begin
      next_op = MNT_SWEEP;
      next_voq = sweep_voq;
      next_bucket = sweep_bucket;
      next_bytes = '0;
      next_tag = '0;
    end
  end

  // Output and skid registers
  logic                 skid_valid_q;
  mnt_op_e              skid_op_q;
  logic [VOQ_W-1:0]     skid_voq_q;
  logic [BUCKET_W-1:0]  skid_bucket_q;
  logic [MOVE_W-1:0]    skid_bytes_q;
  logic [MNT_TAG_W-1:0] skid_tag_q;
  logic                 out_free;

  assign mnt_load = !skid_valid_q;
  assign out_free = !mnt_valid || mnt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      mnt_valid <= skid_valid_q || next_valid;
      skid_valid_q <= 1'b0;
    end else if (next_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_op <= MNT_VALIDATE;
      mnt_voq <= '0;
      mnt_bucket <= '0;
      mnt_bytes <= '0;
      mnt_tag <= '0;
    end else if (out_free) begin
      mnt_op <= skid_valid_q ? skid_op_q : next_op;
      mnt_voq <= skid_valid_q ? skid_voq_q : next_voq;
      mnt_bucket <= skid_valid_q ? skid_bucket_q : next_bucket;
      mnt_bytes <= skid_valid_q ? skid_bytes_q : next_bytes;
      mnt_tag <= skid_valid_q ? skid_tag_q : next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && next_valid) begin
      skid_op_q <= next_op;
      skid_voq_q <= next_voq;
      skid_bucket_q <= next_bucket;
      skid_bytes_q <= next_bytes;
      skid_tag_q <= next_tag;
    end
  end

  // Results of validations
  logic [SLOT_W-1:0] res_slot;
  logic              res_check;
  logic              res_drop;
  logic              res_moved;

  assign res_slot = res_tag[SLOT_W-1:0];
  assign res_check = res_valid && (res_op == MNT_VALIDATE) && !res_tag[MNT_TAG_W-1];
  assign res_drop = res_check && ((res_kind == RES_STALE) || (res_kind == RES_REFILE));
  assign res_moved = res_check && (res_kind == RES_MOVED);

  assign update_valid = res_drop || (res_moved && res_empty);
  assign update_voq = res_voq;
  assign update_clear_valid = 1'b1;
  assign update_clear_bucket = res_bucket;
  assign update_set_valid = res_kind == RES_REFILE;
  assign update_set_bucket = res_head_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_stale_picks <= '0;
    end else if (res_drop) begin
      st_stale_picks <= st_stale_picks + 32'd1;
    end
  end

  // Requests toward the memory clock
  logic [SLOTS-1:0]  push_first;
  logic [SLOT_W-1:0] push_index;
  logic              push_any;
  logic              push_fire;

  es_find_first #(
    .WIDTH (SLOTS)
  ) u_push_slot (
    .req   (moved_vec),
    .first (push_first),
    .found (push_any)
  );

  es_encode #(
    .WIDTH (SLOTS)
  ) u_push_index (
    .onehot (push_first),
    .index  (push_index)
  );

  assign req_valid = push_any;
  assign req_data = {push_index, voq_q[push_index], bytes_q[push_index]};
  assign push_fire = req_valid && req_ready;

  // Memory reset. After four cycles the done toggles and issued byte counts
  // are static, and every request not done is rolled back.
  logic [2:0]       reset_count_q;
  logic [SLOTS-1:0] done_vec;

  assign done_vec = issued_vec & (done_sync ^ toggle_q) & ~rollback_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count_q <= '0;
      rollback_q <= '0;
    end else begin
      if (!mem_in_reset) begin
        reset_count_q <= '0;
      end else if (reset_count_q != 3'd4) begin
        reset_count_q <= reset_count_q + 3'd1;
      end
      rollback_q <= (rollback_q & ~(take_rollback ? rollback_first : '0)) | ((mem_in_reset && (reset_count_q == 3'd3)) ? (issued_vec & ~done_vec) : '0);
    end
  end

  // Done slots, one a cycle, none while rollbacks wait
  logic [SLOTS-1:0]  done_first;
  logic [SLOT_W-1:0] done_index;
  logic              done_any;
  logic              done_fire;

  es_find_first #(
    .WIDTH (SLOTS)
  ) u_done_slot (
    .req   (done_vec),
    .first (done_first),
    .found (done_any)
  );

  es_encode #(
    .WIDTH (SLOTS)
  ) u_done_index (
    .onehot (done_first),
    .index  (done_index)
  );

  assign done_fire = done_any && !rollback_any;

  // A released slot marks its word again, because the lane may have dropped
  // the word's summary bit while the VOQ was masked, and the VOQ may have
  // taken new bytes meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rearm_valid <= 1'b0;
    end else begin
      rearm_valid <= take_rollback || done_fire;
    end
  end

  always_ff @(posedge clk) begin
    rearm_word <= take_rollback ? voq_q[rollback_index][9:6] : voq_q[done_index][9:6];
    rearm_bucket <= take_rollback ? bucket_q[rollback_index] : bucket_q[done_index];
  end

  // Slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state_q[s] <= SLOT_FREE;
      end
      toggle_q <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pick_fire && free_first[s]) begin
          state_q[s] <= SLOT_QUEUED;
        end
        if (take_check && check_first[s]) begin
          state_q[s] <= SLOT_CHECKING;
        end
        if (res_check && (res_slot == SLOT_W'(s))) begin
          state_q[s] <= res_moved ? SLOT_MOVED : SLOT_FREE;
        end
        if (push_fire && push_first[s]) begin
          state_q[s] <= SLOT_ISSUED;
          toggle_q[s] <= done_sync[s];
        end
        if ((take_rollback && rollback_first[s]) || (done_fire && done_first[s])) begin
          state_q[s] <= SLOT_FREE;
        end
      end
    end
  end

  // Slot records. A bucket being swept is followed into the next one, where
  // the merge puts its bits.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pick_fire && free_first[s]) begin
        voq_q[s] <= pick_voq[lane_index*VOQ_W +: VOQ_W];
        bucket_q[s] <= pick_bucket[lane_index*BUCKET_W +: BUCKET_W];
      end else if (remap_valid && (bucket_q[s] == remap_bucket)) begin
        bucket_q[s] <= bucket_q[s] + BUCKET_W'(1);
      end
      if (res_moved && (res_slot == SLOT_W'(s))) begin
        bytes_q[s] <= res_bytes;
      end
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(SLOTS);
    end else begin
      credits_q <= credits_q - CREDIT_W'(pick_fire) + CREDIT_W'(res_drop) + CREDIT_W'(take_rollback) + CREDIT_W'(done_fire);
    end
  end

  // Credits and slots agree, and no VOQ is in two taken slots
  credits_match: assert property (@(posedge clk) disable iff (!rst_n) 32'(credits_q) + $countones(slot_taken) == SLOTS);

  for (genvar s = 0; s < SLOTS; s++) begin : g_unique
    for (genvar t = s + 1; t < SLOTS; t++) begin : g_pair
      voq_unique: assert property (@(posedge clk) disable iff (!rst_n) !(slot_taken[s] && slot_taken[t] && (slot_voq[s*VOQ_W +: VOQ_W] == slot_voq[t*VOQ_W +: VOQ_W])));
    end
  end

  pick_has_slot: assert property (@(posedge clk) disable iff (!rst_n) !pick_fire || free_found);
  result_of_check: assert property (@(posedge clk) disable iff (!rst_n) !res_check || (checking_vec[res_slot] && (res_kind != RES_DONE)));

endmodule
