// Top for the hand-off views check: one kimbolton_qm, each port wired
// straight to a top port of the same name. No buffer sits between them,
// because the block's own constraints put the driver and the load on the
// block's ports, and a buffer here would add a delay that its flat timing
// does not have.

module views_top (
  input         clk_core,
  input         clk_mem,
  input         pclk,
  input         scan_clk,
  input         rst_core_n,
  input         rst_mem_n,
  input         presetn,

  input         enq_valid,
  input  [63:0] enq_desc,
  output        enq_ready,
  input         deq_valid,
  input  [47:0] deq_event,
  output        verdict_valid,
  output [15:0] verdict_data,

  output        evict_valid,
  output [63:0] evict_cmd,
  input         evict_ready,
  input         cpl_valid,
  input  [31:0] cpl_data,

  input  [11:0] paddr,
  input         psel,
  input         penable,
  input         pwrite,
  input  [31:0] pwdata,
  output [31:0] prdata,
  output        pready,
  output        pslverr,

  input         test_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  kimbolton_qm u_block (
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_mem_n(rst_mem_n),
    .presetn(presetn),
    .enq_valid(enq_valid),
    .enq_desc(enq_desc),
    .enq_ready(enq_ready),
    .deq_valid(deq_valid),
    .deq_event(deq_event),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .evict_valid(evict_valid),
    .evict_cmd(evict_cmd),
    .evict_ready(evict_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
