// Sweep pace of the 1.25 GHz grade, checked from the sweepers' reads under upstream load.
module pace_tb #(
  parameter int WATCHDOG_CYCLES = 250000
);
  import flow_counter_pkg::*;

  localparam int BANKS = 2;
  localparam int PERIOD = 2200;
  localparam int CLEAR_CYCLES = 128;
  localparam int FREE_ROWS = 32;
  localparam int STEP = 3;
  localparam int FRAME = 16;
  localparam int RANDOM_PASSES = 8;
  localparam int LOADED_PASS_LIMIT = 2055;
  localparam int OVERLOAD_ROW = 100;
  localparam int OVERLOAD_CYCLES = 1500;
  localparam int ON_TIME_LIMIT = 20;
  localparam int BUNCH_CYCLES = 250;
  localparam int BUNCH_PERIODS = 10;

  // After the overload the next pass starts at most OVERLOAD_CYCLES + LOADED_PASS_LIMIT - PERIOD
  // late, and every later pass, which ends within LOADED_PASS_LIMIT of its own start, takes
  // GAIN cycles off that. This gives the pass from which the starts must be on time again.
  localparam int GAIN = PERIOD - LOADED_PASS_LIMIT;
  localparam int BACKLOG = OVERLOAD_CYCLES + LOADED_PASS_LIMIT - PERIOD;
  localparam int RECOVERY_PASSES = (BACKLOG - ON_TIME_LIMIT + GAIN - 1) / GAIN + 1;
  localparam int CHECKED_ON_TIME = 3;

  typedef enum int {IDLE_SCHEDULE, WORST_LOAD, OVERRUN_RECOVERY, BUNCHED_SLOTS, CHECKS} check_t;
  typedef enum int {IDLE, PHASED, RANDOM, BUSY, BUNCHED} traffic_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // TIMER
  logic                pass_start;
  logic [ROW_BITS-1:0] pace_row;
  logic [BANKS-1:0]    clearing;

  // READ PORTS
  logic [BANKS-1:0]               update_read = '0;
  logic [BANKS-1:0][ROW_BITS-1:0] update_row = '0;
  logic [BANKS-1:0]               port_update;
  logic [BANKS-1:0][ROW_BITS-1:0] port_row;
  logic [BANKS-1:0]               sweep_read;
  logic [BANKS-1:0][ROW_BITS-1:0] sweep_row;

  always #1 clk = ~clk;

  sweep_timer u_sweep_timer (
    .clk(clk),
    .reset(reset),
    .clearing(|clearing),
    .sweep_period(16'(PERIOD)),
    .pass_start(pass_start),
    .pace_row(pace_row)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sweeper #(
      .NUM_BANKS(8),
      .BANK(bank)
    ) u_sweeper (
      .clk(clk),
      .reset(reset),
      .pass_start(pass_start),
      .pace_row(pace_row),
      .age_limit('0),
      .update_read(update_read[bank]),
      .update_row(update_row[bank]),
      .port_update(port_update[bank]),
      .port_row(port_row[bank]),
      .sweep_read(sweep_read[bank]),
      .sweep_row(sweep_row[bank]),
      .read_entry('0),
      .read_corrected(1'b0),
      .read_uncorrectable(1'b0),
      .write_load(),
      .write_request(),
      .write_row(),
      .write_entry(),
      .write_needs_grant(),
      .sweep_req(),
      .sweep_record(),
      .sweep_commit(),
      .clearing(clearing[bank])
    );

    // READ ADDRESS REGISTER
    always_ff @(posedge clk) begin
      if (reset) begin
        port_update[bank] <= 1'b0;
      end else begin
        port_update[bank] <= update_read[bank];
      end
      if (update_read[bank]) begin
        port_row[bank] <= update_row[bank];
      end else if (sweep_read[bank]) begin
        port_row[bank] <= sweep_row[bank];
      end
    end
  end

  // UPSTREAM TRAFFIC
  // Only bank 0 sees traffic. Bank 1 stays idle for the whole run and is held to the idle
  // schedule throughout.
  traffic_t traffic = IDLE;
  bit       align_frames = 1'b1;
  int       free_phase = 0;
  int       random_slot = 0;
  int       frame_cycle = 0;
  int       since_start = 0;

  always @(posedge clk) begin
    bit free;

    // frame and offset of the coming cycle
    frame_cycle = (align_frames && pass_start) ? 0 : (frame_cycle + 1) % FRAME;
    since_start = pass_start ? 0 : since_start + 1;
    if (frame_cycle == 0) begin
      random_slot = $urandom_range(FRAME - 1, 0);
    end

    case (traffic)
      PHASED: free = frame_cycle == free_phase;
      RANDOM: free = frame_cycle == random_slot;
      BUSY: free = 1'b0;
      BUNCHED: free = since_start < BUNCH_CYCLES;
      default: free = 1'b1;
    endcase
    update_read[0] <= !reset && !free;
    update_row[0] <= ROW_BITS'($urandom_range(ROWS - 1, 0));
  end

  // VISIT LOG
  // Cycle 0 of a pass is the cycle after the timer's pass_start pulse, the first in which a
  // sweeper can read for that pass, and the schedule is timed from there. A pass whose start
  // came while the previous pass was still running is late and begins as that pass ends.
  int cycle = 0;
  int waiting [BANKS][$];
  bit running [BANKS];
  bit late [BANKS];
  int next_row [BANKS];
  int origin [BANKS];
  int begin_cycle [BANKS];
  int end_cycle [BANKS] = '{default: -1};
  int begun [BANKS] = '{default: 0};
  int completed [BANKS] = '{default: 0};
  int idle_passes [BANKS] = '{default: 0};
  int last_start = -1;
  int starts = 0;
  int clear_cycles = 0;
  int last_row_cycle = 0;

  int    loaded_passes = 0;
  int    longest_loaded = 0;
  string longest_pattern = "";
  int    overrun_pass = -1;
  int    start_delay [$];
  int    on_time_checked = 0;

  // CHECK RESULTS
  string  check_name [CHECKS] = '{"idle_schedule", "worst_case_load", "overrun_recovery", "bunched_slots"};
  int     errors [CHECKS] = '{default: 0};
  check_t phase = IDLE_SCHEDULE;   // check that bank 0 answers to

  task automatic fail(input check_t check, input string message);
    string label;

    if (check == BUNCHED_SLOTS) begin
      label = "NOTE";
    end else begin
      label = "ERROR";
    end
    errors[check]++;
    if (errors[check] <= 8) begin
      $display("%s %0d %s: %s", label, cycle, check_name[check], message);
    end
  endtask

  function automatic int pace_cycle(input int row);
    return row < FREE_ROWS ? row : FREE_ROWS + STEP * (row - FREE_ROWS);
  endfunction

  function automatic string pattern();
    if (traffic == RANDOM) begin
      return "random frames";
    end
    return $sformatf("phase %0d", free_phase);
  endfunction

  task automatic pass_begins(input int bank, input check_t check);
    int delay;

    if (waiting[bank].size() == 0) begin
      fail(check, $sformatf("bank %0d read row 0 with no pass start waiting", bank));
      origin[bank] = cycle;
    end else begin
      origin[bank] = waiting[bank].pop_front();
    end
    late[bank] = end_cycle[bank] >= origin[bank];
    begin_cycle[bank] = late[bank] ? end_cycle[bank] + 1 : origin[bank];
    running[bank] = 1'b1;
    next_row[bank] = 0;
    begun[bank]++;

    delay = cycle - origin[bank];
    if (check == OVERRUN_RECOVERY && overrun_pass >= 0 && begun[bank] > overrun_pass) begin
      start_delay.push_back(delay);
      if (begun[bank] >= overrun_pass + RECOVERY_PASSES) begin
        on_time_checked++;
        if (delay > ON_TIME_LIMIT) begin
          fail(check, $sformatf("pass %0d after the overrun read row 0 %0d cycles after its start",
            begun[bank] - overrun_pass, delay));
        end
      end
    end
  endtask

  task automatic pass_ends(input int bank, input check_t check);
    int span;

    running[bank] = 1'b0;
    end_cycle[bank] = cycle;
    completed[bank]++;

    case (check)
      IDLE_SCHEDULE: begin
        idle_passes[bank]++;
        last_row_cycle = cycle - origin[bank];
      end
      WORST_LOAD: begin
        span = cycle - origin[bank];
        loaded_passes++;
        if (span > longest_loaded) begin
          longest_loaded = span;
          longest_pattern = pattern();
        end
        if (span > LOADED_PASS_LIMIT) begin
          fail(check, $sformatf("pass with %s read row 127 at cycle %0d", pattern(), span));
        end
      end
      OVERRUN_RECOVERY: begin
        span = cycle - begin_cycle[bank];
        if (begun[bank] != overrun_pass && span > LOADED_PASS_LIMIT) begin
          fail(check, $sformatf("pass %0d read row 127 %0d cycles after it began", begun[bank], span));
        end
      end
      default: ;
    endcase
  endtask

  task automatic visit(input int bank, input int row, input check_t check);
    int offset;

    if (update_read[bank]) begin
      fail(check, $sformatf("bank %0d read row %0d while upstream held the port", bank, row));
    end
    if (!running[bank]) begin
      if (row != 0) begin
        fail(check, $sformatf("bank %0d read row %0d outside a pass", bank, row));
        return;
      end
      pass_begins(bank, check);
    end
    if (row != next_row[bank]) begin
      fail(check, $sformatf("bank %0d read row %0d where row %0d was next", bank, row, next_row[bank]));
    end
    next_row[bank] = row + 1;

    // schedule, exact when idle, a lower bound under load and none for a late pass
    offset = cycle - origin[bank];
    if (check == IDLE_SCHEDULE) begin
      if (late[bank] || offset != pace_cycle(row)) begin
        fail(check, $sformatf("bank %0d read row %0d at cycle %0d of its pass, not %0d",
          bank, row, offset, pace_cycle(row)));
      end
    end else if (!late[bank] && offset < pace_cycle(row)) begin
      fail(check, $sformatf("bank %0d read row %0d at cycle %0d, before the pace frees it at %0d",
        bank, row, offset, pace_cycle(row)));
    end

    if (row == ROWS - 1) begin
      pass_ends(bank, check);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        check_t check;
        check = bank == 0 ? phase : IDLE_SCHEDULE;
        if (sweep_read[bank]) begin
          if ($test$plusargs("visits")) begin
            $display("VISIT %0d %0d %0d", cycle, bank, sweep_row[bank]);
          end
          visit(bank, int'(sweep_row[bank]), check);
        end
        if (pass_start) begin
          if (waiting[bank].size() != 0) begin
            fail(check, $sformatf("bank %0d lost a pass, a start was already waiting", bank));
            void'(waiting[bank].pop_front());
          end
          waiting[bank].push_back(cycle + 1);
        end
      end

      // table clear and pass starts
      if (clearing[0]) begin
        clear_cycles++;
      end
      if (pass_start) begin
        if (last_start < 0 && clear_cycles != CLEAR_CYCLES) begin
          fail(IDLE_SCHEDULE, $sformatf("table clear took %0d cycles", clear_cycles));
        end
        if (last_start >= 0 && cycle - last_start != PERIOD) begin
          fail(IDLE_SCHEDULE, $sformatf("pass starts %0d cycles apart", cycle - last_start));
        end
        last_start = cycle;
        starts++;
      end
    end
  end

  // SEQUENCE
  task automatic wait_passes(input int count, input int limit);
    int target;
    int deadline;

    target = completed[0] + count;
    deadline = cycle + limit;
    while (completed[0] < target && cycle < deadline) begin
      @(negedge clk);
    end
    if (completed[0] < target) begin
      fail(phase, $sformatf("bank 0 completed %0d of %0d passes in %0d cycles",
        count - (target - completed[0]), count, limit));
    end
  endtask

  initial begin
    string delays;
    string pass_count;
    bit    failed;
    int    bunched_passes;
    int    deadline;
    int    first_start;
    int    first_pass;

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // idle passes
    wait_passes(2, 3 * PERIOD);

    // Frames are counted from cycle 0 of each pass, so that every pass sees exactly one
    // free slot in each of its 16-cycle frames.
    phase = WORST_LOAD;
    traffic = PHASED;
    for (int slot = 0; slot < FRAME; slot++) begin
      free_phase = slot;
      wait_passes(1, 2 * PERIOD);
    end
    traffic = RANDOM;
    wait_passes(RANDOM_PASSES, (RANDOM_PASSES + 1) * PERIOD);
    if (loaded_passes < FRAME + RANDOM_PASSES) begin
      fail(WORST_LOAD, $sformatf("only %0d loaded passes completed", loaded_passes));
    end

    // Frames run free of the pass starts here, because the late passes start between them.
    phase = OVERRUN_RECOVERY;
    first_start = starts;
    first_pass = begun[0];
    align_frames = 1'b0;
    traffic = PHASED;
    free_phase = 0;
    wait_passes(1, 2 * PERIOD);
    deadline = cycle + 2 * PERIOD;
    while (!(running[0] && next_row[0] > OVERLOAD_ROW) && cycle < deadline) begin
      @(negedge clk);
    end
    if (!running[0]) begin
      fail(OVERRUN_RECOVERY, $sformatf("bank 0 did not reach row %0d", OVERLOAD_ROW));
    end
    overrun_pass = begun[0];
    traffic = BUSY;
    repeat (OVERLOAD_CYCLES) @(negedge clk);
    traffic = PHASED;
    wait_passes(overrun_pass + RECOVERY_PASSES + CHECKED_ON_TIME - 1 - completed[0],
      (RECOVERY_PASSES + CHECKED_ON_TIME + 2) * PERIOD);
    if (on_time_checked < CHECKED_ON_TIME) begin
      fail(OVERRUN_RECOVERY, $sformatf("only %0d passes checked for their start after recovery",
        on_time_checked));
    end
    pass_count = $sformatf("%0d pass starts, %0d passes begun by bank 0, %0d waiting",
      starts - first_start, begun[0] - first_pass, waiting[0].size());
    if (starts - first_start != begun[0] - first_pass + waiting[0].size()) begin
      fail(OVERRUN_RECOVERY, pass_count);
    end

    // informative only, the windowed rule does not hold here
    phase = BUNCHED_SLOTS;
    traffic = BUNCHED;
    @(negedge clk iff pass_start);
    bunched_passes = completed[0];
    repeat (BUNCH_PERIODS * PERIOD) @(negedge clk);
    bunched_passes = completed[0] - bunched_passes;

    // REPORT
    delays = "";
    foreach (start_delay[index]) begin
      delays = {delays, $sformatf(" %0d", start_delay[index])};
    end
    if (idle_passes[1] < starts - 1) begin
      fail(IDLE_SCHEDULE, $sformatf("bank 1 completed %0d passes for %0d starts", idle_passes[1], starts));
    end
    $display("RESULT idle_schedule: %0d passes of bank 0 and %0d of bank 1, row 127 at cycle %0d",
      idle_passes[0], idle_passes[1], last_row_cycle);
    $display("RESULT worst_case_load: %0d passes, longest with %s", loaded_passes, longest_pattern);
    $display("FIGURE loaded_pass_cycles %0d", longest_loaded);
    $display("RESULT overrun_recovery: %s", pass_count);
    $display("RESULT overrun_recovery: cycles from each start to row 0 after the overrun:%s", delays);
    $display("NOTE bunched_slots: %0d passes completed in %0d periods (%0d notes)",
      bunched_passes, BUNCH_PERIODS, errors[BUNCHED_SLOTS]);

    failed = 1'b0;
    for (int check = 0; check < BUNCHED_SLOTS; check++) begin
      if (errors[check] == 0) begin
        $display("PASS %s", check_name[check]);
      end else begin
        $display("FAIL %s (%0d errors)", check_name[check], errors[check]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2 * WATCHDOG_CYCLES);
    $display("FAIL watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
