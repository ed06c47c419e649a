`timescale 1ns/1ps

module four_state_tb;

  import flow_counter_pkg::*;

  localparam int NUM_BANKS = 10;
  localparam real LO_PERIOD = 1.3333;
  localparam real DMA_PERIOD = 2.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int RESET_CYCLES = 32;  // clk_dma cycles with both resets held at power-up
  localparam int CORE_SIGNALS = 17;
  localparam int DMA_SIGNALS = 7;

  real hi_period = 0.8889;  // +hi_period_ns of a grade

  // DUT
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic [8:0] scan_out;
  logic match_valid = 1'b0;
  logic [1:0] match_type = 'x;
  logic [63:0] match_data = 'x;
  logic [63:0] record_tdata;
  logic record_tvalid;
  logic record_tready = 1'b0;

  flow_counter dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .rate_select(1'b0),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .match_valid(match_valid),
    .match_type(match_type),
    .match_data(match_data),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready)
  );

  // WATCHED SIGNALS
  logic [NUM_BANKS-1:0] macro_read;
  logic [NUM_BANKS-1:0] macro_write;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_watch
    assign macro_read[bank] = dut.g_bank[bank].u_bank.read_enable;
    assign macro_write[bank] = dut.g_bank[bank].u_bank.write_enable;
  end

  string core_names [CORE_SIGNALS] = '{
    "core_reset", "table_clear", "in_valid", "issue_update", "issue_read_clear",
    "config_write", "accum_write", "evict_push", "evict_valid", "timeout_valid",
    "sweep_req", "sweep_grant", "sweep_commit", "fifo_write", "fifo_clearing",
    "macro_read", "macro_write"};

  string dma_names [DMA_SIGNALS] = '{
    "dma_reset", "fifo_valid", "fifo_accept", "record_tvalid", "record_tdata",
    "scan_out", "clk_dma_tree"};

  function automatic bit core_unknown(int index);
    case (index)
      0: return $isunknown(dut.core_reset);
      1: return $isunknown(dut.table_clear);
      2: return $isunknown(dut.in_valid);
      3: return $isunknown(dut.issue_update);
      4: return $isunknown(dut.issue_read_clear);
      5: return $isunknown(dut.config_write);
      6: return $isunknown(dut.accum_write);
      7: return $isunknown(dut.evict_push);
      8: return $isunknown(dut.evict_valid);
      9: return $isunknown(dut.timeout_valid);
      10: return $isunknown(dut.sweep_req);
      11: return $isunknown(dut.sweep_grant);
      12: return $isunknown(dut.sweep_commit);
      13: return $isunknown(dut.fifo_write);
      14: return $isunknown(dut.fifo_clearing);
      15: return $isunknown(macro_read);
      default: return $isunknown(macro_write);
    endcase
  endfunction

  function automatic bit dma_unknown(int index);
    case (index)
      0: return $isunknown(dut.dma_reset);
      1: return $isunknown(dut.fifo_valid);
      2: return $isunknown(dut.fifo_accept);
      3: return $isunknown(record_tvalid);
      4: return $isunknown(record_tdata);
      5: return $isunknown(scan_out);
      default: return $isunknown(dut.clk_dma_tree);
    endcase
  endfunction

  // RUN STATE
  bit checking = 1'b0;
  longint release_ps = 0;
  longint core_first_bad [CORE_SIGNALS];
  longint dma_first_bad [DMA_SIGNALS];
  longint core_known_since [CORE_SIGNALS];
  longint dma_known_since [DMA_SIGNALS];
  int evict_words = 0;
  int timeout_words = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      core_first_bad[index] = -1;
      core_known_since[index] = -1;
    end
    for (int index = 0; index < DMA_SIGNALS; index++) begin
      dma_first_bad[index] = -1;
      dma_known_since[index] = -1;
    end
  end

  function automatic void report(string name, longint first_bad, longint known_since);
    if (first_bad < 0) begin
      $display("CHECK %s PASS known from %0d ps", name, known_since);
    end else begin
      $display("CHECK %s FAIL unknown at %0d ps", name, first_bad);
    end
  endfunction

  // CLOCKS
  initial begin : hi_clock
    real edge_ns;
    void'($value$plusargs("hi_period_ns=%f", hi_period));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + hi_period / 2.0;
      #(edge_ns - $realtime);
      clk_hi = ~clk_hi;
    end
  end

  initial begin : lo_clock
    real edge_ns;
    edge_ns = 0.11;
    forever begin
      edge_ns = edge_ns + LO_PERIOD / 2.0;
      #(edge_ns - $realtime);
      clk_lo = ~clk_lo;
    end
  end

  initial begin : dma_clock
    real edge_ns;
    edge_ns = 0.23;
    forever begin
      edge_ns = edge_ns + DMA_PERIOD / 2.0;
      #(edge_ns - $realtime);
      clk_dma = ~clk_dma;
    end
  end

  initial begin : test_clock
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // SAMPLING
  // Signals are sampled on the falling edge of their own clock, clear of the rising edge.
  always @(negedge clk_hi) begin
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      if (core_unknown(index)) begin
        core_known_since[index] = -1;
        if (checking && core_first_bad[index] < 0) begin
          core_first_bad[index] = now_ps();
          $display("ERROR %0d ps %s is unknown", now_ps(), core_names[index]);
        end
      end else if (core_known_since[index] < 0) begin
        core_known_since[index] = now_ps();
      end
    end
  end

  always @(negedge clk_dma) begin
    for (int index = 0; index < DMA_SIGNALS; index++) begin
      if (dma_unknown(index)) begin
        dma_known_since[index] = -1;
        if (checking && dma_first_bad[index] < 0) begin
          dma_first_bad[index] = now_ps();
          $display("ERROR %0d ps %s is unknown", now_ps(), dma_names[index]);
        end
      end else if (dma_known_since[index] < 0) begin
        dma_known_since[index] = now_ps();
      end
    end
  end

  // SINK
  initial begin : sink
    forever begin
      @(posedge clk_dma);
      if (record_tvalid === 1'b1 && record_tready) begin
        if (record_tdata[57:56] == SOURCE_EVICTION) begin
          evict_words++;
        end else begin
          timeout_words++;
        end
      end
      #0.3;
      record_tready = rst_dma_n && $urandom_range(99) < 70;
    end
  end

  // MATCH PORT
  // Type and data are unknown whenever match_valid is low, which the port must ignore.
  task automatic cycle(logic valid, logic [1:0] kind, logic [63:0] data);
    @(posedge clk_hi);
    #(0.4 * hi_period);
    match_valid = valid;
    match_type = valid ? kind : 2'bx;
    match_data = valid ? data : 64'bx;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      cycle(1'b0, 2'd0, 64'd0);
    end
  endtask

  // MAIN
  initial begin : main
    int unsigned seed;
    bit all_known;
    longint settled_ps;
    int failed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Power-up from unknown state with both resets held.
    repeat (RESET_CYCLES) begin
      @(posedge clk_dma);
    end
    #0.7;
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    release_ps = now_ps();
    checking = 1'b1;

    // Short traffic that moves every watched valid.
    idle(200);
    cycle(1'b1, TYPE_CONFIG, {24'd0, 8'd0, 32'd5});
    cycle(1'b1, TYPE_CONFIG, {24'd0, 8'd2, 32'd1});
    for (int flow = 0; flow < 60; flow++) begin
      cycle(1'b1, TYPE_UPDATE, {40'd0, 14'($urandom_range(1500, 40)), 10'(flow * 17)});
      if (flow % 6 == 5) begin
        cycle(1'b1, TYPE_READ_CLEAR, {54'd0, 10'(flow * 17)});
        idle(4);
      end
    end
    cycle(1'b1, TYPE_CONFIG, {24'd0, 8'd3, 32'd0});
    idle(5200);

    // REPORT
    failed = 0;
    settled_ps = 0;
    all_known = 1'b1;
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      report(core_names[index], core_first_bad[index], core_known_since[index]);
      failed += core_first_bad[index] < 0 ? 0 : 1;
      if (core_known_since[index] < 0) begin
        all_known = 1'b0;
      end else if (core_known_since[index] > settled_ps) begin
        settled_ps = core_known_since[index];
      end
    end
    for (int index = 0; index < DMA_SIGNALS; index++) begin
      report(dma_names[index], dma_first_bad[index], dma_known_since[index]);
      failed += dma_first_bad[index] < 0 ? 0 : 1;
      if (dma_known_since[index] < 0) begin
        all_known = 1'b0;
      end else if (dma_known_since[index] > settled_ps) begin
        settled_ps = dma_known_since[index];
      end
    end
    $display("FIGURE reset_release_ps %0d", release_ps);
    $display("FIGURE all_known_ps %0d", all_known ? settled_ps : -1);
    $display("FIGURE eviction_words %0d", evict_words);
    $display("FIGURE timeout_words %0d", timeout_words);
    $display("CHECK activity %s %0d eviction and %0d timeout words",
             (evict_words > 0 && timeout_words > 0) ? "PASS" : "FAIL", evict_words, timeout_words);
    $finish;
  end

endmodule
