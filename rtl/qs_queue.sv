// Small shift-register queue, written straight from its port. Any one slot
// can leave in a cycle, and the slots above it move down. The low KEY_W bits
// of every slot are visible to the arbiter.

module qs_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int KEY_W = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic [DEPTH-1:0]            pop_slot,
  output logic [DEPTH-1:0]            slot_valid,
  output logic [DEPTH-1:0][KEY_W-1:0] slot_key,
  output logic [WIDTH-1:0]            pop_data,
  output logic [DEPTH-1:0]            push_slot,
  output logic                        full_next,
  output logic                        nearly_full_next
);

  logic [DEPTH-1:0]            moves;
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;

  // A slot moves down when it or a slot below it leaves
  always_comb begin
    moves = '0;
    for (int k = 0; k < DEPTH; k++) begin
      moves = moves | (pop_slot << k);
    end
  end

  assign kept = (slot_valid & ~moves) | ((slot_valid >> 1) & moves);

  // A push lands on the first free slot
  assign push_slot = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};
  assign valid_next = kept | push_slot;
  assign full_next = valid_next[DEPTH-1];
  assign nearly_full_next = valid_next[DEPTH-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [WIDTH-1:0] above;
    logic [WIDTH-1:0] data_q;

    if (i < DEPTH - 1) begin : g_below_top
      assign above = slot_data[i+1];
    end else begin : g_top
      assign above = data_q;
    end

    always_ff @(posedge clk) begin
      if (push_slot[i]) begin
        data_q <= push_data;
      end else if (moves[i]) begin
        data_q <= above;
      end
    end

    assign slot_data[i] = data_q;
    assign slot_key[i] = data_q[KEY_W-1:0];
  end

  // Entry that leaves
  always_comb begin
    pop_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_data = pop_data | ({WIDTH{pop_slot[i]}} & slot_data[i]);
    end
  end

  // Checks
  a_no_lost_push: assert property (@(posedge clk) disable iff (!rst_n)
    !push || (push_slot != '0));
  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n)
    ((pop_slot & ~slot_valid) == '0) && ((pop_slot & (pop_slot - (DEPTH)'(1))) == '0));

endmodule
