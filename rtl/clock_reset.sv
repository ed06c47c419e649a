// Core and DMA clock roots with their reset synchronizers.
module clock_reset (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic clk_dma,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rate_select,
  input  logic rst_core_n,
  input  logic rst_dma_n,
  output logic clk_core,
  output logic clk_dma_tree,
  output logic core_reset,
  output logic dma_reset
);

  logic gated_hi_n;
  logic gated_lo_n;

  // CORE CLOCK
  clock_switch u_clock_switch (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .rate_select(rate_select),
    .test_mode(scan_mode),
    .gated_hi_n(gated_hi_n),
    .gated_lo_n(gated_lo_n)
  );

  clock_merge u_core_mux (
    .gated_hi_n(gated_hi_n),
    .gated_lo_n(gated_lo_n),
    .clk_test(scan_clk),
    .test_mode(scan_mode),
    .clk_out(clk_core)
  );

  // DMA CLOCK
  clock_mux u_dma_mux (
    .clk_functional(clk_dma),
    .clk_test(scan_clk),
    .test_mode(scan_mode),
    .clk_out(clk_dma_tree)
  );

  // RESETS
  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .reset_out(core_reset)
  );

  reset_sync u_dma_reset_sync (
    .clk(clk_dma_tree),
    .reset_in_n(rst_dma_n),
    .reset_out(dma_reset)
  );

endmodule
