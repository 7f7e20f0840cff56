// Bank arbitration at S1 between the arrival head, the dequeue queue and the
// maintenance head, one access per bank and cycle. A matrix of taken order
// between the two queues keeps arrivals and dequeues of one VOQ in port order,
// and the arrival head goes as one access with the oldest dequeue of its VOQ,
// in whichever order the two were taken. Other conflicts are won by a dequeue
// queue holding three, alternate otherwise, and maintenance goes last unless
// it has lost to arrivals four times.

module qs_arbiter
  import kqm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    enq_slot_valid,
  input  logic [1:0][VOQ_W-1:0]         enq_slot_voq,
  input  logic [1:0]                    enq_push_slot,

  input  logic [4:0]                    deq_slot_valid,
  input  logic [4:0][VOQ_W-1:0]         deq_slot_voq,
  input  logic [4:0]                    deq_push_slot,

  input  logic                          mnt_valid,
  input  logic [VOQ_W-BANK_ADDR_W-1:0]  mnt_bank,
  input  mnt_op_e                       mnt_op,

  output logic                          grant_arr,
  output logic                          grant_pair,
  output logic                          pair_arr_first,
  output logic                          grant_deq,
  output logic [4:0]                    deq_pop,
  output logic [VOQ_W-1:0]              deq_voq,
  output logic                          grant_mnt
);

  localparam int ENQ_SLOTS = 2;
  localparam int DEQ_SLOTS = 5;
  localparam int FORCE_AFTER = 4;
  localparam int BANK_W = VOQ_W - BANK_ADDR_W;

  // Bit older_q[i][j] is set when dequeue slot j was taken at or before the
  // edge that took arrival slot i (on one edge the dequeue counts first)
  logic [ENQ_SLOTS-1:0][DEQ_SLOTS-1:0] older_q;
  logic                                prio_arr_q;
  logic [2:0]                          mnt_losses_q;

  logic [VOQ_W-1:0]      arr_voq;
  logic [BANK_W-1:0]     arr_bank;
  logic [BANK_W-1:0]     deq_bank;
  logic [DEQ_SLOTS-1:0]  same;
  logic [DEQ_SLOTS-1:0]  same_first;
  logic [DEQ_SLOTS-1:0]  held_by_second;
  logic [DEQ_SLOTS-1:0]  held_by_deq;
  logic [DEQ_SLOTS-1:0]  held_by_arr;
  logic [DEQ_SLOTS-1:0]  eligible;
  logic [DEQ_SLOTS-1:0]  clear_of_arr;
  logic [DEQ_SLOTS-1:0]  pick_from;
  logic [DEQ_SLOTS-1:0]  oldest;
  logic                  deq_full;
  logic                  arr_ok;
  logic                  deq_ok;
  logic                  pair_deq_first;

  assign arr_voq = enq_slot_voq[0];
  assign arr_bank = arr_voq[BANK_W-1:0];

  // Taken order against the arrivals and against older dequeues
  always_comb begin
    for (int j = 0; j < DEQ_SLOTS; j++) begin
      same[j] = deq_slot_valid[j] && (deq_slot_voq[j] == arr_voq);
      held_by_second[j] = enq_slot_valid[1] && (enq_slot_voq[1] == deq_slot_voq[j]) && !older_q[1][j];
      held_by_deq[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        held_by_deq[j] = held_by_deq[j] || (deq_slot_valid[k] && (deq_slot_voq[k] == deq_slot_voq[j]));
      end
    end
  end

  assign same_first = same & ~(same - DEQ_SLOTS'(1));
  assign held_by_arr = deq_slot_valid & (held_by_second | ({DEQ_SLOTS{enq_slot_valid[0]}} & same & ~older_q[0]));
  assign eligible = deq_slot_valid & ~held_by_deq & ~held_by_arr;
  assign deq_ok = eligible != '0;
  assign deq_full = deq_slot_valid[2];

  // Below three entries the dequeue side prefers an entry whose bank the
  // arrival head does not need, so that most conflicts never arise. From
  // three on it takes the oldest eligible entry, so none is passed over for
  // long.
  always_comb begin
    for (int j = 0; j < DEQ_SLOTS; j++) begin
      clear_of_arr[j] = deq_slot_voq[j][BANK_W-1:0] != arr_bank;
    end
  end

  assign pick_from = (deq_full || !arr_ok || ((eligible & clear_of_arr) == '0))
                   ? eligible : (eligible & clear_of_arr);
  assign oldest = pick_from & ~(pick_from - DEQ_SLOTS'(1));

  // The arrival waits while two dequeues of its VOQ are older than it, and
  // pairs behind a single older one. It may also pair ahead of the first
  // younger one, unless the next arrival is of the same VOQ and older still.
  assign arr_ok = enq_slot_valid[0] && ((same & ~same_first & older_q[0]) == '0);
  assign pair_deq_first = (same_first & older_q[0]) != '0;
  assign pair_arr_first = (same_first & ~older_q[0] & ~held_by_second) != '0;
  assign grant_pair = arr_ok && (pair_deq_first || pair_arr_first);

  always_comb begin
    deq_voq = '0;
    for (int j = 0; j < DEQ_SLOTS; j++) begin
      deq_voq = deq_voq | ({VOQ_W{oldest[j]}} & deq_slot_voq[j]);
    end
  end

  assign deq_bank = deq_voq[BANK_W-1:0];

  // Priority between a lone arrival, a lone dequeue and maintenance
  logic deq_wins;
  logic mnt_forced;
  logic mnt_meets_arr;
  logic mnt_meets_deq;
  logic mnt_takes;
  logic arr_side;
  logic side_conflict;

  assign deq_wins = deq_full || !prio_arr_q;
  assign mnt_forced = mnt_losses_q == 3'(FORCE_AFTER);

  // A rollback may set a wheel bit, and the wheel takes one set a cycle, so a
  // rollback meets every arrival whatever the bank.
  assign mnt_meets_arr = (mnt_bank == arr_bank) || (mnt_op == MNT_ROLLBACK);
  assign mnt_meets_deq = mnt_bank == deq_bank;

  // A forced maintenance operation takes the arrival's place, and with it the
  // arrival's turn against a dequeue on the same bank.
  assign mnt_takes = !grant_pair && mnt_valid && mnt_forced && arr_ok && mnt_meets_arr
                   && !(deq_ok && mnt_meets_deq && deq_wins);
  assign arr_side = arr_ok && !mnt_takes;
  assign side_conflict = !grant_pair && deq_ok
                       && ((arr_side && (arr_bank == deq_bank)) || (mnt_takes && mnt_meets_deq));

  assign grant_deq = !grant_pair && deq_ok && !(side_conflict && !deq_wins);
  assign grant_arr = arr_side && !(side_conflict && deq_wins);
  assign grant_mnt = mnt_takes
                   || (mnt_valid && !(grant_deq && mnt_meets_deq) && !(grant_arr && mnt_meets_arr));
  assign deq_pop = grant_pair ? same_first : ({DEQ_SLOTS{grant_deq}} & oldest);

  // Alternation and maintenance losses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prio_arr_q <= 1'b0;
      mnt_losses_q <= '0;
    end else begin
      if (side_conflict) begin
        prio_arr_q <= deq_wins;
      end
      if (grant_mnt) begin
        mnt_losses_q <= '0;
      end else if (mnt_valid && grant_arr && !grant_pair && mnt_meets_arr && !mnt_forced) begin
        mnt_losses_q <= mnt_losses_q + 3'd1;
      end
    end
  end

  // Taken order, moved along with the entries of both queues
  logic [ENQ_SLOTS:0][DEQ_SLOTS:0] older_ext;
  logic [DEQ_SLOTS-1:0]            deq_moves;

  always_comb begin
    older_ext = '0;
    for (int i = 0; i < ENQ_SLOTS; i++) begin
      for (int j = 0; j < DEQ_SLOTS; j++) begin
        older_ext[i][j] = older_q[i][j];
      end
    end
    deq_moves = '0;
    for (int k = 0; k < DEQ_SLOTS; k++) begin
      deq_moves = deq_moves | (deq_pop << k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end else begin
      for (int i = 0; i < ENQ_SLOTS; i++) begin
        for (int j = 0; j < DEQ_SLOTS; j++) begin
          if (enq_push_slot[i]) begin
            older_q[i][j] <= 1'b1;
          end else if (deq_push_slot[j]) begin
            older_q[i][j] <= 1'b0;
          end else begin
            older_q[i][j] <= older_ext[i + int'(grant_arr)][j + int'(deq_moves[j])];
          end
        end
      end
    end
  end

  // Checks
  a_pair_same_voq: assert property (@(posedge clk) disable iff (!rst_n)
    !grant_pair || ((deq_pop & same) != '0));
  a_one_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
    !(grant_arr && grant_deq && (arr_bank == deq_bank))
    && !(grant_arr && grant_mnt && mnt_meets_arr)
    && !(grant_deq && grant_mnt && mnt_meets_deq));

endmodule
