--- a/design.json
+++ b/design.json
@@ -88,7 +88,7 @@
       "+test=reset_overlap",
       "+test=config",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=host_clears"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/flow_counter.sv
+++ b/rtl/flow_counter.sv
@@ -108,6 +108,8 @@
   logic                   timeout_valid;
   logic [RECORD_BITS-1:0] timeout_record;
   logic                   timeout_ready;
+  logic                   timeout_near_full;
+  logic                   timeout_popped;
   logic                   fifo_write;
   logic [WORD_BITS-1:0]   fifo_word;
   logic                   fifo_ready;
@@ -205,6 +207,8 @@
     .reset(core_reset),
     .clearing(table_clear),
     .sweep_period(sweep_period),
+    .queue_near_full(timeout_near_full),
+    .queue_popped(timeout_popped),
     .pass_start(pass_start),
     .pace_row(pace_row)
   );
@@ -346,7 +350,9 @@
     .sweep_commit(sweep_commit),
     .out_valid(timeout_valid),
     .out_record(timeout_record),
-    .out_ready(timeout_ready)
+    .out_ready(timeout_ready),
+    .near_full(timeout_near_full),
+    .popped(timeout_popped)
   );
 
   record_arbiter u_arbiter (
--- a/rtl/flow_counter_pkg.sv
+++ b/rtl/flow_counter_pkg.sv
@@ -18,8 +18,10 @@
   localparam int STAGE_ID_BITS = 6;
   localparam int SEQUENCE_BITS = 8;
   localparam int MIN_SWEEP_PERIOD = 2200;
-  localparam int PACE_FREE_ROWS = 32;    // rows a pass may visit at one a cycle
-  localparam int PACE_STEP = 3;          // core cycles for each later row
+  localparam int PACE_FREE_ROWS = 32;    // rows a pass may visit at its start
+  localparam int PACE_HOLD_COUNT = 25;   // timeout queue records that hold the pace
+  localparam int PACE_STREAM_CYCLES = 32; // window of the stream check, a power of 2
+  localparam int PACE_FLOOR_CYCLES = 16; // the pace frees a row at least this often, a power of 2
 
   // ENTRY FIELDS
   localparam int BYTES_LSB = 0;
--- a/rtl/sweep_timer.sv
+++ b/rtl/sweep_timer.sv
@@ -6,21 +6,42 @@
   input  logic                reset,
   input  logic                clearing,
   input  logic [15:0]         sweep_period,
+  input  logic                queue_near_full, // the timeout queue holds PACE_HOLD_COUNT or more
+  input  logic                queue_popped,    // a timeout record leaves the queue
   output logic                pass_start,
-  output logic [ROW_BITS-1:0] pace_row       // last row a sweeper may visit
+  output logic [ROW_BITS-1:0] pace_row         // last row a sweeper may visit
 );
 
-  localparam int PHASE_BITS = $clog2(PACE_STEP);
-  localparam int PACED_CYCLES = PACE_FREE_ROWS + PACE_STEP * (ROWS - PACE_FREE_ROWS);
+  localparam int WINDOW_BITS = $clog2(PACE_STREAM_CYCLES);
+  localparam int FLOOR_BITS = $clog2(PACE_FLOOR_CYCLES);
+  localparam int FLOOR_CYCLES = PACE_FREE_ROWS + PACE_FLOOR_CYCLES * (ROWS - PACE_FREE_ROWS);
 
   // PACE LIMITS
