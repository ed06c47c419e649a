`timescale 1ns/1fs

module switchover_tb;

  import flow_counter_pkg::*;

  // LIMITS
  localparam real LO_PERIOD = 1.0 / 0.75;
  localparam real DMA_PERIOD = 2.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam longint SWITCH_LIMIT_FS = 21_333_000;  // 16 clk_lo cycles
  localparam int DRAIN_CYCLES = 16;
  localparam int QUEUE_ROOM = 26;             // eviction records in flight before a read-and-clear waits
  localparam int FLOWS = 1024;

  // GRADE
  // A grade sets its clk_hi period (+hi_period_ns) and phase limit (+min_phase_ps). The
  // clk_hi process reads both before its first edge.
  real hi_period = 1.0 / 1.125;
  longint min_phase_fs = 444_000;

  // DUT
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_select = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic [8:0] scan_out;
  logic match_valid = 1'b0;
  logic [1:0] match_type = 2'd0;
  logic [63:0] match_data = 64'd0;
  logic [63:0] record_tdata;
  logic record_tvalid;
  logic record_tready = 1'b0;

  flow_counter dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .rate_select(rate_select),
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

`ifdef NETLIST
  // TAPS IN THE FINAL NETLIST
  // clk_core is taken at the output pin of the cell that merges the gated clocks, and the
  // gates pulse low. Flops drive the complement of the register that they hold.
  wire clk_core = dut.\u_clock_reset.u_core_mux.u_cell .Y;
  wire pass_start = ~dut.\u_sweep_timer.pass_start$_DFF_P_ .QN;
  wire sweeper_active = ~dut.\g_bank[0].u_bank.u_sweeper.active$_DFFE_PP_ .QN;
  wire gated_hi = ~dut.\u_clock_reset.u_clock_switch.u_gate_hi.u_nand .Y;
  wire gated_lo = ~dut.\u_clock_reset.u_clock_switch.u_gate_lo.u_nand .Y;
`else
  wire clk_core = dut.u_clock_reset.clk_core;
  wire pass_start = dut.pass_start;
  wire sweeper_active = dut.g_bank[0].u_bank.u_sweeper.active;
`endif

  // RUN STATE
  int unsigned seed = 1;
  bit flowing = 1'b0;                 // keep updates flowing through every switch
  int switches = 6;
  int failures = 0;
  int evict_created = 0;
  int evict_seen = 0;
  int timeout_seen = 0;
  int words_out = 0;
  int updates_sent = 0;
  int reads_sent = 0;
  longint last_out_fs = 0;
  real lo_offset = 0.11;
  int next_sequence = 0;
  bit [1:0] reset_sources = 2'b00;    // a core reset seen under clk_hi (bit 0) or clk_lo (bit 1)

  // SWITCH STATE
  bit measuring = 1'b0;
  bit switching = 1'b0;
  bit watching = 1'b0;                // from the toggle to the switch limit
  bit target_lo = 1'b0;
  longint toggle_fs = 0;
  longint first_new_fs = -1;
  longint last_old_fall_fs = -1;
  bit last_rise_old = 1'b0;
  bit new_seen = 1'b0;
  int window_words = 0;
  int window_inputs = 0;
  int passes_started = 0;

  // EDGE STATE
  longint hi_rise_fs = -1;
  longint lo_rise_fs = -1;
  longint core_edge_fs = -1;
  longint min_high_fs = 1_000_000_000;
  longint min_low_fs = 1_000_000_000;
  int core_rises = 0;
  int unknown_edges = 0;
  int foreign_edges = 0;
  int late_old_edges = 0;
  longint state_min_fs [3][2] = '{default: '{default: 1_000_000_000}};  // steady clk_hi, steady clk_lo, switch; low, high

  // TIME
  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1_000_000.0);
  endfunction

  // The reference model reads TRACE times in whole picoseconds.
  function automatic longint now_ps();
    return (now_fs() + 500) / 1000;
  endfunction

  // Phases are shown rounded down to 0.1 ps, so that a phase shown at the limit is never short.
  function automatic string show_ps(longint time_fs);
    return $sformatf("%0d.%0d", time_fs / 1000, (time_fs % 1000) / 100);
  endfunction

  function automatic void fail(string kind, string message);
    $display("ERROR %0d fs %s: %s", now_fs(), kind, message);
    failures++;
  endfunction

  // CLOCKS
  // Each edge time is taken from its count, so the rounding to 1 fs does not add up.
  initial begin : hi_clock
    longint edges;
    real limit_ps;
    void'($value$plusargs("hi_period_ns=%f", hi_period));
    if ($value$plusargs("min_phase_ps=%f", limit_ps)) begin
      min_phase_fs = longint'(limit_ps * 1000.0);
    end
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * hi_period / 2.0 - $realtime);
      clk_hi = ~clk_hi;
    end
  end

  initial begin : lo_clock
    longint edges;
    if ($value$plusargs("seed=%d", seed)) begin
      lo_offset = real'((seed * 389) % 1333) / 1000.0;
    end
    edges = 0;
    forever begin
      edges++;
      #(lo_offset + real'(edges) * LO_PERIOD / 2.0 - $realtime);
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

