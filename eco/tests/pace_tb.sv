// Sweep pace of release 1.3, checked from the sweepers' reads against a model of the timeout queue and stream.
module pace_tb #(
  parameter int WATCHDOG_CYCLES = 500000
);
  import flow_counter_pkg::*;

  localparam int BANKS = 2;
  localparam int PERIOD = 2200;
  localparam int CLEAR_CYCLES = 128;
  localparam int FREE_ROWS = PACE_FREE_ROWS;
  localparam int FRAME = 16;
  localparam int RANDOM_PASSES = 8;
  localparam int RECORD_RANDOM_PASSES = 2;
  localparam int LOADED_PASS_LIMIT = 2055;
  localparam int OVERLOAD_ROW = 100;
  localparam int OVERLOAD_CYCLES = 1500;
  localparam int ON_TIME_LIMIT = 20;
  localparam int BUNCH_CYCLES = 250;
  localparam int BUNCH_PERIODS = 10;
  localparam int BUNCH_RECORD_CYCLES = ROWS;
  localparam int ROOM_PASSES = 2;
  localparam int DRAIN_OFFSETS [5] = '{0, 23, 24, 56, 90};
  localparam int SLOW_EDGES = 12;

  // After the overload the next pass starts at most OVERLOAD_CYCLES + LOADED_PASS_LIMIT - PERIOD
  // late, and every later pass, which ends within LOADED_PASS_LIMIT of its own start, takes
  // GAIN cycles off that. This gives the pass from which the starts must be on time again.
  localparam int GAIN = PERIOD - LOADED_PASS_LIMIT;
  localparam int BACKLOG = OVERLOAD_CYCLES + LOADED_PASS_LIMIT - PERIOD;
  localparam int RECOVERY_PASSES = (BACKLOG - ON_TIME_LIMIT + GAIN - 1) / GAIN + 1;
  localparam int CHECKED_ON_TIME = 3;

  // The stream flag clears one window after the window of the last pop, and the pace
  // register follows one edge later.
  localparam int HOLD_LIMIT = 2 * PACE_STREAM_CYCLES + 1;

  // A stopped pass visits its rows at one a cycle, paced for up to two windows before the
  // stop and held for up to two windows after it.
  localparam int STOPPED_PASS_LIMIT = ROWS + 4 * PACE_STREAM_CYCLES;

  // The timer's window that wraps with the pass period is the shortest. Pops closer together
  // than that for two whole windows mean that the timer sees the stream moving.
  localparam int SHORT_WINDOW = PERIOD % PACE_STREAM_CYCLES == 0 ? PACE_STREAM_CYCLES : PERIOD % PACE_STREAM_CYCLES;
  localparam int POP_GAP = SHORT_WINDOW - 2;
  localparam int MOVING_CYCLES = 2 * PACE_STREAM_CYCLES + 2;

  typedef enum int {IDLE_SCHEDULE, WORST_LOAD, OVERRUN_RECOVERY, RECORD_BOUND, STOPPED_STREAM, QUEUE_ROOM,
    BUNCHED_SLOTS, BUNCHED_RECORDS, CHECKS} check_t;
  typedef enum int {IDLE, PHASED, RANDOM, BUSY, BUNCHED} traffic_t;
  typedef enum int {FULL_RATE, HALF_RATE, SLOW_RATE, STALLED, DMA_RESET, SINKS} sink_t;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // TIMER
  logic                pass_start;
  logic [ROW_BITS-1:0] pace_row;
  logic [BANKS-1:0]    clearing;
  logic                near_full;
  logic                popped;

  // READ PORTS
  logic [BANKS-1:0]               update_read = '0;
  logic [BANKS-1:0][ROW_BITS-1:0] update_row = '0;
  logic [BANKS-1:0]               port_update;
  logic [BANKS-1:0][ROW_BITS-1:0] port_row;
  logic [BANKS-1:0]               sweep_read;
  logic [BANKS-1:0][ROW_BITS-1:0] sweep_row;

  // RECORDS
  bit                    records = 1'b0;   // every visited row owes a timeout record
  logic [AGE_BITS-1:0]   age_limit;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [BANKS-1:0]      sweep_req;
  logic [BANKS-1:0]      sweep_commit;

  assign age_limit = records ? AGE_BITS'(1) : '0;
  assign read_entry = records ? ENTRY_BITS'(1) << VALID_BIT : '0;

  always #1 clk = ~clk;

  sweep_timer u_sweep_timer (
    .clk(clk),
    .reset(reset),
    .clearing(|clearing),
    .sweep_period(16'(PERIOD)),
    .queue_near_full(near_full),
    .queue_popped(popped),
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
      .age_limit(age_limit),
      .update_read(update_read[bank]),
      .update_row(update_row[bank]),
      .port_update(port_update[bank]),
      .port_row(port_row[bank]),
      .sweep_read(sweep_read[bank]),
      .sweep_row(sweep_row[bank]),
      .read_entry(read_entry),
      .read_corrected(1'b0),
      .read_uncorrectable(1'b0),
      .write_load(),
      .write_request(),
      .write_row(),
      .write_entry(),
      .write_needs_grant(),
      .sweep_req(sweep_req[bank]),
      .sweep_record(),
      .sweep_commit(sweep_commit[bank]),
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

  // TIMEOUT QUEUE AND STREAM MODEL
  // The queue grants one request a cycle by round robin, counting an open grant against its
  // slots, and writes at the commit. The arbiter moves a record into the FIFO whenever it
  // has room, and the sink takes a word on each clk_dma edge, two edges in five core cycles
  // at full rate. The FIFO's pointer round trip is left out.
  sink_t            sink = FULL_RATE;
  int               single_drain = -1;   // pass offset at which a stalled sink takes one word
  int               queue_count = 0;
  int               fifo_count = 0;
  int               dma_phase = 0;
  int               slow_edges = 0;
  int               since_start = 0;
  int               last_bank = 0;
  logic [BANKS-1:0] grant = '0;
  int               winner;
  bit               slot_free;

  always_comb begin
    winner = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (sweep_req[bank] && bank > last_bank && winner < 0) begin
        winner = bank;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (sweep_req[bank] && winner < 0) begin
        winner = bank;
      end
    end
  end

  assign slot_free = queue_count + int'(|grant) < QUEUE_DEPTH;
  assign popped = sink != DMA_RESET && queue_count != 0 && fifo_count < FIFO_DEPTH;
  assign near_full = queue_count >= PACE_HOLD_COUNT;

  always @(posedge clk) begin
    bit write;
    bit dma_edge;
    bit drain;

    dma_phase = dma_phase + (sink == HALF_RATE ? 1 : 2);
    dma_edge = dma_phase >= 5;
    if (dma_edge) begin
      dma_phase = dma_phase - 5;
    end
    drain = dma_edge && fifo_count != 0 && (sink == FULL_RATE || sink == HALF_RATE);

    // A slow sink takes a word on every SLOW_EDGES-th clk_dma edge, so the stream counts as
    // moving while it drains slower than a loaded bank visits its rows.
    if (sink == SLOW_RATE && dma_edge) begin
      slow_edges = (slow_edges + 1) % SLOW_EDGES;
      drain = slow_edges == 0 && fifo_count != 0;
    end
    if (sink == STALLED && since_start == single_drain && fifo_count != 0) begin
      drain = 1'b1;
    end

    write = |(grant & sweep_commit);
    since_start <= pass_start ? 0 : since_start + 1;
    if (reset) begin
      grant <= '0;
      last_bank <= 0;
      queue_count <= 0;
      fifo_count <= 0;
    end else begin
      grant <= '0;
      if (winner >= 0 && slot_free) begin
        grant[winner] <= 1'b1;
        last_bank <= winner;
      end
      queue_count <= queue_count + int'(write) - int'(popped);
      fifo_count <= fifo_count + int'(popped) - int'(drain);
    end
  end

  // UPSTREAM TRAFFIC
  // Only bank 0 sees traffic. Bank 1 stays idle for the whole run and is held to the idle
  // schedule while no records are owed.
  traffic_t traffic = IDLE;
  bit       align_frames = 1'b1;
  int       free_phase = 0;
  int       random_slot = 0;
  int       frame_cycle = 0;
  int       traffic_offset = 0;
  int       bunch_cycles = BUNCH_CYCLES;

  always @(posedge clk) begin
    bit free;

    // frame and offset of the coming cycle
    frame_cycle = (align_frames && pass_start) ? 0 : (frame_cycle + 1) % FRAME;
    traffic_offset = pass_start ? 0 : traffic_offset + 1;
    if (frame_cycle == 0) begin
      random_slot = $urandom_range(FRAME - 1, 0);
    end

    case (traffic)
      PHASED: free = frame_cycle == free_phase;
      RANDOM: free = frame_cycle == random_slot;
      BUSY: free = 1'b0;
      BUNCHED: free = traffic_offset < bunch_cycles;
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

  int    record_passes [SINKS] = '{default: 0};
  int    longest_record [SINKS] = '{default: 0};
  string sink_name [SINKS] = '{"full", "half", "slow", "stalled", "dma_reset"};
  int    stopped_passes = 0;
  int    longest_stopped = 0;
  string stopped_spans = "";
  int    longest_idle_bank [SINKS] = '{default: 0};
  int    room_passes = 0;
  int    longest_room = 0;
  int    bunched_record_passes = 0;
  int    longest_bunched = 0;
  int    late_bunched = 0;

  // pace and stream
  bit [BANKS-1:0] visit_history [16];
  bit [BANKS-1:0] unpaced_history [16];
  int             last_pop = -1000;
  int             pop_run_start = 0;
  bit             moving;
  logic [ROW_BITS-1:0] previous_pace_row = '1;
  int             stand_still = 0;
  int             hold;
  int             longest_hold = 0;
  int             room_requests = 0;
  int             room_refused = 0;
  int             room_peak = 0;
  int             threshold_reached = 0;
  int             unpaced_refused = 0;

  // CHECK RESULTS
  string  check_name [CHECKS] = '{"idle_schedule", "worst_case_load", "overrun_recovery", "record_bound",
    "stopped_stream", "queue_room", "bunched_slots", "bunched_records"};
  int     errors [CHECKS] = '{default: 0};
  check_t phase = IDLE_SCHEDULE;   // check that bank 0 answers to

  task automatic fail(input check_t check, input string message);
    string label;

    label = check >= BUNCHED_SLOTS ? "NOTE" : "ERROR";
    errors[check]++;
    if (errors[check] <= 8) begin
      $display("%s %0d %s: %s", label, cycle, check_name[check], message);
    end
  endtask

  function automatic string pattern();
    if (traffic == RANDOM) begin
      return "random frames";
    end
    if (traffic == IDLE) begin
      return "no load";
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
    span = cycle - origin[bank];

    case (check)
      IDLE_SCHEDULE: begin
        idle_passes[bank]++;
        last_row_cycle = span;
      end
      WORST_LOAD: begin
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
      RECORD_BOUND: begin
        record_passes[sink]++;
        longest_record[sink] = span > longest_record[sink] ? span : longest_record[sink];
        if (bank != 0 && span > longest_idle_bank[sink]) begin
          longest_idle_bank[sink] = span;
        end
        if (span > PERIOD) begin
          fail(check, $sformatf("bank %0d with %s and a %s sink read row 127 at cycle %0d",
            bank, pattern(), sink_name[sink], span));
        end
      end
      STOPPED_STREAM: begin
        stopped_passes++;
        longest_stopped = span > longest_stopped ? span : longest_stopped;
        if (bank == 0) begin
          stopped_spans = {stopped_spans, $sformatf(" %0d", span)};
        end
        if (span > STOPPED_PASS_LIMIT) begin
          fail(check, $sformatf("bank %0d read row 127 at cycle %0d with the stream stopped", bank, span));
        end
      end
      QUEUE_ROOM: begin
        room_passes++;
        longest_room = span > longest_room ? span : longest_room;
        if (span > PERIOD) begin
          fail(check, $sformatf("bank %0d with %s and a %s sink read row 127 at cycle %0d",
            bank, pattern(), sink_name[sink], span));
        end
      end
      BUNCHED_RECORDS: begin
        bunched_record_passes++;
        longest_bunched = span > longest_bunched ? span : longest_bunched;
        late_bunched += int'(late[bank]);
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

    // A pass with the next start waiting runs unpaced.
    unpaced_history[cycle % 16][bank] = waiting[bank].size() != 0;
    if (waiting[bank].size() == 0 && row > int'(pace_row)) begin
      fail(check, $sformatf("bank %0d read row %0d with the pace at row %0d", bank, row, pace_row));
    end

    // schedule, exact when idle and none for a late pass
    offset = cycle - origin[bank];
    if (check == IDLE_SCHEDULE && (late[bank] || offset != row)) begin
      fail(check, $sformatf("bank %0d read row %0d at cycle %0d of its pass, not %0d", bank, row, offset, row));
    end

    if (row == ROWS - 1) begin
      pass_ends(bank, check);
    end
  endtask

  // A request reaches the queue five edges after its visit. Requests of an unpaced pass, and
  // those before the stream has moved for two windows, may find the queue full.
  task automatic request(input int bank);
    int     index;
    check_t check;

    check = phase >= BUNCHED_SLOTS ? phase : QUEUE_ROOM;
    index = (cycle - 5) % 16;
    if (!visit_history[index][bank]) begin
      fail(check, $sformatf("bank %0d asked for a record with no visit five cycles before", bank));
      return;
    end
    if (unpaced_history[index][bank]) begin
      unpaced_refused += int'(!slot_free);
      return;
    end
    if (!moving) begin
      return;
    end

    if (check == QUEUE_ROOM) begin
      room_requests++;
      room_peak = queue_count + int'(|grant) > room_peak ? queue_count + int'(|grant) : room_peak;
      room_refused += int'(!slot_free);
    end
    if (!slot_free) begin
      fail(check, $sformatf("bank %0d refused with %0d records and %0d open grant while the stream moves",
        bank, queue_count, int'(|grant)));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      // stream seen as moving by the timer
      if (popped) begin
        if (cycle - last_pop > POP_GAP) begin
          pop_run_start = cycle;
        end
        last_pop = cycle;
      end
      moving = cycle - last_pop <= POP_GAP && cycle - pop_run_start >= MOVING_CYCLES;
      if (moving && near_full && phase == QUEUE_ROOM) begin
        threshold_reached++;
      end

      // pace held after the stream stopped
      if (pass_start || pace_row != previous_pace_row || pace_row == '1 || since_start <= FREE_ROWS) begin
        stand_still = 0;
      end else begin
        stand_still++;
      end
      previous_pace_row = pace_row;
      hold = stand_still < cycle - last_pop ? stand_still : cycle - last_pop;
      if (phase == STOPPED_STREAM) begin
        longest_hold = hold > longest_hold ? hold : longest_hold;
        if (hold == HOLD_LIMIT + 1) begin
          fail(STOPPED_STREAM, $sformatf("pace held at row %0d for %0d cycles after the last record left",
            pace_row, hold));
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        if (sweep_req[bank]) begin
          request(bank);
        end
      end

      visit_history[cycle % 16] = '0;
      unpaced_history[cycle % 16] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        check_t check;
        check = (bank == 0 || records) ? phase : IDLE_SCHEDULE;
        if (sweep_read[bank]) begin
          if ($test$plusargs("visits")) begin
            $display("VISIT %0d %0d %0d %0d %0d", cycle, bank, sweep_row[bank], pace_row, queue_count);
          end
          visit_history[cycle % 16][bank] = 1'b1;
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

  task automatic loaded_passes_at(input int random_passes);
    for (int slot = 0; slot < FRAME; slot++) begin
      traffic = PHASED;
      free_phase = slot;
      wait_passes(1, 2 * PERIOD);
    end
    traffic = RANDOM;
    wait_passes(random_passes, (random_passes + 1) * PERIOD);
  endtask

  initial begin
    string delays;
    string pass_count;
    string drains = "";
    string offsets = "";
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
    loaded_passes_at(RANDOM_PASSES);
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
    align_frames = 1'b1;
    traffic = BUNCHED;
    @(negedge clk iff pass_start);
    bunched_passes = completed[0];
    repeat (BUNCH_PERIODS * PERIOD) @(negedge clk);
    bunched_passes = completed[0] - bunched_passes;
    wait_passes(1, 2 * PERIOD);

    // Every visited row owes a record from here on, and both banks ask for it.
    phase = QUEUE_ROOM;
    records = 1'b1;
    traffic = IDLE;
    for (int pass = 0; pass < 2 * ROOM_PASSES; pass++) begin
      sink = pass < ROOM_PASSES ? FULL_RATE : HALF_RATE;
      wait_passes(1, 2 * PERIOD);
    end
    traffic = RANDOM;
    for (int pass = 0; pass < 2 * ROOM_PASSES; pass++) begin
      sink = pass < ROOM_PASSES ? FULL_RATE : HALF_RATE;
      wait_passes(1, 2 * PERIOD);
    end
    if (threshold_reached == 0 || room_requests == 0) begin
      fail(QUEUE_ROOM, $sformatf("queue never reached %0d records while the stream moved", PACE_HOLD_COUNT));
    end

    phase = RECORD_BOUND;
    for (int mode = 0; mode < SINKS; mode++) begin
      sink = sink_t'(mode);
      loaded_passes_at(RECORD_RANDOM_PASSES);
    end

    // Queue and FIFO stay full from the DMA reset above. One word taken at a given offset
    // restarts the stream for a window, then a full-rate pass is stopped as the pace first holds.
    phase = STOPPED_STREAM;
    traffic = IDLE;
    sink = STALLED;
    wait_passes(1, 2 * PERIOD);
    foreach (DRAIN_OFFSETS[index]) begin
      offsets = {offsets, $sformatf(" %0d", DRAIN_OFFSETS[index])};
      single_drain = DRAIN_OFFSETS[index];
      wait_passes(1, 2 * PERIOD);
    end
    single_drain = -1;
    for (int mode = STALLED; mode <= DMA_RESET; mode++) begin
      sink = FULL_RATE;
      @(negedge clk iff pass_start);
      deadline = cycle + PERIOD;
      while (stand_still == 0 && cycle < deadline) begin
        @(negedge clk);
      end
      if (stand_still == 0) begin
        fail(STOPPED_STREAM, "the pace never held in a full-rate pass");
      end
      if (mode != STALLED) begin
        drains = {drains, ", "};
      end
      drains = {drains, $sformatf("%s at cycle %0d with %0d records", sink_name[mode], since_start, queue_count)};
      sink = sink_t'(mode);
      wait_passes(1, 2 * PERIOD);
    end
    sink = FULL_RATE;

    // informative only, the free slots come before the pace frees their rows
    phase = BUNCHED_RECORDS;
    bunch_cycles = BUNCH_RECORD_CYCLES;
    traffic = BUNCHED;
    @(negedge clk iff pass_start);
    repeat (BUNCH_PERIODS * PERIOD) @(negedge clk);

    // REPORT
    delays = "";
    foreach (start_delay[index]) begin
      delays = {delays, $sformatf(" %0d", start_delay[index])};
    end
    if (completed[1] < starts - 1) begin
      fail(IDLE_SCHEDULE, $sformatf("bank 1 completed %0d passes for %0d starts", completed[1], starts));
    end
    $display("RESULT idle_schedule: %0d passes of bank 0 and %0d of bank 1 with no records, row 127 at cycle %0d",
      idle_passes[0], idle_passes[1], last_row_cycle);
    $display("RESULT worst_case_load: %0d passes, longest with %s", loaded_passes, longest_pattern);
    $display("FIGURE loaded_pass_cycles %0d", longest_loaded);
    $display("RESULT overrun_recovery: %s", pass_count);
    $display("RESULT overrun_recovery: cycles from each start to row 0 after the overrun:%s", delays);
    for (int mode = 0; mode < SINKS; mode++) begin
      $display("RESULT record_bound: %0d passes of both banks with a %s sink, longest of the idle bank %0d cycles",
        record_passes[mode], sink_name[mode], longest_idle_bank[mode]);
      $display("FIGURE record_pass_cycles_%s %0d", sink_name[mode], longest_record[mode]);
    end
    $display("RESULT stopped_stream: %0d passes, full-rate passes stopped as the pace held: %s", stopped_passes, drains);
    $display("RESULT stopped_stream: bank 0 passes stalled, then with one word taken at cycle%s, then the two stops:%s",
      offsets, stopped_spans);
    $display("FIGURE stopped_pass_cycles %0d", longest_stopped);
    $display("FIGURE stopped_hold_cycles %0d", longest_hold);
    $display("RESULT queue_room: threshold %0d, %0d passes, %0d paced requests while the stream moved in all but the bunched passes, %0d refused",
      PACE_HOLD_COUNT, room_passes, room_requests, room_refused);
    $display("FIGURE queue_room_peak %0d", room_peak);
    $display("FIGURE room_pass_cycles %0d", longest_room);
    $display("NOTE bunched_slots: %0d passes completed in %0d periods (%0d notes)",
      bunched_passes, BUNCH_PERIODS, errors[BUNCHED_SLOTS]);
    $display("NOTE bunched_records: %0d passes completed in %0d periods, %0d late, longest %0d cycles (%0d notes)",
      bunched_record_passes, BUNCH_PERIODS, late_bunched, longest_bunched, errors[BUNCHED_RECORDS]);
    $display("NOTE unpaced requests refused for a full queue: %0d", unpaced_refused);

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