-  if (PACE_STEP < 2 || PACED_CYCLES >= MIN_SWEEP_PERIOD) begin : g_pace_limits
-    $error("the pace needs a step of 2 or more and must free every row within MIN_SWEEP_PERIOD");
+  // A row that the pace frees at edge t is read at t+1, asks for its record at t+4 and
+  // takes its grant at t+5, so the queue's count lags the pace by six rows, and one grant
+  // may be open. The queue must hold PACE_HOLD_COUNT + 7 records, or a row that the pace
+  // let through can be refused while the stream moves.
+  if (PACE_HOLD_COUNT + 7 > QUEUE_DEPTH || PACE_HOLD_COUNT < 1) begin : g_hold_limits
+    $error("PACE_HOLD_COUNT must lie between 1 and QUEUE_DEPTH - 7");
+  end
+  if (PACE_STREAM_CYCLES != 2 ** WINDOW_BITS || WINDOW_BITS < 1 || WINDOW_BITS > 15) begin : g_window_limits
+    $error("PACE_STREAM_CYCLES must be a power of 2 between 2 and 2 ** 15");
+  end
+
+  // A bank with one free slot in every 16 cycles must never wait for the pace, and the
+  // floor must free every row within the shortest period.
+  if (PACE_FLOOR_CYCLES != 2 ** FLOOR_BITS || PACE_FLOOR_CYCLES > 16 || FLOOR_CYCLES >= MIN_SWEEP_PERIOD)
+  begin : g_floor_limits
+    $error("PACE_FLOOR_CYCLES must be a power of 2 up to 16 that frees every row within MIN_SWEEP_PERIOD");
   end
 
-  logic [15:0]           remaining;
-  logic [ROW_BITS-1:0]   pace_cycle;
-  logic [PHASE_BITS-1:0] pace_phase;
+  logic [15:0]         remaining;
+  logic [ROW_BITS-1:0] pace_cycle;
+  logic                window_end;
+  logic                floor_step;
+  logic                stream_seen;     // a record left the queue in this window
+  logic                stream_moving;   // a record left the queue in the last window
+  logic                pace_hold;
 
   // The first pass starts as the table clear ends, then one every sweep_period cycles.
   always_ff @(posedge clk) begin
@@ -39,28 +60,43 @@
     end
   end
 
+  // STREAM WINDOW
+  // The stream counts as moving while a timeout record left the queue in the last window
+  // of PACE_STREAM_CYCLES cycles, counted on the pass timer's low bits. Both flags are set
+  // from queue_popped while the timer is held at 0, in reset and in a table clear.
+  assign window_end = remaining[WINDOW_BITS-1:0] == '0;
+
+  always_ff @(posedge clk) begin
+    if (window_end) begin
+      stream_seen <= queue_popped;
+      stream_moving <= stream_seen || queue_popped;
+    end else begin
+      stream_seen <= stream_seen || queue_popped;
+    end
+  end
+
   // PACE
-  // The first PACE_FREE_ROWS rows of a pass are free at its start, and from cycle
-  // PACE_FREE_ROWS on one more row is freed every PACE_STEP cycles. An idle pass then asks
-  // for timeout records no faster than the stream sends them at clk_hi, and the rows at the
-  // end of the pass are not refused in favour of the first ones on every pass. All rows are
-  // free from a reset to the first pass.
+  // Rows 0 to PACE_FREE_ROWS - 1 are free at a pass start, and from cycle PACE_FREE_ROWS
+  // on the pace frees one more row a cycle, unless the timeout queue holds PACE_HOLD_COUNT
+  // records or more while the stream moves. An idle pass then visits its rows as fast as
+  // the record path takes their records, and a stalled sink or a DMA domain in reset holds
+  // a pass for two windows at most. A slow sink cannot hold the pace below one row every
+  // PACE_FLOOR_CYCLES, so a bank with one free slot in every 16 cycles never waits for it.
+  // All rows are free from a reset to the first pass.
+  assign floor_step = remaining[FLOOR_BITS-1:0] == '0;
+  assign pace_hold = queue_near_full && stream_moving && !floor_step;
+
   always_ff @(posedge clk) begin
     if (reset || clearing) begin
       pace_cycle <= '0;
