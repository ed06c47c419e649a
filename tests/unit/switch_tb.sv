// Clock switch in both directions from a random start, with phase and switch time limits.
module switch_tb;
  timeunit 1ns;
  timeprecision 1fs;

  // LIMITS
  localparam real HI_PERIOD = 0.8889;
  localparam real LO_PERIOD = 1.3333;
  localparam real DMA_PERIOD = 2.0;
  localparam real MIN_PHASE = 0.444;
  localparam real MAX_SWITCH = 16.0 * LO_PERIOD;
  localparam real SETTLE = 20.0;
  localparam real MATCH = 0.000002;  // 2 fs, the models have no delay

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_select = 1'b0;
  logic clk_core;
  logic clk_dma_tree;
  logic core_reset;
  logic dma_reset;

  clock_reset u_clock_reset (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .rate_select(rate_select),
    .rst_core_n(1'b1),
    .rst_dma_n(1'b1),
    .clk_core(clk_core),
    .clk_dma_tree(clk_dma_tree),
    .core_reset(core_reset),
    .dma_reset(dma_reset)
  );

  // EDGE TIMES
  realtime last_hi_rise = -1.0;
  realtime last_lo_rise = -1.0;
  realtime last_core_edge = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime min_power_up = 1.0e9;
  realtime switch_start = 0.0;
  realtime longest_switch = 0.0;
  bit      switching = 1'b0;
  bit      target_lo = 1'b0;
  int      switches = 0;
  int      errors = 0;

  always @(posedge clk_hi) last_hi_rise = $realtime;
  always @(posedge clk_lo) last_lo_rise = $realtime;

  // PHASES
  always @(clk_core) begin
    realtime phase;
    phase = $realtime - last_core_edge;
    if (last_core_edge < 0.0) begin
      phase = 1.0e9;
    end
    last_core_edge = $realtime;
    if ($realtime < SETTLE) begin
      if (phase < min_power_up) begin
        min_power_up = phase;
      end
    end else if (clk_core === 1'b0) begin
      if (phase < min_high) begin
        min_high = phase;
      end
    end else begin
      if (phase < min_low) begin
        min_low = phase;
      end
    end
  end

  // SWITCH TIME AND SOURCE
  // Each rising edge must be an edge of the selected source, or of the old one before the
  // switch completes. Completion is the first edge of the new source.
  always @(posedge clk_core) begin
    bit from_hi;
    bit from_lo;
    #0.000001;
    from_hi = ($realtime - last_hi_rise) < MATCH;
    from_lo = ($realtime - last_lo_rise) < MATCH;
    if ($realtime > SETTLE) begin
      if (switching && (target_lo ? from_lo : from_hi)) begin
        if ($realtime - switch_start > longest_switch) begin
          longest_switch = $realtime - switch_start;
        end
        switching = 1'b0;
      end else if (!switching && (target_lo ? !from_lo : !from_hi)) begin
        $display("ERROR %t rising edge not from the selected clock", $realtime);
        errors++;
      end
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rate_select = 1'($urandom_range(1));
    target_lo = rate_select;

    fork
      begin
        #(real'($urandom_range(2000)) / 1000.0);
        forever #(HI_PERIOD / 2.0) clk_hi = ~clk_hi;
      end
      begin
        #(real'($urandom_range(2000)) / 1000.0);
        forever #(LO_PERIOD / 2.0) clk_lo = ~clk_lo;
      end
      forever #(DMA_PERIOD / 2.0) clk_dma = ~clk_dma;
      forever #5.0 scan_clk = ~scan_clk;
    join_none

    #(SETTLE + 10.0);
    for (int round = 0; round < 40; round++) begin
      #(real'($urandom_range(7000)) / 1000.0);
      rate_select = ~rate_select;
      target_lo = rate_select;
      switch_start = $realtime;
      switching = 1'b1;
      switches++;
      #(MAX_SWITCH + 10.0);
      if (switching) begin
        $display("ERROR %t switch to %s not complete", $realtime, target_lo ? "clk_lo" : "clk_hi");
        errors++;
        switching = 1'b0;
      end
    end

    $display("FIGURE min_high_ps %0.1f", min_high * 1000.0);
    $display("FIGURE min_low_ps %0.1f", min_low * 1000.0);
    $display("FIGURE longest_switch_ns %0.3f", longest_switch);
    $display("NOTE shortest phase in the first %0.0f ns %0.1f ps", SETTLE, min_power_up * 1000.0);
    if (min_high < MIN_PHASE || min_low < MIN_PHASE) begin
      $display("ERROR phase shorter than %0.0f ps", MIN_PHASE * 1000.0);
      errors++;
    end
    if (longest_switch > MAX_SWITCH) begin
      $display("ERROR switch took %0.3f ns, limit %0.3f ns", longest_switch, MAX_SWITCH);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL switch_tb, %0d switches", switches);
      $fatal(1);
    end
    $display("PASS switch_tb, %0d switches", switches);
    $finish;
  end

endmodule