`ifdef NETLIST
  // In the netlist clk_core follows its source by the tree and cell delays, so each rising
  // edge is matched to the switch gate that rose at most SOURCE_WINDOW_FS before it. Each
  // gate passes only its own source clock.
  localparam longint SOURCE_WINDOW_FS = 150_000;
  always @(posedge gated_hi) hi_rise_fs = now_fs();
  always @(posedge gated_lo) lo_rise_fs = now_fs();

  function automatic bit from_source(longint rise_fs, longint edge_fs);
    return rise_fs >= 0 && edge_fs >= rise_fs && edge_fs - rise_fs <= SOURCE_WINDOW_FS;
  endfunction
`else
  always @(posedge clk_hi) hi_rise_fs = now_fs();
  always @(posedge clk_lo) lo_rise_fs = now_fs();

  function automatic bit from_source(longint rise_fs, longint edge_fs);
    return rise_fs == edge_fs;
  endfunction
`endif

  // CORE CLOCK PHASES
  // A phase that ends between the toggle and two clk_lo cycles after the first new edge
  // counts to the switch, every other one to the source selected at the time.
  function automatic int phase_state(longint now);
    if (switching || (watching && new_seen && now - first_new_fs <= longint'(2.0 * LO_PERIOD * 1_000_000.0))) begin
      return 2;
    end
    return target_lo ? 1 : 0;
  endfunction

  always @(clk_core) begin
    longint now;
    longint phase;
    now = now_fs();
    if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
      if (measuring) begin
        unknown_edges++;
        fail("clk_core unknown", $sformatf("clk_core is %b", clk_core));
      end
    end else begin
      if (measuring && core_edge_fs >= 0) begin
        phase = now - core_edge_fs;
        if (clk_core && phase < min_low_fs) begin
          min_low_fs = phase;
        end
        if (!clk_core && phase < min_high_fs) begin
          min_high_fs = phase;
        end
        if (phase < state_min_fs[phase_state(now)][!clk_core]) begin
          state_min_fs[phase_state(now)][!clk_core] = phase;
        end
        if (phase < min_phase_fs) begin
          fail(clk_core ? "clk_core low phase" : "clk_core high phase",
               $sformatf("%s ps, limit %s ps", show_ps(phase), show_ps(min_phase_fs)));
        end
      end
      core_edge_fs = now;
      if (!clk_core && switching && last_rise_old) begin
        last_old_fall_fs = now;
      end
    end
  end

  // CORE CLOCK SOURCES
  // A rising edge of clk_core is matched to the source that rose at the same instant. The
  // check waits 1 ps so that both source processes have recorded their edge.
  always @(posedge clk_core) begin
    longint now;
    bit from_hi;
    bit from_lo;
    bit from_new;
    bit from_old;
    now = now_fs();
    #0.001;
    from_hi = from_source(hi_rise_fs, now);
    from_lo = from_source(lo_rise_fs, now);
    from_new = target_lo ? from_lo : from_hi;
    from_old = target_lo ? from_hi : from_lo;
    if (measuring) begin
      core_rises++;
      if (!from_hi && !from_lo) begin
        foreign_edges++;
        fail("edge from neither source", "clk_core rising edge matches neither source");
      end else if (switching) begin
        if (from_new && !from_old) begin
          first_new_fs = now;
          new_seen = 1'b1;
          switching = 1'b0;
          last_rise_old = 1'b0;
        end else if (from_old && !from_new) begin
          last_rise_old = 1'b1;
        end
      end else if (!from_new) begin
        if (new_seen && from_old) begin
          late_old_edges++;
        end
        fail("edge from deselected source", $sformatf("clk_core rising edge from %s while %s is selected",
             from_hi ? "clk_hi" : "clk_lo", target_lo ? "clk_lo" : "clk_hi"));
      end
    end
  end

  always @(posedge clk_core) begin
    if (pass_start === 1'b1) begin
      passes_started++;
    end
  end

  // MATCH PORT
  // Upstream runs on the clock that rate_select names, so words follow that source and not
  // clk_core. Inputs change 40% of the period after the edge.
  task automatic cycle(logic valid, logic [1:0] kind, logic [63:0] data);
    real period;
    if (rate_select) begin
      @(posedge clk_lo);
      period = LO_PERIOD;
    end else begin
      @(posedge clk_hi);
      period = hi_period;
    end
    #(0.4 * period);
    match_valid = valid;
    match_type = valid ? kind : 2'($urandom);
    match_data = valid ? data : {$urandom, $urandom};
    if (valid) begin
      $display("TRACE IN %0d %0d %016h", now_ps(), kind, data);
      if (switching) begin
        window_inputs++;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      cycle(1'b0, 2'd0, 64'd0);
    end
  endtask

  task automatic send_update(int flow, int length);
    cycle(1'b1, TYPE_UPDATE, {40'd0, 14'(length), 10'(flow)});
    updates_sent++;
  endtask

  task automatic send_config(logic [7:0] address, logic [31:0] value);
    cycle(1'b1, TYPE_CONFIG, {24'd0, address, value});
  endtask

  // Every read-and-clear of a good entry makes two eviction records. The bench keeps the
  // records it has caused and not yet seen below the queue depth, so none is refused.
  task automatic send_read_clear(int flow);
    while (evict_created - evict_seen > QUEUE_ROOM - 2) begin
      idle(1);
    end
    cycle(1'b1, TYPE_READ_CLEAR, {54'd0, 10'(flow)});
    evict_created += 2;
    reads_sent++;
  endtask

  task automatic send_status_request();
    while (evict_created - evict_seen > QUEUE_ROOM - 1) begin
      idle(1);
    end
    send_config(8'd3, 32'd0);
    evict_created += 1;
  endtask

  function automatic int pick_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 5) begin
      return 0;
    end
    if (choice < 10) begin
      return 16383;
    end
    return $urandom_range(1500, 40);
  endfunction

  // Fifteen words and one free slot in every sixteen, as upstream leaves them.
  task automatic traffic_frame(int read_percent);
    for (int slot = 0; slot < 15; slot++) begin
      if ($urandom_range(99) < read_percent && evict_created - evict_seen <= QUEUE_ROOM - 2) begin
        send_read_clear($urandom_range(FLOWS - 1));
      end else begin
        send_update($urandom_range(FLOWS - 1), pick_length());
      end
    end
    idle(1);
  endtask

  // OUTPUT
  // The sink samples half a cycle before each edge, and a transfer happens at the edge
  // when the sample shows valid and ready.
  initial begin : sink
    bit sampled_valid;
    bit sampled_ready;
    logic [63:0] sampled_data;
    int ready_percent;
    sampled_valid = 1'b0;
    sampled_ready = 1'b0;
    sampled_data = '0;
    ready_percent = 85;
    forever begin
      @(posedge clk_dma);
      if (sampled_valid && sampled_ready) begin
        $display("TRACE OUT %0d %016h", now_ps(), sampled_data);
        if (int'(sampled_data[55:48]) != next_sequence) begin
          fail("stream sequence", $sformatf("stream word with sequence %0d, expected %0d",
               sampled_data[55:48], next_sequence));
        end
        next_sequence = (int'(sampled_data[55:48]) + 1) % 256;
        words_out++;
        last_out_fs = now_fs();
        if (sampled_data[57:56] == SOURCE_EVICTION) begin
          evict_seen++;
        end else begin
          timeout_seen++;
        end
        if (watching) begin
          window_words++;
        end
      end
      #0.3;
      record_tready = rst_dma_n && $urandom_range(99) < ready_percent;
      #(DMA_PERIOD / 2.0 - 0.3);
      sampled_valid = record_tvalid === 1'b1;
      sampled_ready = record_tready;
      sampled_data = record_tdata;
      if (record_tvalid !== 1'b1 && record_tdata !== 64'd0 && rst_dma_n) begin
        fail("stream idle data", "record_tdata is not zero while record_tvalid is low");
      end
    end
  end

  // SWITCH
  task automatic switch_rate(int index);
    bit active_at_toggle;
    longint switch_fs;
    longint fall_fs;

    // Wait for a sweep pass and start the switch a little into it.
    begin
      int started;
      started = passes_started;
      while (passes_started == started) begin
        traffic_frame(3);
      end
    end
    for (int burst = 0; burst < 12; burst++) begin
      send_read_clear($urandom_range(FLOWS - 1));
    end
    if (!flowing) begin
      idle(DRAIN_CYCLES);
    end
    #(real'($urandom_range(1333)) / 1000.0);

    target_lo = ~rate_select;
    first_new_fs = -1;
    last_old_fall_fs = -1;
    last_rise_old = 1'b0;
    new_seen = 1'b0;
    window_words = 0;
    window_inputs = 0;
    toggle_fs = now_fs();
    switching = 1'b1;
    watching = 1'b1;
    rate_select = target_lo;
    active_at_toggle = sweeper_active === 1'b1;

    if (flowing) begin
      while (now_fs() - toggle_fs < SWITCH_LIMIT_FS + 1_000_000) begin
        traffic_frame(3);
      end
    end else begin
      #(SWITCH_LIMIT_FS / 1_000_000.0 + 1.0);
    end
    watching = 1'b0;

    switch_fs = first_new_fs < 0 ? -1 : first_new_fs - toggle_fs;
    fall_fs = last_old_fall_fs < 0 ? -1 : last_old_fall_fs - toggle_fs;
    $display("SWITCH %0d %s toggle_fs %0d last_old_fs %0d first_new_fs %0d lo_cycles %0.2f sweeping %0d words %0d inputs %0d",
             index, target_lo ? "hi_to_lo" : "lo_to_hi", toggle_fs, fall_fs, switch_fs,
             real'(switch_fs) / (LO_PERIOD * 1_000_000.0), active_at_toggle, window_words, window_inputs);
    if (switching || switch_fs < 0) begin
      fail("switch time", $sformatf("switch %0d: no edge of the new clock within %s ps", index, show_ps(SWITCH_LIMIT_FS)));
      switching = 1'b0;
    end else if (switch_fs > SWITCH_LIMIT_FS) begin
      fail("switch time", $sformatf("switch %0d took %s ps", index, show_ps(switch_fs)));
    end
    if (!active_at_toggle) begin
      fail("switch conditions", $sformatf("switch %0d: no sweep pass running at the toggle", index));
    end
    if (window_words == 0) begin
      fail("switch conditions", $sformatf("switch %0d: no stream word accepted during the switch", index));
    end
    if (window_inputs != 0) begin
      fail("switch conditions", $sformatf("switch %0d: %0d match words driven during the switch", index, window_inputs));
    end
  endtask

  // CORE RESET
  // The switch has no reset, so a core reset must leave clk_core as it is. The stream is
  // drained first, so the next word starts the sequence again at 0.
  task automatic core_reset_cycle();
    wait_drain(20000);
    rst_core_n = 1'b0;
    $display("TRACE RESET %0d core 1", now_ps());
    next_sequence = 0;
    idle(8);
    rst_core_n = 1'b1;
    $display("TRACE RESET %0d core 0", now_ps());
    reset_sources[rate_select] = 1'b1;
    idle(200);
    send_config(8'd0, 32'($urandom_range(63, 1)));
    evict_created += 1;
    send_config(8'd2, 32'd1);
    repeat (20) begin
      traffic_frame(3);
    end
  endtask

  // DRAIN
  task automatic wait_drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((evict_created != evict_seen || now_fs() - last_out_fs < 200_000_000) && waited < limit_cycles) begin
      idle(1);
      waited++;
    end
    if (evict_created != evict_seen) begin
      fail("eviction records", $sformatf("%0d eviction records expected, %0d seen", evict_created, evict_seen));
    end
  endtask

  // MAIN
  initial begin : main
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    flowing = $test$plusargs("flowing");
    void'($value$plusargs("switches=%d", switches));
    rate_select = seed[0];
    target_lo = rate_select;

    // The phase limit leaves less than 1 ps against clk_hi, so the record states the precision.
    $printtimescale;
    $display("FIGURE time_precision_exponent %0d", $timeprecision);

    // Power-up with both resets held for 32 clk_dma cycles, rst_dma_n released first. The
    // FIFO clear must have run, so the first word has sequence 0. Assertions wait for the
    // reset, because from a random two-state start the synchronizers pass it only after two
    // edges.
    $assertoff;
    $display("TRACE RESET 0 core 1");
    $display("TRACE RESET 0 dma 1");
    #(32 * DMA_PERIOD + 4.0);
    rst_dma_n = 1'b1;
    $display("TRACE RESET %0d dma 0", now_ps());
    #(1.0 + real'((seed * 7) % 20));
    rst_core_n = 1'b1;
    $display("TRACE RESET %0d core 0", now_ps());
    measuring = 1'b1;
    $asserton;
    idle(200);

    send_config(8'd0, 32'($urandom_range(63, 1)));
    evict_created += 1;
    send_config(8'd2, 32'd1);
    repeat (40) begin
      traffic_frame(3);
    end

    for (int index = 0; index < switches; index++) begin
      switch_rate(index);
      repeat (20) begin
        traffic_frame(3);
      end
    end

    // A core reset under each source clock
    core_reset_cycle();
    switch_rate(switches);
    repeat (20) begin
      traffic_frame(3);
    end
    core_reset_cycle();

    // Read every flow back for the totals.
    idle(16);
    send_config(8'd2, 32'd0);
    wait_drain(20000);
    for (int flow = 0; flow < FLOWS; flow++) begin
      send_read_clear(flow);
    end
    idle(16);
    send_status_request();
    wait_drain(20000);
    $display("TRACE END %0d", now_ps());

    // FIGURES
    $display("FIGURE min_high_fs %0d", min_high_fs);
    $display("FIGURE min_low_fs %0d", min_low_fs);
    $display("FIGURE steady_hi_min_high_fs %0d", state_min_fs[0][1]);
    $display("FIGURE steady_hi_min_low_fs %0d", state_min_fs[0][0]);
    $display("FIGURE steady_lo_min_high_fs %0d", state_min_fs[1][1]);
    $display("FIGURE steady_lo_min_low_fs %0d", state_min_fs[1][0]);
    $display("FIGURE switch_min_high_fs %0d", state_min_fs[2][1]);
    $display("FIGURE switch_min_low_fs %0d", state_min_fs[2][0]);
    $display("FIGURE updates %0d", updates_sent);
    $display("FIGURE read_clears %0d", reads_sent);
    $display("FIGURE stream_words %0d", words_out);
    $display("FIGURE timeout_words %0d", timeout_seen);
    $display("FIGURE core_rising_edges %0d", core_rises);
    $display("FIGURE sweep_passes %0d", passes_started);
    $display("CHECK phases %s shortest high %s ps, low %s ps, limit %s ps",
             (min_high_fs >= min_phase_fs && min_low_fs >= min_phase_fs && unknown_edges == 0) ? "PASS" : "FAIL",
             show_ps(min_high_fs), show_ps(min_low_fs), show_ps(min_phase_fs));
    $display("CHECK sources %s %0d edges from no source, %0d old edges after a new one",
             (foreign_edges == 0 && late_old_edges == 0) ? "PASS" : "FAIL", foreign_edges, late_old_edges);
    $display("CHECK resets %s core reset under clk_hi %0d, under clk_lo %0d", reset_sources == 2'b11 ? "PASS" : "FAIL",
             reset_sources[0], reset_sources[1]);
    $display("CHECK bench %s %0d errors", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    #200000.0;
    fail("watchdog", "no end at 200 us");
    $display("CHECK bench FAIL watchdog");
    $finish;
  end

endmodule
