// Waiting clears and refiles of one wheel macro, with the head entry in a
// register of its own so that the write port decides from registers alone

module es_update_queue #(
  parameter int DEPTH = 8,
  parameter int COUNT_W = $clog2(DEPTH + 2)
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               push,
  input  logic [7:0]         push_index,
  input  logic               push_clear_valid,
  input  logic [4:0]         push_clear_bucket,
  input  logic               push_set_valid,
  input  logic [4:0]         push_set_bucket,

  input  logic               cancel_valid,
  input  logic [7:0]         cancel_index,

  output logic               head_valid,
  output logic               head_set,
  output logic [7:0]         head_index,
  output logic [4:0]         head_bucket,
  input  logic               head_take,

  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  // Entries behind the head
  logic [7:0] index_q [DEPTH];
  logic [DEPTH-1:0] clear_valid_q;
  logic [4:0] clear_bucket_q [DEPTH];
  logic [DEPTH-1:0] set_valid_q;
  logic [4:0] set_bucket_q [DEPTH];
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] write_ptr_q;
  logic [COUNT_W-1:0] stored_q;

  // Head entry
  logic       head_full_q;
  logic [7:0] head_index_q;
  logic       head_clear_q;
  logic [4:0] head_clear_bucket_q;
  logic       head_set_q;
  logic [4:0] head_set_bucket_q;

  // A push whose VOQ is set in the same cycle loses its clear
  logic push_clear;

  assign push_clear = push_clear_valid && !(cancel_valid && (cancel_index == push_index));

  // Head operation. The clear goes first, so that a refile whose two buckets
  // meet under the sweep's redirection keeps its bit.
  logic head_leaves;
  logic refill;
  logic from_store;
  logic from_push;
  logic store_push;

  assign head_valid = head_full_q && (head_clear_q || head_set_q);
  assign head_set = !head_clear_q;
  assign head_index = head_index_q;
  assign head_bucket = head_clear_q ? head_clear_bucket_q : head_set_bucket_q;

  // The head leaves with its last write, or at once if a set cancelled its
  // only write
  assign head_leaves = head_full_q && (head_take ? !(head_clear_q && head_set_q) : !head_valid);
  assign refill = !head_full_q || head_leaves;
  assign from_store = refill && (stored_q != '0);
  assign from_push = refill && (stored_q == '0) && push;
  assign store_push = push && !from_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full_q <= 1'b0;
      head_clear_q <= 1'b0;
      head_set_q <= 1'b0;
    end else if (from_store) begin
      head_full_q <= 1'b1;
      head_clear_q <= clear_valid_q[read_ptr_q] && !(cancel_valid && (cancel_index == index_q[read_ptr_q]));
      head_set_q <= set_valid_q[read_ptr_q];
    end else if (from_push) begin
      head_full_q <= 1'b1;
      head_clear_q <= push_clear;
      head_set_q <= push_set_valid;
    end else if (refill) begin
      head_full_q <= 1'b0;
    end else begin
      if (cancel_valid && (cancel_index == head_index_q)) begin
        head_clear_q <= 1'b0;
      end
      if (head_take && head_clear_q) begin
        head_clear_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head_index_q <= index_q[read_ptr_q];
      head_clear_bucket_q <= clear_bucket_q[read_ptr_q];
      head_set_bucket_q <= set_bucket_q[read_ptr_q];
    end else if (from_push) begin
      head_index_q <= push_index;
      head_clear_bucket_q <= push_clear_bucket;
      head_set_bucket_q <= push_set_bucket;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid_q <= '0;
      set_valid_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (cancel_valid && (index_q[e] == cancel_index)) begin
          clear_valid_q[e] <= 1'b0;
        end
      end
      if (store_push) begin
        clear_valid_q[write_ptr_q] <= push_clear;
        set_valid_q[write_ptr_q] <= push_set_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      index_q[write_ptr_q] <= push_index;
      clear_bucket_q[write_ptr_q] <= push_clear_bucket;
      set_bucket_q[write_ptr_q] <= push_set_bucket;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      write_ptr_q <= '0;
      stored_q <= '0;
    end else begin
      if (from_store) begin
        read_ptr_q <= read_ptr_q + PTR_W'(1);
      end
      if (store_push) begin
        write_ptr_q <= write_ptr_q + PTR_W'(1);
      end
      stored_q <= stored_q + COUNT_W'(store_push) - COUNT_W'(from_store);
    end
  end

  assign count = stored_q + COUNT_W'(head_full_q);

  never_full: assert property (@(posedge clk) disable iff (!rst_n) !store_push || from_store || (stored_q < COUNT_W'(DEPTH)));

endmodule
