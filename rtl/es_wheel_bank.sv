// One wheel macro with its ports. The write port serves the initial clear,
// then sets from arrivals, then alternates between waiting clears and the
// merge. The read port serves the merge first and then the lanes in turn. A
// read misses the writes at its own edge and the next, so waiting clears and
// merge writes keep off a word under read, and the sets that hit it are
// added to the registered read word.

module es_wheel_bank #(
  parameter int LANES = 4,
  parameter int UPDATE_DEPTH = 8,
  parameter int LANE_W = $clog2(LANES),
  parameter int COUNT_W = $clog2(UPDATE_DEPTH + 2)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                init_valid,
  input  logic [6:0]          init_addr,

  input  logic                set_valid,
  input  logic [7:0]          set_index,
  input  logic [4:0]          set_bucket,

  input  logic                update_valid,
  input  logic [7:0]          update_index,
  input  logic                update_clear_valid,
  input  logic [4:0]          update_clear_bucket,
  input  logic                update_set_valid,
  input  logic [4:0]          update_set_bucket,
  output logic [COUNT_W-1:0]  update_count,

  input  logic                remap_valid,
  input  logic [4:0]          remap_bucket,
  input  logic                merge_start,
  output logic                merge_busy,

  input  logic [LANES-1:0]    lane_req,
  input  logic [LANES*7-1:0]  lane_addr,
  output logic [LANES-1:0]    lane_grant,

  output logic                rd_valid,
  output logic                rd_merge,
  output logic [LANE_W-1:0]   rd_lane,
  output logic [63:0]         rd_data,

  output logic                wr_valid,
  output logic [6:0]          wr_addr,
  output logic [63:0]         wr_set,
  output logic [63:0]         wr_clr,
  output logic                wr_set_any,
  output logic                wr_zero
);

  import kqm_pkg::*;

  // Sets aimed at the bucket being swept go to the next one
  function automatic logic [4:0] remap(input logic [4:0] bucket, input logic active, input logic [4:0] swept);
    return (active && (bucket == swept)) ? bucket + 5'd1 : bucket;
  endfunction

  // Waiting clears and refiles
  logic       head_valid;
  logic       head_set;
  logic [7:0] head_index;
  logic [4:0] head_bucket;
  logic       head_take;

  es_update_queue #(
    .DEPTH (UPDATE_DEPTH)
  ) u_update_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .push              (update_valid),
    .push_index        (update_index),
    .push_clear_valid  (update_clear_valid),
    .push_clear_bucket (update_clear_bucket),
    .push_set_valid    (update_set_valid),
    .push_set_bucket   (update_set_bucket),
    .cancel_valid      (set_valid),
    .cancel_index      (set_index),
    .head_valid        (head_valid),
    .head_set          (head_set),
    .head_index        (head_index),
    .head_bucket       (head_bucket),
    .head_take         (head_take),
    .count             (update_count)
  );

  // Merge of the swept bucket, one word at a time
  typedef enum logic [2:0] {
    MERGE_IDLE,
    MERGE_READ,
    MERGE_WAIT,
    MERGE_OR,
    MERGE_ZERO
  } merge_state_e;

  merge_state_e merge_state_q;
  logic [1:0]   merge_word_q;
  logic [63:0]  merge_data_q;
  logic         merge_write;
  logic         merge_take;
  logic [6:0]   merge_addr;
  logic         merge_read;
  logic         merge_read_go;

  assign merge_busy = merge_state_q != MERGE_IDLE;
  assign merge_write = (merge_state_q == MERGE_OR) || (merge_state_q == MERGE_ZERO);
  assign merge_addr = (merge_state_q == MERGE_OR) ? {remap_bucket + 5'd1, merge_word_q} : {remap_bucket, merge_word_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state_q <= MERGE_IDLE;
      merge_word_q <= '0;
    end else begin
      case (merge_state_q)
        MERGE_IDLE: begin
          if (merge_start) begin
            merge_state_q <= MERGE_READ;
          end
        end
        MERGE_READ: begin
          if (merge_read_go) begin
            merge_state_q <= MERGE_WAIT;
          end
        end
        MERGE_WAIT: begin
          if (rd_valid && rd_merge) begin
            merge_state_q <= (rd_data == '0) ? MERGE_ZERO : MERGE_OR;
          end
        end
        MERGE_OR: begin
          if (merge_take) begin
            merge_state_q <= MERGE_ZERO;
          end
        end
        default: begin
          if (merge_take) begin
            merge_word_q <= merge_word_q + 2'd1;
            merge_state_q <= (&merge_word_q) ? MERGE_IDLE : MERGE_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (merge_state_q == MERGE_WAIT) begin
      merge_data_q <= rd_data;
    end
  end

  // Write port. Waiting clears and merge writes keep off the word read at
  // the last edge, and reads keep off the word that they write.
  logic       turn_q;
  logic       fixed_write;
  logic [6:0] queue_addr;
  logic       queue_ok;
  logic       merge_ok;
  logic       queue_go;
  logic       flex_write;
  logic [6:0] flex_addr;
  logic [6:0] set_addr;
  logic       first_valid_q;
  logic [6:0] first_addr_q;

  assign fixed_write = init_valid || set_valid;
  assign set_addr = {remap(set_bucket, remap_valid, remap_bucket), set_index[7:6]};
  assign queue_addr = head_set ? {remap(head_bucket, remap_valid, remap_bucket), head_index[7:6]} : {head_bucket, head_index[7:6]};
  assign queue_ok = head_valid && !(first_valid_q && (queue_addr == first_addr_q));
  assign merge_ok = merge_write && !(first_valid_q && (merge_addr == first_addr_q));
  assign queue_go = !fixed_write && queue_ok && (!merge_ok || !turn_q);
  assign merge_take = !fixed_write && merge_ok && !queue_go;
  assign head_take = queue_go;
  assign flex_write = queue_go || merge_take;
  assign flex_addr = queue_go ? queue_addr : merge_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else if (queue_ok && merge_ok && !fixed_write) begin
      turn_q <= !turn_q;
    end
  end

  always_comb begin
    wr_valid = 1'b1;
    wr_addr = flex_addr;
    wr_set = '0;
    wr_clr = '0;
    if (init_valid) begin
      wr_addr = init_addr;
      wr_clr = '1;
    end else if (set_valid) begin
      wr_addr = set_addr;
      wr_set = 64'd1 << set_index[5:0];
    end else if (queue_go) begin
      if (head_set) begin
        wr_set = 64'd1 << head_index[5:0];
      end else begin
        wr_clr = 64'd1 << head_index[5:0];
      end
    end else if (merge_take) begin
      if (merge_state_q == MERGE_OR) begin
        wr_set = merge_data_q;
      end else begin
        wr_clr = '1;
      end
    end else begin
      wr_valid = 1'b0;
    end
  end

  assign wr_set_any = !init_valid && (set_valid || (queue_go && head_set) || (merge_take && (merge_state_q == MERGE_OR)));
  assign wr_zero = init_valid || (merge_take && (merge_state_q == MERGE_ZERO));

  // Read port
  logic [LANES-1:0]  lane_open;
  logic [LANES-1:0]  lane_pick;
  logic [LANE_W-1:0] lane_index;
  logic              lane_found;
  logic              port_rd_en;
  logic [6:0]        port_rd_addr;
  logic [6:0]        merge_read_addr;

  assign merge_read = merge_state_q == MERGE_READ;
  assign merge_read_addr = {remap_bucket, merge_word_q};
  assign merge_read_go = merge_read && !(flex_write && (flex_addr == merge_read_addr));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_open[l] = lane_req[l] && !merge_read_go && !(flex_write && (flex_addr == lane_addr[l*7 +: 7]));
    end
  end

  es_round_robin #(
    .WIDTH (LANES)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (lane_open),
    .advance (1'b1),
    .grant   (lane_pick),
    .index   (lane_index),
    .found   (lane_found)
  );

  assign lane_grant = lane_pick;
  assign port_rd_en = merge_read_go || lane_found;
  assign port_rd_addr = merge_read_go ? merge_read_addr : lane_addr[lane_index*7 +: 7];

  // Macro
  logic [63:0] macro_rd_data;

  sram_wheel u_sram (
    .clk     (clk),
    .rd_en   (port_rd_en),
    .rd_addr (port_rd_addr),
    .rd_data (macro_rd_data),
    .wr_en   (wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_set),
    .wr_mask (wr_set | wr_clr)
  );

  // Read correction: sets at the read edge and the next one
  logic              first_merge_q;
  logic [LANE_W-1:0] first_lane_q;
  logic              first_hit_q;
  logic [5:0]        first_bit_q;
  logic              second_merge_q;
  logic [LANE_W-1:0] second_lane_q;
  logic              second_first_hit_q;
  logic [5:0]        second_first_bit_q;
  logic              second_hit_q;
  logic [5:0]        second_bit_q;
  logic [63:0]       raw_q;
  logic              set_write;

  assign set_write = set_valid && !init_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      first_valid_q <= port_rd_en;
      rd_valid <= first_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rd_en) begin
      first_merge_q <= merge_read_go;
      first_lane_q <= lane_index;
      first_addr_q <= port_rd_addr;
      first_hit_q <= set_write && (set_addr == port_rd_addr);
      first_bit_q <= set_index[5:0];
    end
    if (first_valid_q) begin
      second_merge_q <= first_merge_q;
      second_lane_q <= first_lane_q;
      second_first_hit_q <= first_hit_q;
      second_first_bit_q <= first_bit_q;
      second_hit_q <= set_write && (set_addr == first_addr_q);
      second_bit_q <= set_index[5:0];
      raw_q <= macro_rd_data;
    end
  end

  assign rd_merge = second_merge_q;
  assign rd_lane = second_lane_q;
  assign rd_data = raw_q | (second_first_hit_q ? 64'd1 << second_first_bit_q : '0) | (second_hit_q ? 64'd1 << second_bit_q : '0);

  // Only sets may meet a read in flight, and nothing reads during the clear
  flex_off_reads: assert property (@(posedge clk) disable iff (!rst_n) !flex_write || !((port_rd_en && (flex_addr == port_rd_addr)) || (first_valid_q && (flex_addr == first_addr_q))));
  no_read_in_clear: assert property (@(posedge clk) disable iff (!rst_n) !(init_valid && port_rd_en));

endmodule
