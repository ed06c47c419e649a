// Record FIFO and stream output across the real clock periods with resets in traffic.
module fifo_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import flow_counter_pkg::*;

  // CLOCKS
  real core_period = 0.8889;
  real dma_period = 2.0;
  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic core_reset;
  logic dma_reset;

  // DUT SIGNALS
  logic                 want_write = 1'b0;
  logic                 write_enable;
  logic                 write_ready;
  logic [WORD_BITS-1:0] write_data;
  logic                 read_valid;
  logic [WORD_BITS-1:0] read_data;
  logic                 read_accept;
  logic [WORD_BITS-1:0] record_tdata;
  logic                 record_tvalid;
  logic                 record_tready = 1'b0;

  // TRAFFIC CONTROL
  int  write_percent = 70;
  int  ready_percent = 60;
  bit  ready_forced = 1'b0;
  bit  writing = 1'b1;

  // SCOREBOARD
  logic [WORD_BITS-1:0] expected [$];
  longint unsigned      word_count = 0;
  int                   accepted = 0;
  int                   flushed = 0;
  int                   clears = 0;
  int                   errors = 0;
  bit                   last_stalled = 1'b0;
  logic [WORD_BITS-1:0] last_data = '0;
  realtime              dma_release_time = 0;
  realtime              core_release_time = 0;
  bit                   watch_dma_release = 1'b0;
  bit                   watch_core_release = 1'b0;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(rst_core_n),
    .reset_out(core_reset)
  );

  reset_sync u_dma_reset_sync (
    .clk(dma_clk),
    .reset_in_n(rst_dma_n),
    .reset_out(dma_reset)
  );

  async_fifo u_fifo (
    .write_clk(core_clk),
    .write_reset(core_reset),
    .scan_en(1'b0),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_clearing(),
    .read_clk(dma_clk),
    .read_reset(dma_reset),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_accept(read_accept)
  );

  stream_output u_stream_output (
    .clk(dma_clk),
    .reset(dma_reset),
    .fifo_valid(read_valid),
    .fifo_data(read_data),
    .fifo_accept(read_accept),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready)
  );

  assign write_enable = want_write & write_ready;
  // Words take the stream word's form, whose constant bits the FIFO does not store.
  assign write_data = word_load(word_store({~word_count[31:0], word_count[31:0]}));

  // WRITER
  always @(posedge core_clk) begin
    if (write_enable) begin
      expected.push_back(write_data);
      word_count <= word_count + 1;
    end
    want_write <= writing && ($urandom_range(99) < write_percent);
  end

  // READER
  // The first 20 ns hold power-up junk until the reset synchronizers have filled.
  always @(posedge dma_clk) begin
    if ($realtime >= 20.0) begin
      if ($isunknown(record_tvalid) || $isunknown(read_valid)
          || record_tvalid === 1'b1 && $isunknown(record_tdata)) begin
        $display("ERROR %t unknown value at the stream output", $realtime);
        errors++;
      end
      if (!record_tvalid && record_tdata != '0) begin
        $display("ERROR %t tdata %h while tvalid low", $realtime, record_tdata);
        errors++;
      end
      if (last_stalled && !dma_reset && (!record_tvalid || record_tdata != last_data)) begin
        $display("ERROR %t presented word withdrawn or changed", $realtime);
        errors++;
      end
      if (record_tvalid && record_tready) begin
        check_word();
      end
      last_stalled <= record_tvalid & ~record_tready;
      last_data <= record_tdata;
      record_tready <= ready_forced || ($urandom_range(99) < ready_percent);
    end
  end

  task automatic check_word();
    logic [WORD_BITS-1:0] want;
    if (expected.size() == 0) begin
      $display("ERROR %t word %h accepted with nothing expected", $realtime, record_tdata);
      errors++;
    end else begin
      want = expected.pop_front();
      if (record_tdata != want) begin
        $display("ERROR %t word %h accepted, expected %h", $realtime, record_tdata, want);
        errors++;
      end
    end
    accepted++;
    if (watch_dma_release) begin
      $display("NOTE first transfer %0.3f ns after the DMA reset released",
               $realtime - dma_release_time);
      watch_dma_release = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    if ($realtime >= 20.0 && $isunknown(write_ready)) begin
      $display("ERROR %t write_ready unknown", $realtime);
      errors++;
    end
    if (watch_core_release && write_enable) begin
      $display("NOTE %t first write %0.3f ns after the core reset released",
               $realtime, $realtime - core_release_time);
      watch_core_release = 1'b0;
    end
  end

  // CLEAR TRACKING
  // The read side's request marks the clear. Every word not yet accepted is gone with it.
  // A request already high from the random start state is not counted.
  always @(posedge u_fifo.clear_request) begin
    clears++;
    flushed += expected.size();
    expected.delete();
  end

  always @(negedge dma_reset) begin
    dma_release_time = $realtime;
  end

  always @(negedge core_reset) begin
    core_release_time = $realtime;
  end

  // SCENARIO
  // Every wait gets up to 3 ns of jitter so the resets land on different clock phases.
  task automatic run_for(input real time_ns);
    #(time_ns + real'($urandom_range(3000)) / 1000.0);
  endtask

  task automatic expect_clears(input int count, input string phase);
    if (clears != count) begin
      $display("ERROR %s: %0d clears, expected %0d", phase, clears, count);
      errors++;
    end
  endtask

  initial begin
    int  seed;
    int  power_up_clears;
    real offset;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($test$plusargs("core_low")) begin
      core_period = 1.3333;
    end
    offset = real'($urandom_range(1000)) / 1000.0;
    $display("NOTE seed %0d core period %0.4f ns DMA period %0.4f ns", seed, core_period, dma_period);

    fork
      begin
        #(offset);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      forever #(dma_period / 2.0) dma_clk = ~dma_clk;
    join_none

    // power-up with both resets held
    // The output register holds power-up junk until the reset synchronizer has filled.
    $assertoff;
    run_for(20.0);
    $asserton;
    run_for(80.0);
    rst_dma_n = 1'b1;
    run_for(real'($urandom_range(20)));
    rst_core_n = 1'b1;
    run_for(1500.0);
    power_up_clears = clears;

    // core reset alone in traffic
    rst_core_n = 1'b0;
    run_for(60.0);
    rst_core_n = 1'b1;
    watch_core_release = 1'b1;
    run_for(1000.0);

    // DMA reset alone in traffic
    rst_dma_n = 1'b0;
    run_for(40.0);
    rst_dma_n = 1'b1;
    run_for(1000.0);

    // DMA reset alone, sink always ready
    ready_forced = 1'b1;
    run_for(200.0);
    rst_dma_n = 1'b0;
    run_for(30.0);
    rst_dma_n = 1'b1;
    watch_dma_release = 1'b1;
    run_for(400.0);

    // core reset alone, sink always ready
    rst_core_n = 1'b0;
    run_for(30.0);
    rst_core_n = 1'b1;
    watch_core_release = 1'b1;
    run_for(400.0);
    ready_forced = 1'b0;
    expect_clears(power_up_clears, "single resets");

    // overlap: DMA reset released 1 ns before the core reset, words stuck in the FIFO
    run_for(300.0);
    ready_percent = 0;
    run_for(40.0);
    rst_core_n = 1'b0;
    run_for(30.0);
    rst_dma_n = 1'b0;
    run_for(40.0);
    rst_dma_n = 1'b1;
    #1.0;
    rst_core_n = 1'b1;
    ready_percent = 60;
    run_for(1500.0);
    expect_clears(power_up_clears + 1, "overlap");

    // random resets of either domain, any overlap
    for (int round = 0; round < 40; round++) begin
      int choice;
      choice = $urandom_range(2);
      if (choice != 1) begin
        rst_core_n = 1'b0;
      end
      if (choice != 0) begin
        #(real'($urandom_range(20000)) / 1000.0);
        rst_dma_n = 1'b0;
      end
      #(real'($urandom_range(40000)) / 1000.0);
      if ($urandom_range(1) == 1) begin
        rst_core_n = 1'b1;
        #(real'($urandom_range(10000)) / 1000.0);
        rst_dma_n = 1'b1;
      end else begin
        rst_dma_n = 1'b1;
        #(real'($urandom_range(10000)) / 1000.0);
        rst_core_n = 1'b1;
      end
      ready_percent = $urandom_range(100);
      run_for(real'($urandom_range(200)));
    end
    ready_percent = 60;
    run_for(500.0);

    // drain
    writing = 1'b0;
    ready_forced = 1'b1;
    run_for(300.0);
    if (expected.size() != 0) begin
      $display("ERROR %0d words never delivered", expected.size());
      errors++;
    end

    $display("RESULT written %0d accepted %0d flushed %0d clears %0d errors %0d",
             word_count, accepted, flushed, clears, errors);
    if (errors != 0) begin
      $display("FAIL fifo_tb");
      $fatal(1);
    end
    $display("PASS fifo_tb");
    $finish;
  end

endmodule
