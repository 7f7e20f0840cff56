// Free-page allocator of the eviction engine. The single-port bitmap macro
// holds one bit per 64 KB page (set means free), and a 256-bit summary in
// flops marks the words that still hold a free page, so a search reads only
// a word that is known to be non-empty. Page frees, the clear of an issued
// page and the search share the port, each as a read followed by one cycle of
// modify and write, so no read data is ever held across a write.

module ee_page_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [7:0]  init_addr,
  input  logic        free_valid,
  input  logic [13:0] free_page,
  input  logic        take,
  output logic        cand_valid,
  output logic [13:0] cand_page
);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_CLEAR,
    OP_FREE,
    OP_SEARCH
  } op_e;

  function automatic logic [3:0] first_set16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Bitmap macro
  logic        mem_en;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wr_data;
  logic [63:0] mem_rd_data;

  sram_free u_free_mem (
    .clk     (clk),
    .en      (mem_en),
    .addr    (mem_addr),
    .we      (mem_we),
    .wr_data (mem_wr_data),
    .rd_data (mem_rd_data)
  );

  // Page free queue
  localparam int QUEUE_LOG2 = 3;

  logic [13:0]         queue_page [1 << QUEUE_LOG2];
  logic [QUEUE_LOG2:0] queue_wr_ptr;
  logic [QUEUE_LOG2:0] queue_rd_ptr;
  logic                queue_empty;
  logic                queue_full;
  logic                queue_pop;

  assign queue_empty = (queue_wr_ptr == queue_rd_ptr);
  assign queue_full = (queue_wr_ptr == {~queue_rd_ptr[QUEUE_LOG2], queue_rd_ptr[QUEUE_LOG2-1:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= '0;
    end else if (free_valid && !queue_full) begin
      queue_wr_ptr <= queue_wr_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid && !queue_full) begin
      queue_page[queue_wr_ptr[QUEUE_LOG2-1:0]] <= free_page;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_rd_ptr <= '0;
    end else if (queue_pop) begin
      queue_rd_ptr <= queue_rd_ptr + 1'b1;
    end
  end

  // Summary search, registered to keep the 256-bit find off the macro address
  logic [255:0] summary;
  logic [15:0]  group_any;
  logic [3:0]   group_index;
  logic [15:0]  group_bits;
  logic [7:0]   search_word;
  logic         search_any;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |summary[16*g +: 16];
  end

  assign group_index = first_set16(group_any);
  assign group_bits = summary[16*group_index +: 16];

  always_ff @(posedge clk) begin
    search_word <= {group_index, first_set16(group_bits)};
    search_any <= |group_any;
  end

  // Port sequencer
  op_e         op;
  logic [13:0] op_page;
  logic        clear_pending;
  logic [13:0] clear_page;
  logic [63:0] page_mask;
  logic [63:0] word_cleared;
  logic [63:0] word_freed;
  logic [3:0]  word_group_any;
  logic [1:0]  word_group;
  logic [15:0] word_group_bits;
  logic [5:0]  word_first;

  assign page_mask = 64'd1 << op_page[5:0];
  assign word_cleared = mem_rd_data & ~page_mask;
  assign word_freed = mem_rd_data | page_mask;

  for (genvar g = 0; g < 4; g++) begin : g_word_group
    assign word_group_any[g] = |mem_rd_data[16*g +: 16];
  end

  assign word_group = 2'(first_set16({12'b0, word_group_any}));
  assign word_group_bits = mem_rd_data[16*word_group +: 16];
  assign word_first = {word_group, first_set16(word_group_bits)};

  assign queue_pop = !init_busy && op == OP_NONE && !clear_pending && !queue_empty;

  always_comb begin
    mem_en = 1'b0;
    mem_we = 1'b0;
    mem_addr = op_page[13:6];
    mem_wr_data = word_freed;
    if (init_busy) begin
      mem_en = 1'b1;
      mem_we = 1'b1;
      mem_addr = init_addr;
      mem_wr_data = '1;
    end else begin
      case (op)
        OP_CLEAR: begin
          mem_en = 1'b1;
          mem_we = 1'b1;
          mem_wr_data = word_cleared;
        end
        OP_FREE: begin
          mem_en = 1'b1;
          mem_we = 1'b1;
        end
        OP_SEARCH: begin
        end
        default: begin
          if (clear_pending) begin
            mem_en = 1'b1;
            mem_addr = clear_page[13:6];
          end else if (!queue_empty) begin
            mem_en = 1'b1;
            mem_addr = queue_page[queue_rd_ptr[QUEUE_LOG2-1:0]][13:6];
          end else if (!cand_valid && search_any) begin
            mem_en = 1'b1;
            mem_addr = search_word;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_NONE;
      clear_pending <= 1'b0;
      cand_valid <= 1'b0;
      summary <= '1;
    end else begin
      if (take) begin
        clear_pending <= 1'b1;
        cand_valid <= 1'b0;
      end

      if (!init_busy) begin
        case (op)
          OP_CLEAR: begin
            summary[op_page[13:6]] <= |word_cleared;
            op <= OP_NONE;
          end
          OP_FREE: begin
            summary[op_page[13:6]] <= 1'b1;
            op <= OP_NONE;
          end
          OP_SEARCH: begin
            // A stale summary bit reads an empty word, which is dropped here.
            if (|word_group_any) begin
              cand_valid <= 1'b1;
            end else begin
              summary[op_page[13:6]] <= 1'b0;
            end
            op <= OP_NONE;
          end
          default: begin
            if (clear_pending) begin
              op <= OP_CLEAR;
              clear_pending <= 1'b0;
            end else if (!queue_empty) begin
              op <= OP_FREE;
            end else if (!cand_valid && search_any) begin
              op <= OP_SEARCH;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      clear_page <= cand_page;
    end
  end

  always_ff @(posedge clk) begin
    if (op == OP_NONE) begin
      if (clear_pending) begin
        op_page <= clear_page;
      end else if (!queue_empty) begin
        op_page <= queue_page[queue_rd_ptr[QUEUE_LOG2-1:0]];
      end else begin
        op_page <= {search_word, 6'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op == OP_SEARCH) begin
      cand_page <= {op_page[13:6], word_first};
    end
  end

  // The queue drains one free every two cycles at best. A free that finds it
  // full is lost, so the page stays allocated until the next core reset.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(free_valid && queue_full))
        else $error("page free queue overflow");
    end
  end

endmodule