-      pace_phase <= '0;
       pace_row <= '1;
     end else if (remaining == '0) begin
       pace_cycle <= '0;
-      pace_phase <= '0;
       pace_row <= ROW_BITS'(PACE_FREE_ROWS - 1);
     end else if (int'(pace_cycle) < PACE_FREE_ROWS) begin
       pace_cycle <= pace_cycle + 1'b1;
-    end else if (pace_row != '1) begin
-      if (pace_phase == '0) begin
-        pace_row <= pace_row + 1'b1;
-      end
-      pace_phase <= (pace_phase == PHASE_BITS'(PACE_STEP - 1)) ? '0 : pace_phase + 1'b1;
+    end else if (pace_row != '1 && !pace_hold) begin
+      pace_row <= pace_row + 1'b1;
     end
   end
 
--- a/rtl/timeout_queue.sv
+++ b/rtl/timeout_queue.sv
@@ -13,7 +13,9 @@
   input  logic [NUM_BANKS-1:0]                  sweep_commit,
   output logic                                  out_valid,
   output logic [RECORD_BITS-1:0]                out_record,
-  input  logic                                  out_ready
+  input  logic                                  out_ready,
+  output logic                                  near_full,   // PACE_HOLD_COUNT records or more
+  output logic                                  popped       // a record leaves in this cycle
 );
 
   localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);
@@ -113,6 +115,8 @@
 
   // OUTPUT
   assign out_valid = count != '0;
+  assign near_full = int'(count) >= PACE_HOLD_COUNT;
+  assign popped = pop;
   assign out_record = timeout_load(storage[read_address]);
 
   // ASSERTIONS
--- a/tb/flow_counter_tb.sv
+++ b/tb/flow_counter_tb.sv
@@ -34,6 +34,7 @@
   localparam int READY_LOW = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_COUNT = 3;
+  localparam int READY_EVERY = 4;
 
   typedef struct packed {
     logic [3:0] kind;
@@ -164,6 +165,8 @@
   real ready_high_since_ns = 0.0;
   int ready_percent = 80;
   int ready_allowance = 0;
+  int ready_every = 2;                 // READY_EVERY takes a word on every Nth clk_dma cycle
+  int ready_phase = 0;
   int transfers = 0;
   real last_transfer_ns = 0.0;
   real last_ready_ns = 0.0;
@@ -264,6 +267,26 @@
   // TRAFFIC
   int recent [$];
 
+  // IDLE DRAIN
+  localparam int SWITCH_FRAMES = 150;
+  real drain_passes = 0.0;
+
+  // SWEEP TRACE
+  localparam int SCRUB_BIT = 9;
+  int trace_bank = 0;
+  bit trace_rows [128];                // rows whose writes show the sweeper's visits
+  bit scrub_rows [128];                // rows without a flow, each kept with one flipped bit
+  bit trace_seen [128];
+  int trace_age [128];
+  longint unsigned trace_scanned = 0;
+  longint trace_zero_edge = 0;
+  int trace_last_row = -1;
+  longint trace_first_edge = 0;
+  longint trace_last_edge = 0;
+  int trace_passes = 0;
+  int trace_complete = 0;
+  int trace_longest = 0;
+
   // Inside a class method the simulator truncates $realtime in arithmetic to whole
   // nanoseconds, so the methods take the time from here.
   function automatic real now_ns();
@@ -550,6 +573,11 @@
       log_timeouts = on;
     endfunction
 
+    static function automatic void set_ready_every(int cycles);
+      ready_every = cycles;
+      ready_phase = 0;
+    endfunction
+
     static function automatic void set_ready(int mode);
       if (mode == READY_HIGH && ready_mode != READY_HIGH) begin
         ready_high_since_ns = now_ns();
@@ -1284,6 +1312,10 @@
         READY_HIGH: return 1'b1;
         READY_LOW: return 1'b0;
         READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
+        READY_EVERY: begin
+          ready_phase = (ready_phase + 1) % ready_every;
+          return ready_phase == 0;
+        end
         default: return ready_allowance > 0;
       endcase
     endfunction
@@ -1919,8 +1951,9 @@
 
     // All valid flows go idle together. Only about 100 timeouts leave per pass, so the last
     // may come about 10 passes late, and none may be lost.
-    static task automatic all_idle_timeouts(int limit_passes);
+    static task automatic all_idle_timeouts(int limit_passes, bit clears = 1'b0);
       int waiting;
+      int handled;
       real start_ns;
       real pass_ns;
       bit seen_bank [NUM_BANKS];
@@ -1931,8 +1964,20 @@
       timeout_log_ns.delete();
       set_logging(1'b1);
       send_config(ADDR_AGE_LIMIT, 1);
+      handled = 0;
       forever begin
-        idle(200);
+        if (clears) begin
+          for (int step = 0; step < 200; step++) begin
+            if (handled < timeout_log_flow.size() && credits_for(2) == 2) begin
+              send_read_clear(timeout_log_flow[handled]);
+              handled++;
+            end else begin
+              idle(1);
+            end
+          end
+        end else begin
+          idle(200);
+        end
         waiting = 0;
         for (int flow = 0; flow < FLOWS; flow++) begin
           if (updated[flow] && timeouts_since_update[flow] == 0) begin
@@ -1948,7 +1993,8 @@
         end
       end
       set_logging(1'b0);
-      note($sformatf("every idle flow timed out within %0.1f passes", (now_ns() - start_ns) / pass_ns));
+      drain_passes = (now_ns() - start_ns) / pass_ns;
+      note($sformatf("every idle flow timed out within %0.1f passes", drain_passes));
 
       // The sweepers visit each row in the same cycle, so the first timeouts of the pass come
       // from banks in turn when the timeout queue grants round robin.
@@ -2062,6 +2108,307 @@
       final_sweep();
     endtask
 
+    // SINK
+    static function automatic string sink_mode();
+      string sink;
+      if (!$value$plusargs("sink=%s", sink)) begin
+        sink = "full";
+      end
+      if (sink != "full" && sink != "half" && sink != "stall" && sink != "dma_reset") begin
+        fail($sformatf("bench: unknown sink '%s'", sink));
+      end
+      return sink;
+    endfunction
+
+    static task automatic hold_sink(string sink);
+      int every;
+      case (sink)
+        "half": begin
+          every = 2;
+          void'($value$plusargs("sink_every=%d", every));
+          set_ready_every(every);
+          set_ready(READY_EVERY);
+        end
+        "stall": set_ready(READY_LOW);
+        "dma_reset": assert_dma_reset();
+        default: set_ready(READY_HIGH);
+      endcase
+    endtask
+
+    static task automatic free_sink(string sink);
+      if (sink == "dma_reset") begin
+        release_dma_reset();
+      end
+      set_ready(READY_HIGH);
+    endtask
+
+    static function automatic bit every_flow_updated();
+      for (int flow = 0; flow < FLOWS; flow++) begin
+        if (!updated[flow]) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    static function automatic bit every_flow_timed_out();
+      for (int flow = 0; flow < FLOWS; flow++) begin
+        if (updated[flow] && timeouts_since_update[flow] == 0) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // The workload's traffic until every flow holds an entry, then the all-idle drain. A
+    // half-rate sink is measured only.
+    static task automatic test_drain(bit clears);
+      string sink;
+      string host;
+      string figure;
+      int frames;
+      sink = sink_mode();
+      host = clears ? "host clears" : "no host clears";
+      figure = clears ? "host_clears_drain_passes" : "idle_drain_passes";
+      if (sink != "full" && sink != "half") begin
+        fail($sformatf("bench: the drain runs with a full or half-rate sink, not '%s'", sink));
+        return;
+      end
+      start_run();
+      idle(16);
+      frames = 0;
+      do begin
+        random_frame(FLOWS, 0, 0);
+        frames++;
+
+        // The host-clears run stands for random seed 2 among the sign-off's twelve runs,
+        // so its load also takes the core to clk_lo and back as that run does.
+        if (clears && frames == SWITCH_FRAMES) begin
+          switch_rate(1'b1);
+        end
+        if (clears && frames == 2 * SWITCH_FRAMES) begin
+          switch_rate(1'b0);
+        end
+      end while (frames < 1000 && !every_flow_updated());
+      if (!every_flow_updated()) begin
+        fail($sformatf("bench: some flows still hold no entry after %0d frames", frames));
+      end
+      note($sformatf("%0d frames of traffic before the drain", frames));
+
+      // The drain is followed past the bound of 16 passes so that the figure shows how far
+      // a failing run went.
+      hold_sink(sink);
+      all_idle_timeouts(60, clears);
+      if (!every_flow_timed_out()) begin
+        note("the drain did not end, so no figure is given");
+      end else if (sink == "full") begin
+        $display("FIGURE %s %0.1f", figure, drain_passes);
+        if (drain_passes > 16.0) begin
+          fail($sformatf("the last idle flow timed out %0.1f passes after the flows went idle, more than 16",
+                         drain_passes));
+        end
+      end else begin
+        note($sformatf("measured only: with a sink that takes a word on every other clk_dma cycle and %s, every idle flow timed out within %0.1f passes",
+                       host, drain_passes));
+      end
+      free_sink(sink);
+      final_sweep();
+    endtask
+
+    // SWEEP UNDER A SLOW OR STOPPED SINK
+    // Every row of all banks but the last holds an idle flow that owes a timeout. The last
+    // bank takes every update, 15 in every 16 cycles, in its middle rows (none with
+    // +zero_load), while its other rows age once a pass. The rows without a flow carry one
+    // flipped bit, flipped again after each scrub. The last bank's writes to its idle and
+    // empty rows then show every visit of each pass.
+    static task automatic test_sweep_sink();
+      string sink;
+      bit zero_load;
+      int rows;
+      int first_empty;
+      int hot [$];
+      int next_hot;
+      sink = sink_mode();
+      zero_load = $test$plusargs("zero_load");
+      trace_bank = NUM_BANKS - 1;
+      rows = rows_in_bank(trace_bank);
+      first_empty = 0;
+      for (int bank = 0; bank < NUM_BANKS; bank++) begin
+        first_empty = (rows_in_bank(bank) > first_empty) ? rows_in_bank(bank) : first_empty;
+      end
+      for (int row = 0; row < ROWS; row++) begin
+        scrub_rows[row] = row >= first_empty;
+        trace_rows[row] = scrub_rows[row];
+        trace_age[row] = -1;
+        if (row < rows) begin
+          if (!zero_load && row >= rows / 2 - 8 && row < rows / 2 + 8) begin
+            hot.push_back(flow_at(trace_bank, row));
+          end else begin
+            trace_rows[row] = 1'b1;
+          end
+        end
+      end
+      if (first_empty >= ROWS) begin
+        fail("bench: every row holds a flow, so no row can be kept with a flipped bit");
+      end
+      start_run();
+
+      // OWED TIMEOUTS
+      // The other banks' flows reach age 7 with AGE_LIMIT 0, and owe a timeout once it is 7.
+      for (int flow = 0; flow < FLOWS; flow++) begin
+        if (bank_of(flow) != trace_bank) begin
+          send_update(flow, pick_length());
+        end
+      end
+      idle(8 * MIN_SWEEP_PERIOD);
+      for (int row = 0; row < rows; row++) begin
+        send_update(flow_at(trace_bank, row), pick_length());
+      end
+      idle(16);
+      send_config(ADDR_AGE_LIMIT, 7);
+      for (int row = first_empty; row < ROWS; row++) begin
+        fakeregfile_inject_pkg::request(7'(row), 64'd1 << SCRUB_BIT);
+      end
+      hold_sink(sink);
+
+      // LOAD AND TRACE
+      trace_scanned = fakeregfile_log_pkg::write_count;
+      trace_zero_edge = release_edge + PORT_OPEN_EDGE - 1;
+      trace_last_row = -1;
+      trace_passes = 0;
+      trace_complete = 0;
+      trace_longest = 0;
+      next_hot = 0;
+      for (int frame = 0; frame < 1200 && trace_complete < 4; frame++) begin
+        for (int slot = 0; slot < 15; slot++) begin
+          if (zero_load) begin
+            idle(1);
+          end else begin
+            send_update(hot[next_hot], pick_length());
+            next_hot = (next_hot + 1) % hot.size();
+          end
+        end
+        idle(1);
+        trace_sweep_writes();
+      end
+      $display("FIGURE sweep_cycles %0d", trace_longest);
+      if (trace_complete < 4) begin
+        fail($sformatf("only %0d complete sweep passes traced in bank %0d", trace_complete, trace_bank));
+      end
+      if (trace_longest > MIN_SWEEP_PERIOD) begin
+        fail($sformatf("a sweep pass ended %0d core cycles after its start, more than %0d", trace_longest,
+                       MIN_SWEEP_PERIOD));
+      end
+      free_sink(sink);
+      final_sweep();
+    endtask
+
+    static function automatic void trace_sweep_writes();
+      while (trace_scanned < fakeregfile_log_pkg::write_count) begin
+        int slot;
+        int bank;
+        int row;
+        longint edge_index;
+        logic [63:0] word;
+        logic [56:0] entry;
+        int flow;
+        if (fakeregfile_log_pkg::write_count - trace_scanned > fakeregfile_log_pkg::WRITE_LOG) begin
+          fail("bench: macro write log overrun in the sweep trace");
+          trace_scanned = fakeregfile_log_pkg::write_count;
+          return;
+        end
+        slot = int'(trace_scanned % fakeregfile_log_pkg::WRITE_LOG);
+        trace_scanned++;
+        bank = fakeregfile_log_pkg::write_bank[slot];
+        row = int'(fakeregfile_log_pkg::write_row[slot]);
+        if (bank < 0) begin
+          fail("bench: a macro write names no bank, so the sweep cannot be traced");
+          continue;
+        end
+        if (bank != trace_bank || !trace_rows[row]) begin
+          continue;
+        end
+        word = fakeregfile_log_pkg::write_word[slot];
+        entry = secded_extract(word);
+        edge_index = edge_after(core_clock(), fakeregfile_log_pkg::write_ns[slot], 1'b1);
+        if (trace_last_row < 0 || row <= trace_last_row) begin
+          if (trace_last_row >= 0) begin
+            close_sweep_pass();
+          end
+          trace_first_edge = edge_index;
+        end
+        trace_last_row = row;
+        trace_last_edge = edge_index;
+        trace_seen[row] = 1'b1;
+
+        // SCRUB AND AGE
+        if (word != codeword(entry)) begin
+          fail($sformatf("row %0d of bank %0d written as %016h, not a clean codeword", row, bank, word));
+        end
+        if (scrub_rows[row]) begin
+          if (entry != '0) begin
+            fail($sformatf("empty row %0d of bank %0d scrubbed to entry %015h", row, bank, entry));
+          end
+          fakeregfile_inject_pkg::request(7'(row), 64'd1 << SCRUB_BIT);
+        end else begin
+          flow = flow_at(bank, row);
+          if (!entry[VALID_BIT] || entry[31:0] != entry_bytes[flow][31:0] || entry[51:32] != entry_packets[flow][19:0]) begin
+            fail($sformatf("idle flow %0d written as entry %015h by the sweeper", flow, entry));
+          end else if (trace_age[row] >= 0 && int'(entry[54:52]) != trace_age[row] + 1) begin
+            fail($sformatf("idle flow %0d aged from %0d to %0d in one pass", flow, trace_age[row], entry[54:52]));
+          end
+          trace_age[row] = int'(entry[54:52]);
+        end
+      end
+    endfunction
+
+    // The first pass is only partly traced. Each later one must write every traced row.
+    static function automatic void close_sweep_pass();
+      int missing;
+      int first_missing;
+      longint start_edge;
+      int cycles;
+      missing = 0;
+      first_missing = -1;
+      for (int row = 0; row < ROWS; row++) begin
+        if (trace_rows[row] && !trace_seen[row]) begin
+          missing++;
+          first_missing = (first_missing < 0) ? row : first_missing;
+        end
+        trace_seen[row] = 1'b0;
+      end
+      trace_passes++;
+      if (trace_passes == 1) begin
+        return;
+      end
+      if (missing > 0) begin
+        fail($sformatf("%0d rows of bank %0d not written in a pass, the first row %0d", missing, trace_bank,
+                       first_missing));
+      end
+
+      // A row gives one timeout a pass, so at most one of the flows counted here is in flight.
+      for (int row = 0; row < common_rows(); row++) begin
+        int owed;
+        owed = 0;
+        for (int bank = 0; bank < NUM_BANKS; bank++) begin
+          if (bank != trace_bank && updated[flow_at(bank, row)] && timeouts_since_update[flow_at(bank, row)] == 0) begin
+            owed++;
+          end
+        end
+        if (owed < 2) begin
+          fail($sformatf("row %0d owes %0d timeouts at the end of a traced pass, fewer than 2", row, owed));
+        end
+      end
+      // Passes are timed from their scheduled start, so a start that had to wait counts
+      // against the pass.
+      start_edge = trace_zero_edge + (trace_first_edge - trace_zero_edge) / sweep_period * sweep_period;
+      cycles = int'(trace_last_edge - start_edge);
+      trace_complete++;
+      trace_longest = (cycles > trace_longest) ? cycles : trace_longest;
+      note($sformatf("sweep pass: bank %0d wrote its first traced row at core cycle %0d of the pass and its last at %0d",
+                     trace_bank, int'(trace_first_edge - start_edge), cycles));
+    endfunction
+
     // The timeouts show when the first and the last row with a flow were visited. Rows
     // beyond the last flow hold no flow and give no record, so with more than 8 banks the
     // span is scaled to all 128 rows at the rate seen.
@@ -2550,19 +2897,22 @@
       int rows [6];
       bit used [128];
       int aged [$];
+      int forced_row;
+      forced_row = -1;
+      void'($value$plusargs("ecc_row=%d", forced_row));
       for (int row = 0; row < 128; row++) begin
         used[row] = 1'b0;
       end
       foreach (rows[index]) begin
         do begin
           rows[index] = $urandom_range(common_rows() - 1, 0);
-        end while (used[rows[index]]);
+        end while (used[rows[index]] || rows[index] == forced_row);
         used[rows[index]] = 1'b1;
       end
       while (aged.size() < 200) begin
         int flow;
         flow = $urandom_range(FLOWS - 1, 0);
-        if (!used[row_of(flow)] && !(flow inside {aged})) begin
+        if (!used[row_of(flow)] && row_of(flow) != forced_row && !(flow inside {aged})) begin
           aged.push_back(flow);
         end
       end
@@ -2630,15 +2980,17 @@
         end
       end
       wait_drain(20000);
-      corrected_count_timeouts(used);
+      corrected_count_timeouts(used, forced_row);
       final_sweep();
     endtask
 
     // One flipped bit sets the packet count of an entry with zero counts and clears it in an
     // entry that holds one packet and no bytes. The flip lands 60 cycles after the row's
     // visit with AGE_LIMIT 0, so the next visit, which times out both, is the first to read
-    // it. The first macro write of each entry after the flip must be that timeout.
-    static task automatic corrected_count_timeouts(bit used [128]);
+    // it. The first macro write of each entry after the flip must be that timeout. The queue
+    // grants one timeout of a row a pass, so with up to NUM_BANKS idle entries in the row the
+    // case waits NUM_BANKS + 1 passes for both.
+    static task automatic corrected_count_timeouts(bit used [128], int forced_row = -1);
       int row;
       int flows [2];
       longint pass_zero;
@@ -2648,15 +3000,29 @@
       bit written [2];
       real write_ns [2];
       logic [56:0] write_entry [2];
-      do begin
-        row = $urandom_range(common_rows() - 1, 0);
+      if (forced_row >= 0) begin
+        row = forced_row;
         flows = '{-1, -1};
         for (int bank = 0; bank < NUM_BANKS; bank++) begin
-          if (!touched[flow_at(bank, row)]) begin
+          if (flow_at(bank, row) < FLOWS && !touched[flow_at(bank, row)]) begin
             flows[(flows[0] < 0) ? 0 : 1] = flow_at(bank, row);
           end
         end
-      end while (used[row] || flows[1] < 0);
+        if (row >= ROWS || flows[1] < 0) begin
+          fail($sformatf("bench: row %0d holds fewer than two flows for the corrected-count case", row));
+          return;
+        end
+      end else begin
+        do begin
+          row = $urandom_range(common_rows() - 1, 0);
+          flows = '{-1, -1};
+          for (int bank = 0; bank < NUM_BANKS; bank++) begin
+            if (!touched[flow_at(bank, row)]) begin
+              flows[(flows[0] < 0) ? 0 : 1] = flow_at(bank, row);
+            end
+          end
+        end while (used[row] || flows[1] < 0);
+      end
       send_update(flows[0], 300);
       send_update(flows[1], 0);
       idle(12);
@@ -2672,7 +3038,7 @@
       inject(row, secded_place(57'(1) << 32));
       send_config(ADDR_AGE_LIMIT, 1);
       written = '{1'b0, 1'b0};
-      for (int waited = 0; waited < 6 * MIN_SWEEP_PERIOD; waited += 50) begin
+      for (int waited = 0; waited < (NUM_BANKS + 1) * MIN_SWEEP_PERIOD; waited += 50) begin
         idle(50);
         while (scanned < fakeregfile_log_pkg::write_count) begin
           int slot;
@@ -3682,6 +4048,9 @@
       "reset_overlap": Bench::test_reset_overlap();
       "config": Bench::test_config();
       "random": Bench::test_random();
+      "host_clears": Bench::test_drain(1'b1);
+      "idle_drain": Bench::test_drain(1'b0);
+      "sweep_sink": Bench::test_sweep_sink();
       default: Bench::fail($sformatf("unknown test '%s'", test_name));
     endcase
     Bench::conclude();
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -3,7 +3,7 @@
 cd "$(dirname "$0")/.."
 
 BUILD=${BENCH_BUILD:-build/bench}
-PERIOD_NS=0.8889
+PERIOD_NS=${BENCH_PERIOD_NS:-0.8889}
 
 # SIGN-OFF RUNS
 RUNS=(
@@ -31,6 +31,18 @@
   "test=reset_overlap +hold_ns=24 +verilator+rand+reset+2 +verilator+seed+5"
 )
 
+# HOST CLEARS AND SINK MODES
+RUNS+=(
+  "test=host_clears"
+  "test=sweep_sink"
+  "test=sweep_sink +sink=half"
+  "test=sweep_sink +sink=half +sink_every=12"
+  "test=sweep_sink +sink=stall"
+  "test=sweep_sink +sink=dma_reset"
+  "test=sweep_sink +sink=stall +zero_load"
+  "test=sweep_sink +sink=dma_reset +zero_load"
+)
+
 # Runs named on the command line, such as "test=random +seed=2", replace the list.
 if [ $# -gt 0 ]; then
   RUNS=("$@")
