`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 9
);

  localparam real SCAN_PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0] record_tdata;
  logic record_tvalid;

  flow_counter dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .rate_select(1'b0),
    .rst_core_n(1'b1),
    .rst_dma_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .match_valid(1'b0),
    .match_type(2'd0),
    .match_data(64'd0),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(1'b0)
  );

  // CLOCKS
  // The functional clocks keep running, so a test mux that let them through would show.
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  initial begin : hi_clock
    real half_period;
    real period;
    half_period = 0.4444;
    if ($value$plusargs("hi_period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
    forever #(half_period) clk_hi = ~clk_hi;
  end
  initial forever #0.6667 clk_lo = ~clk_lo;
  initial forever #1.0 clk_dma = ~clk_dma;

  // SHIFT
  // Each line holds the outputs sampled at a falling scan_clk edge and the inputs driven
  // there, which the next rising edge shifts in.
  initial begin
    int cycles;
    int unsigned seed;
    logic [CHAINS-1:0] pattern;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1200;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      pattern = CHAINS'({$urandom, $urandom});
      $display("SHIFT %0d %h %h", cycle, scan_out, pattern);
      scan_in = pattern;
    end
    $finish;
  end

endmodule
