// Kimbolton-QM: age-based buffer admission and eviction manager, one slice

module kimbolton_qm #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_mem,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_mem_n,
  input  logic        presetn,

  input  logic        enq_valid,
  input  logic [63:0] enq_desc,
  output logic        enq_ready,
  input  logic        deq_valid,
  input  logic [47:0] deq_event,
  output logic        verdict_valid,
  output logic [15:0] verdict_data,

  output logic        evict_valid,
  output logic [63:0] evict_cmd,
  input  logic        evict_ready,
  input  logic        cpl_valid,
  input  logic [31:0] cpl_data,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import kqm_pkg::*;

  // Clocks
  logic core_clk;
  logic mem_clk;
  logic apb_clk;
  logic occ_core_so;
  logic occ_mem_so;

  occ_core u_occ_core (
    .pll_clk   (clk_core),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .cfg_si    (scan_in[0]),
    .cfg_so    (occ_core_so),
    .clk_out   (core_clk)
  );

  occ_mem u_occ_mem (
    .pll_clk   (clk_mem),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .cfg_si    (scan_in[15]),
    .cfg_so    (occ_mem_so),
    .clk_out   (mem_clk)
  );

  clk_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (apb_clk)
  );

  // Scan ports. Chains are stitched after placement; the two controller
  // registers are the only elements that the RTL places on them.
  always_comb begin
    scan_out = '0;
    scan_out[0] = occ_core_so;
    scan_out[15] = occ_mem_so;
  end

  // Resets
  logic core_rst_n;
  logic core_xrst_n;
  logic mem_rst_n;
  logic mem_core_rst_n;
  logic mem_por_n;
  logic apb_rst_n;
  logic core_apb_rst_n;
  logic both_rst_n;
  logic either_rst_n;

  assign both_rst_n = rst_core_n & rst_mem_n;
  assign either_rst_n = rst_core_n | rst_mem_n;

  rst_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_core_cross (
    .clk       (core_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_xrst_n)
  );

  rst_sync u_rst_mem (
    .clk       (mem_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mem_rst_n)
  );

  rst_sync u_rst_mem_core (
    .clk       (mem_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (mem_core_rst_n)
  );

  rst_sync u_rst_mem_por (
    .clk       (mem_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mem_por_n)
  );

  rst_sync u_rst_apb (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  rst_sync u_rst_core_apb (
    .clk       (core_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (core_apb_rst_n)
  );

  // The memory domain is in reset while the core is not.
  logic mem_in_reset;

  assign mem_in_reset = core_rst_n & ~core_xrst_n;

  // Configuration and status
  logic [8*LIMIT_W-1:0] cfg_limit;
  logic [8*RATE_W-1:0]  cfg_rate;
  logic                 cfg_evict_enable;
  logic [31:0]          cfg_fill_threshold;
  logic [3:0]           cfg_ts_shift;
  logic [8*16-1:0]      cfg_token_rate;
  logic [8*24-1:0]      cfg_token_depth;

  logic [31:0] st_drops;
  logic [31:0] st_deq_discards;
  logic [31:0] st_underflows;
  logic [31:0] st_stale_picks;
  logic [31:0] st_sweep_lates;
  logic [33:0] fill;
  logic        clear_busy;
  logic [31:0] st_old_completions;
  logic [31:0] st_commands;
  logic        st_mem_init;

  apb_regs u_apb_regs (
    .pclk               (apb_clk),
    .prst_n             (apb_rst_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_stat_rst_n    (core_apb_rst_n),
    .cfg_limit          (cfg_limit),
    .cfg_rate           (cfg_rate),
    .cfg_evict_enable   (cfg_evict_enable),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_ts_shift       (cfg_ts_shift),
    .st_drops           (st_drops),
    .st_deq_discards    (st_deq_discards),
    .st_underflows      (st_underflows),
    .st_stale_picks     (st_stale_picks),
    .st_sweep_lates     (st_sweep_lates),
    .st_fill            (fill),
    .st_clearing        (clear_busy),
    .mem_clk            (mem_clk),
    .mem_rst_n          (mem_rst_n),
    .cfg_token_rate     (cfg_token_rate),
    .cfg_token_depth    (cfg_token_depth),
    .st_old_completions (st_old_completions),
    .st_commands        (st_commands),
    .st_mem_init        (st_mem_init)
  );

  // Queue state and packet pipelines
  logic [BUCKET_W-1:0]   now_bucket;
  logic                  wheel_set_valid;
  logic [VOQ_W-1:0]      wheel_set_voq;
  logic [BUCKET_W-1:0]   wheel_set_bucket;
  logic                  mnt_valid;
  logic                  mnt_ready;
  mnt_op_e               mnt_op;
  logic [VOQ_W-1:0]      mnt_voq;
  logic [BUCKET_W-1:0]   mnt_bucket;
  logic [MOVE_W-1:0]     mnt_bytes;
  logic [MNT_TAG_W-1:0]  mnt_tag;
  logic                  res_valid;
  mnt_op_e               res_op;
  mnt_res_e              res_kind;
  logic [VOQ_W-1:0]      res_voq;
  logic [BUCKET_W-1:0]   res_bucket;
  logic [BUCKET_W-1:0]   res_head_bucket;
  logic [MOVE_W-1:0]     res_bytes;
  logic                  res_empty;
  logic [MNT_TAG_W-1:0]  res_tag;

  qstate_core u_qstate_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .stat_rst_n       (core_apb_rst_n),
    .enq_valid        (enq_valid),
    .enq_desc         (enq_desc),
    .enq_ready        (enq_ready),
    .deq_valid        (deq_valid),
    .deq_event        (deq_event),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .cfg_limit        (cfg_limit),
    .cfg_rate         (cfg_rate),
    .clear_busy       (clear_busy),
    .fill             (fill),
    .now_bucket       (now_bucket),
    .wheel_set_valid  (wheel_set_valid),
    .wheel_set_voq    (wheel_set_voq),
    .wheel_set_bucket (wheel_set_bucket),
    .mnt_valid        (mnt_valid),
    .mnt_ready        (mnt_ready),
    .mnt_op           (mnt_op),
    .mnt_voq          (mnt_voq),
    .mnt_bucket       (mnt_bucket),
    .mnt_bytes        (mnt_bytes),
    .mnt_tag          (mnt_tag),
    .res_valid        (res_valid),
    .res_op           (res_op),
    .res_kind         (res_kind),
    .res_voq          (res_voq),
    .res_bucket       (res_bucket),
    .res_head_bucket  (res_head_bucket),
    .res_bytes        (res_bytes),
    .res_empty        (res_empty),
    .res_tag          (res_tag),
    .st_drops         (st_drops),
    .st_deq_discards  (st_deq_discards),
    .st_underflows    (st_underflows)
  );

  // Age wheel, selection lanes and eviction picks
  logic                    req_valid;
  logic                    req_ready;
  logic [REQ_W-1:0]        req_data;
  logic [SLOTS-1:0]        slot_done_toggle;
  logic [SLOTS*MOVE_W-1:0] slot_issued_bytes;

  evict_select #(
    .LANES (LANES)
  ) u_evict_select (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .clear_busy         (clear_busy),
    .cfg_evict_enable   (cfg_evict_enable),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_ts_shift       (cfg_ts_shift),
    .fill               (fill),
    .now_bucket         (now_bucket),
    .wheel_set_valid    (wheel_set_valid),
    .wheel_set_voq      (wheel_set_voq),
    .wheel_set_bucket   (wheel_set_bucket),
    .mnt_valid          (mnt_valid),
    .mnt_ready          (mnt_ready),
    .mnt_op             (mnt_op),
    .mnt_voq            (mnt_voq),
    .mnt_bucket         (mnt_bucket),
    .mnt_bytes          (mnt_bytes),
    .mnt_tag            (mnt_tag),
    .res_valid          (res_valid),
    .res_op             (res_op),
    .res_kind           (res_kind),
    .res_voq            (res_voq),
    .res_bucket         (res_bucket),
    .res_head_bucket    (res_head_bucket),
    .res_bytes          (res_bytes),
    .res_empty          (res_empty),
    .res_tag            (res_tag),
    .mem_in_reset       (mem_in_reset),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .slot_done_toggle   (slot_done_toggle),
    .slot_issued_bytes  (slot_issued_bytes),
    .st_stale_picks     (st_stale_picks),
    .st_sweep_lates     (st_sweep_lates)
  );

  // Request crossing to the memory clock
  logic             eng_req_valid;
  logic             eng_req_ready;
  logic [REQ_W-1:0] eng_req_data;

  cdc_fifo #(
    .WIDTH      (REQ_W),
    .DEPTH_LOG2 (3)
  ) u_req_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_xrst_n),
    .wr_valid (req_valid),
    .wr_ready (req_ready),
    .wr_data  (req_data),
    .rd_clk   (mem_clk),
    .rd_rst_n (mem_rst_n),
    .rd_valid (eng_req_valid),
    .rd_ready (eng_req_ready),
    .rd_data  (eng_req_data)
  );

  // Eviction engine
  evict_engine u_evict_engine (
    .clk               (mem_clk),
    .rst_n             (mem_rst_n),
    .core_rst_n        (mem_core_rst_n),
    .por_n             (mem_por_n),
    .cfg_token_rate    (cfg_token_rate),
    .cfg_token_depth   (cfg_token_depth),
    .req_valid         (eng_req_valid),
    .req_ready         (eng_req_ready),
    .req_data          (eng_req_data),
    .slot_done_toggle  (slot_done_toggle),
    .slot_issued_bytes (slot_issued_bytes),
    .evict_valid       (evict_valid),
    .evict_cmd         (evict_cmd),
    .evict_ready       (evict_ready),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .st_old_completions(st_old_completions),
    .st_commands       (st_commands),
    .st_mem_init       (st_mem_init)
  );

endmodule
