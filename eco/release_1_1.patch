diff -ruN a/rtl/flow_counter_pkg.sv b/rtl/flow_counter_pkg.sv
--- a/rtl/flow_counter_pkg.sv
+++ b/rtl/flow_counter_pkg.sv
@@ -53,10 +53,15 @@
   // STORED FORMS
   // Queue and FIFO entries keep only the record bits that can vary. Kind bit 3 and payload
   // bits 33:32 are 0 in every record, and source bit 1 in every stream word. The timeout
-  // queue holds idle timeouts (payload is the new age) and sweeper error records (payload
-  // is the finder), so kind bit 2 and three payload bits cover both.
+  // queue holds idle timeouts (payload is the counts-left bit and the new age) and sweeper
+  // error records (payload is the finder), so kind bit 2 and four payload bits cover both.
+  // The counts-left bit came with release 1.1 and is stored above the older bits, so that
+  // these keep their places.
   localparam int EVICTION_STORED_BITS = RECORD_BITS - 3;
-  localparam int TIMEOUT_STORED_BITS = 1 + FLOW_BITS + AGE_BITS;
+  localparam int TIMEOUT_STORED_BITS = 2 + FLOW_BITS + AGE_BITS;
+  localparam int TIMEOUT_KIND_BIT = FLOW_BITS + AGE_BITS;
+  localparam int TIMEOUT_COUNTS_BIT = TIMEOUT_KIND_BIT + 1;
+  localparam int COUNTS_LEFT_BIT = 3;
   localparam int WORD_STORED_BITS = WORD_BITS - 4;
 
   function automatic logic [EVICTION_STORED_BITS-1:0] eviction_store(input logic [RECORD_BITS-1:0] record);
@@ -68,13 +73,13 @@
   endfunction
 
   function automatic logic [TIMEOUT_STORED_BITS-1:0] timeout_store(input logic [RECORD_BITS-1:0] record);
-    return {record[46], record[43:34], record[AGE_BITS-1:0]};
+    return {record[COUNTS_LEFT_BIT], record[46], record[43:34], record[AGE_BITS-1:0]};
   endfunction
 
   function automatic logic [RECORD_BITS-1:0] timeout_load(input logic [TIMEOUT_STORED_BITS-1:0] stored);
     logic [3:0] kind;
-    kind = stored[TIMEOUT_STORED_BITS-1] ? KIND_UNCORRECTABLE : KIND_IDLE_TIMEOUT;
-    return {kind, stored[AGE_BITS +: FLOW_BITS], PAYLOAD_BITS'(stored[AGE_BITS-1:0])};
+    kind = stored[TIMEOUT_KIND_BIT] ? KIND_UNCORRECTABLE : KIND_IDLE_TIMEOUT;
+    return {kind, stored[AGE_BITS +: FLOW_BITS], PAYLOAD_BITS'({stored[TIMEOUT_COUNTS_BIT], stored[AGE_BITS-1:0]})};
   endfunction
 
   function automatic logic [WORD_STORED_BITS-1:0] word_store(input logic [WORD_BITS-1:0] word);
diff -ruN a/rtl/sweeper.sv b/rtl/sweeper.sv
--- a/rtl/sweeper.sv
+++ b/rtl/sweeper.sv
@@ -70,6 +70,7 @@
   logic                  decide_error;        // uncorrectable record, else a timeout
   logic [AGE_BITS-1:0]   decide_age;
   logic [FLOW_BITS-1:0]  decide_flow;
+  logic                  decide_counts;       // counts or saturate left in the entry
 
   logic early_hit;
   logic port_hit;
@@ -81,6 +82,7 @@
   logic [AGE_BITS-1:0]   old_age;
   logic [AGE_BITS-1:0]   new_age;
   logic                  timeout;
+  logic                  counts_left;
   logic [ENTRY_BITS-1:0] new_entry;
 
   // PASS CONTROL
@@ -178,12 +180,15 @@
     decide_entry <= new_entry;
     decide_error <= check_uncorrectable;
     decide_age <= new_age;
+    decide_counts <= counts_left;
   end
 
   // AGING DECISION
   assign old_age = check_entry[AGE_LSB +: AGE_BITS];
   assign new_age = (old_age == '1) ? old_age : old_age + 1'b1;
   assign timeout = check_entry[VALID_BIT] && age_limit != '0 && new_age >= age_limit;
+  assign counts_left = |check_entry[BYTES_LSB +: BYTE_BITS] || |check_entry[PACKETS_LSB +: PACKET_BITS]
+    || check_entry[SATURATE_BIT];
 
   always_comb begin
     new_entry = check_entry;
@@ -205,7 +210,7 @@
     if (decide_error) begin
       sweep_record = {KIND_UNCORRECTABLE, decide_flow, PAYLOAD_BITS'(FINDER_SWEEPER)};
     end else begin
-      sweep_record = {KIND_IDLE_TIMEOUT, decide_flow, PAYLOAD_BITS'(decide_age)};
+      sweep_record = {KIND_IDLE_TIMEOUT, decide_flow, PAYLOAD_BITS'({decide_counts, decide_age})};
     end
   end
 
diff -ruN a/tb/flow_counter_tb.sv b/tb/flow_counter_tb.sv
--- a/tb/flow_counter_tb.sv
+++ b/tb/flow_counter_tb.sv
@@ -161,6 +161,7 @@
 
   // DMA MONITOR STATE
   int ready_mode = READY_HIGH;
+  real ready_high_since_ns = 0.0;
   int ready_percent = 80;
   int ready_allowance = 0;
   int transfers = 0;
@@ -247,6 +248,19 @@
   real timeout_log_ns [$];
   bit log_timeouts = 1'b0;
 
+  // COUNTS LEFT
+  // The counts-left state of each flow (0, 1, or 2 where the model does not know the
+  // counts) and the time of its last change, taken when the operation was driven.
+  localparam int WORDS_AHEAD = 80;     // words that can leave between a visit and its record
+  int left_state [1024];
+  real left_changed_ns [1024];
+  real first_update_ns [1024];
+  int left_seen [1024];                // bit 3 of the flow's last timeout, -1 before one
+  real word_history_ns [128];
+  int left_exact = 0;
+  int left_ones = 0;
+  int left_either = 0;
+
   // TRAFFIC
   int recent [$];
 
@@ -522,6 +536,7 @@
         entry_packets[flow] = packets;
         sent_bytes[flow] += bytes;
         sent_packets[flow] += packets;
+        note_counts_left(flow);
       end
       trace($sformatf("TRACE PRELOAD %0d %0d %016h", ps_now(), row, 64'(delta)));
       fakeregfile_inject_pkg::request(row[6:0], codeword(delta), 1'b1);
@@ -536,6 +551,9 @@
     endfunction
 
     static function automatic void set_ready(int mode);
+      if (mode == READY_HIGH && ready_mode != READY_HIGH) begin
+        ready_high_since_ns = now_ns();
+      end
       ready_mode = mode;
     endfunction
 
@@ -627,6 +645,62 @@
         timeouts_since_update[flow] = 0;
         timeouts_total[flow] = 0;
         owed_total[flow] = 0;
+        left_state[flow] = 0;
+        left_changed_ns[flow] = -1.0e9;
+        first_update_ns[flow] = -1.0e9;
+        left_seen[flow] = -1;
+      end
+    endfunction
+
+    // COUNTS LEFT
+    static function automatic int counts_left_now(int flow);
+      if (loose[flow] || pending_read[flow] || corrupt[flow]) begin
+        return 2;
+      end
+      return int'(entry_bytes[flow] != 0 || entry_packets[flow] != 0 || entry_saturate[flow]);
+    endfunction
+
+    static function automatic void note_counts_left(int flow);
+      if (flow >= FLOWS || counts_left_now(flow) == left_state[flow]) begin
+        return;
+      end
+      left_state[flow] = counts_left_now(flow);
+      left_changed_ns[flow] = now_ns();
+    endfunction
+
+    // A timeout's visit read the entry after the word WORDS_AHEAD back left, and after the
+    // flow's first update of the epoch, whose own change is therefore taken as seen. While
+    // tready stays high the words ahead leave one a DMA cycle, which bounds the wait by
+    // time as well. An operation driven up to eight core cycles before the visit may still
+    // miss it, so a later change leaves either value allowed (2).
+    static function automatic int counts_left_expected(int flow);
+      real since;
+      real drain_ns;
+      since = first_update_ns[flow];
+      if (stream_words > WORDS_AHEAD
+          && word_history_ns[(stream_words - WORDS_AHEAD) % 128] - 10.0 * core_period() > since) begin
+        since = word_history_ns[(stream_words - WORDS_AHEAD) % 128] - 10.0 * core_period();
+      end
+      drain_ns = (WORDS_AHEAD + 5) * dma_period() + 30.0 * core_period();
+      if (ready_mode == READY_HIGH && rst_dma_n && ready_high_since_ns < now_ns() - drain_ns
+          && dma_reset_changed_ns < now_ns() - drain_ns && now_ns() - drain_ns > since) begin
+        since = now_ns() - drain_ns;
+      end
+      return (left_changed_ns[flow] > since) ? 2 : left_state[flow];
+    endfunction
+
+    // One line for each directed case, from the timeout that the case waited for
+    static function automatic void report_counts_left(string name, int flow, int expected);
+      if (left_seen[flow] < 0) begin
+        $display("CASE %s: flow %0d sent no timeout, counts-left bit expected %0d", name, flow, expected);
+        fail($sformatf("%s: flow %0d sent no timeout", name, flow));
+        return;
+      end
+      $display("CASE %s: flow %0d timeout counts-left bit seen %0d expected %0d", name, flow, left_seen[flow],
+               expected);
+      if (left_seen[flow] != expected) begin
+        fail($sformatf("%s: timeout of flow %0d carries counts-left bit %0d, expected %0d", name, flow,
+                       left_seen[flow], expected));
       end
     endfunction
 
@@ -765,6 +839,9 @@
         fail($sformatf("bench: update of flow %0d while its read-and-clear is unresolved", flow));
       end
       last_update_ns[flow] = now_ns();
+      if (first_update_ns[flow] < -1.0e8) begin
+        first_update_ns[flow] = now_ns();
+      end
       timeouts_since_update[flow] = 0;
       bytes = entry_bytes[flow] + longint'(length);
       packets = entry_packets[flow] + 1;
@@ -921,6 +998,7 @@
             fail($sformatf("read-and-clear of flow %0d gave %0d records", flow, read_records[flow]));
           end
           read_records[flow] = 0;
+          note_counts_left(flow);
         end
       end
     endfunction
@@ -1038,9 +1116,13 @@
           model_update(flow, int'(operation.data[23:10]));
           if (flow < FLOWS) begin
             expect_update_write(flow);
+            note_counts_left(flow);
           end
         end
-        TYPE_READ_CLEAR: model_read_clear(flow);
+        TYPE_READ_CLEAR: begin
+          model_read_clear(flow);
+          note_counts_left(flow);
+        end
         TYPE_CONFIG: model_config(operation.data[39:32], operation.data[31:0]);
         default: count_reserved = saturating(count_reserved, 1);
       endcase
@@ -1114,6 +1196,7 @@
       for (int bank = 0; bank < NUM_BANKS; bank++) begin
         if (flow_at(bank, row) < FLOWS) begin
           corrupt[flow_at(bank, row)] = 1'b1;
+          note_counts_left(flow_at(bank, row));
         end
       end
     endfunction
@@ -1234,6 +1317,7 @@
       record = word[47:0];
       trace($sformatf("TRACE OUT %0d %016h", ps_now(), word));
       stream_words++;
+      word_history_ns[stream_words % 128] = now_ns();
 
       // SEQUENCE AND EPOCH
       if (old_words_allowed && sequence_number == 8'd0
@@ -1319,7 +1403,7 @@
           end
         end
         KIND_IDLE_TIMEOUT: begin
-          if (payload[33:3] != 0 || payload[2:0] == 0 || source != SOURCE_TIMEOUT) begin
+          if (payload[33:4] != 0 || payload[2:0] == 0 || source != SOURCE_TIMEOUT) begin
             fail($sformatf("bad timeout record %s from source %0d", describe(record), source));
           end
         end
@@ -1473,6 +1557,7 @@
       int flow;
       logic [33:0] payload;
       int age;
+      int expected_left;
       real earliest;
       kind = record[47:44];
       flow = int'(record[43:34]);
@@ -1490,6 +1575,7 @@
         entry_packets[flow] = 0;
         entry_saturate[flow] = 1'b0;
         updated[flow] = 1'b0;
+        note_counts_left(flow);
         return;
       end
       if (kind != KIND_IDLE_TIMEOUT) begin
@@ -1497,6 +1583,7 @@
       end
       timeouts_received++;
       age = int'(payload[2:0]);
+      left_seen[flow] = int'(payload[3]);
       if (!updated[flow]) begin
         fail($sformatf("timeout for flow %0d, which holds no valid entry", flow));
         return;
@@ -1526,6 +1613,19 @@
           && stall_free_since() < last_timeout_ns[flow] - 1000.0) begin
         fail($sformatf("second timeout of flow %0d without an update between", flow));
       end
+
+      // COUNTS LEFT
+      expected_left = counts_left_expected(flow);
+      if (expected_left == 2) begin
+        left_either++;
+      end else begin
+        left_exact++;
+        left_ones += expected_left;
+        if (int'(payload[3]) != expected_left) begin
+          fail($sformatf("timeout of flow %0d carries counts-left bit %0d, expected %0d (entry %0d bytes %0d packets saturate %0d)",
+                         flow, payload[3], expected_left, entry_bytes[flow], entry_packets[flow], entry_saturate[flow]));
+        end
+      end
       timeouts_since_update[flow]++;
       timeouts_total[flow]++;
       last_timeout_ns[flow] = now_ns();
@@ -1676,6 +1776,8 @@
       end
       note($sformatf("%0d words out, %0d timeouts, %0d sweeper errors, %0d flows checked exactly",
                      stream_words, timeouts_received, errors_received, exact_flows));
+      note($sformatf("counts-left bit of %0d timeouts checked exactly (%0d of them 1), %0d allowed either value",
+                     left_exact, left_ones, left_either));
     endfunction
 
     static task automatic conclude();
@@ -1978,7 +2080,9 @@
     // the other with none. A packet wrap would take 2^20 updates, so four more flows start
     // from counts set through the macro: one wraps its packets alone, and three wrap both
     // counters in one update with 2, 1 and 0 credits. With +full, three of them reach the
-    // packet wrap through traffic instead, which takes about 3.4 million core cycles.
+    // packet wrap through traffic instead, which takes about 3.4 million core cycles. An
+    // eighth flow saturates its bytes with no credit and then wraps both counters to zero,
+    // so that its timeout has only the saturate flag to report.
     static task automatic test_overflow();
       bit full;
       int flow [$];
@@ -1991,7 +2095,7 @@
       int refused_before;
       int error_row;
       full = $test$plusargs("full");
-      while (flow.size() < 7) begin
+      while (flow.size() < 8) begin
         int candidate;
         candidate = $urandom_range(FLOWS - 1, 0);
         if (!(row_of(candidate) inside {rows})) begin
@@ -1999,10 +2103,10 @@
           rows.push_back(row_of(candidate));
         end
       end
-      length = '{16383, 16383, 1500, 12288, 8192, 4096, 100};
-      goal = '{262160, 262160, 3, 0, 0, 0, 0};
+      length = '{16383, 16383, 1500, 12288, 8192, 4096, 100, 100};
+      goal = '{262160, 262160, 3, 0, 0, 0, 0, 0};
       if (full) begin
-        goal = '{262160, 262160, 3, PACKET_WRAP - 1, PACKET_WRAP - 1, PACKET_WRAP - 1, 0};
+        goal = '{262160, 262160, 3, PACKET_WRAP - 1, PACKET_WRAP - 1, PACKET_WRAP - 1, 0, 0};
       end
       start_run();
 
@@ -2013,6 +2117,7 @@
       for (int index = full ? 6 : 3; index < 7; index++) begin
         preload(rows[index], (index == 6) ? 0 : BYTE_WRAP - 64, PACKET_WRAP - 1);
       end
+      preload(rows[7], BYTE_WRAP - 64, PACKET_WRAP - 2);
       idle(8);
 
       // BULK
@@ -2059,13 +2164,32 @@
       send_update(flow[5], length[5] + 100);
       send_update(flow[1], 16383);
       send_read_clear(flow[2]);
+      send_update(flow[7], length[7]);
       if (!entry_saturate[flow[1]] || count_refused != refused_before + 1
           || !(entry_saturate[flow[4]] && entry_saturate[flow[5]])
-          || entry_saturate[flow[0]] || entry_saturate[flow[3]] || entry_saturate[flow[6]]) begin
+          || entry_saturate[flow[0]] || entry_saturate[flow[3]] || entry_saturate[flow[6]]
+          || !entry_saturate[flow[7]] || entry_bytes[flow[7]] != BYTE_WRAP - 1) begin
         fail("bench: the wraps in the credit window were not modelled as planned");
       end
       idle(20);
       open_output();
+
+      // SATURATED ENTRIES TIME OUT
+      wait_credit(2);
+      send_update(flow[7], 1);
+      if (entry_bytes[flow[7]] != 0 || entry_packets[flow[7]] != 0 || !entry_saturate[flow[7]]) begin
+        fail("bench: the saturated entry did not wrap to zero counts as planned");
+      end
+      idle(20);
+      send_config(ADDR_AGE_LIMIT, 1);
+      for (int waited = 0; waited < 3 * MIN_SWEEP_PERIOD; waited += 100) begin
+        if (timeouts_since_update[flow[1]] > 0 && timeouts_since_update[flow[7]] > 0) begin
+          break;
+        end
+        idle(100);
+      end
+      report_counts_left("timeout of a saturated entry", flow[1], 1);
+      report_counts_left("timeout of a saturated entry with zero counts", flow[7], 1);
       final_sweep();
     endtask
 
@@ -2138,6 +2262,8 @@
       if (timeouts_since_update[quiet] == 0) begin
         fail($sformatf("idle flow %0d sent no timeout within AGE_LIMIT + 1 passes", quiet));
       end
+      report_counts_left("timeout after traffic", quiet, 1);
+      report_counts_left("timeout after a read-and-clear", polled, 0);
       final_sweep();
     endtask
 
@@ -2504,9 +2630,88 @@
         end
       end
       wait_drain(20000);
+      corrected_count_timeouts(used);
       final_sweep();
     endtask
 
+    // One flipped bit sets the packet count of an entry with zero counts and clears it in an
+    // entry that holds one packet and no bytes. The flip lands 60 cycles after the row's
+    // visit with AGE_LIMIT 0, so the next visit, which times out both, is the first to read
+    // it. The first macro write of each entry after the flip must be that timeout.
+    static task automatic corrected_count_timeouts(bit used [128]);
+      int row;
+      int flows [2];
+      longint pass_zero;
+      longint target;
+      longint unsigned scanned;
+      real flip_ns;
+      bit written [2];
+      real write_ns [2];
+      logic [56:0] write_entry [2];
+      do begin
+        row = $urandom_range(common_rows() - 1, 0);
+        flows = '{-1, -1};
+        for (int bank = 0; bank < NUM_BANKS; bank++) begin
+          if (!touched[flow_at(bank, row)]) begin
+            flows[(flows[0] < 0) ? 0 : 1] = flow_at(bank, row);
+          end
+        end
+      end while (used[row] || flows[1] < 0);
+      send_update(flows[0], 300);
+      send_update(flows[1], 0);
+      idle(12);
+      wait_credit(2);
+      send_read_clear(flows[0]);
+      wait_drain(20000);
+
+      pass_zero = release_edge + PORT_OPEN_EDGE;
+      target = pass_zero + ((core_edges - pass_zero - row) / MIN_SWEEP_PERIOD + 1) * MIN_SWEEP_PERIOD + row + 60;
+      wait_edge(target);
+      scanned = fakeregfile_log_pkg::write_count;
+      flip_ns = now_ns();
+      inject(row, secded_place(57'(1) << 32));
+      send_config(ADDR_AGE_LIMIT, 1);
+      written = '{1'b0, 1'b0};
+      for (int waited = 0; waited < 6 * MIN_SWEEP_PERIOD; waited += 50) begin
+        idle(50);
+        while (scanned < fakeregfile_log_pkg::write_count) begin
+          int slot;
+          slot = int'(scanned % fakeregfile_log_pkg::WRITE_LOG);
+          scanned++;
+          // A macro path that names no bank is matched by the entry the timeout writes.
+          for (int index = 0; index < 2; index++) begin
+            logic [56:0] entry;
+            entry = secded_extract(fakeregfile_log_pkg::write_word[slot]);
+            if (!written[index] && fakeregfile_log_pkg::write_row[slot] == 7'(row)
+                && (fakeregfile_log_pkg::write_bank[slot] == bank_of(flows[index])
+                    || (fakeregfile_log_pkg::write_bank[slot] < 0 && !entry[VALID_BIT]
+                        && entry[51:0] == ((index == 0) ? 52'd0 : 52'd1 << 32) && entry[54:52] == 3'd1))) begin
+              written[index] = 1'b1;
+              write_ns[index] = fakeregfile_log_pkg::write_ns[slot];
+              write_entry[index] = secded_extract(fakeregfile_log_pkg::write_word[slot]);
+            end
+          end
+        end
+        if (timeouts_since_update[flows[0]] > 0 && timeouts_since_update[flows[1]] > 0) begin
+          break;
+        end
+      end
+      for (int index = 0; index < 2; index++) begin
+        if (!written[index]) begin
+          fail($sformatf("bench: no macro write of flow %0d found after the flip in row %0d", flows[index], row));
+        end else if (write_ns[index] < flip_ns + 8.0 * core_period() || write_entry[index][VALID_BIT]
+                     || write_entry[index][51:0] != ((index == 0) ? 52'd0 : 52'd1 << 32)) begin
+          fail($sformatf("bench: first write of flow %0d after the flip at %0d ps was entry %015h at %0d ps, not its timeout",
+                         flows[index], longint'(flip_ns * 1000.0), write_entry[index], longint'(write_ns[index] * 1000.0)));
+        end else begin
+          note($sformatf("flow %0d: first write after the flip at %0d ps is its timeout, %0d ps later", flows[index],
+                         longint'(flip_ns * 1000.0), longint'((write_ns[index] - flip_ns) * 1000.0)));
+        end
+      end
+      report_counts_left("timeout at a corrected zero count", flows[0], 0);
+      report_counts_left("timeout at a corrected nonzero count", flows[1], 1);
+    endtask
+
     // A stream of updates to distinct flows straddles the end of the table clear. The status
     // record gives the count dropped, and the final read-and-clears show which were taken.
     static task automatic reset_core_with_stream(int stream_base);
@@ -3222,6 +3427,8 @@
         note("the two edges coincide, so either outcome is allowed");
         loose[gap_flow] = 1'b1;
         loose[probe_flow] = 1'b1;
+        note_counts_left(gap_flow);
+        note_counts_left(probe_flow);
       end
       wait_credit(2);
       send_read_clear(gap_flow);
diff -ruN a/model/check_trace.py b/model/check_trace.py
--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -88,6 +88,12 @@
 HANDSHAKE_PS = 7 * DMA_PERIOD_PS + 7 * 1333.3
 # A sweeper record can wait about ten passes behind a full timeout queue.
 REPORT_PASSES = 12
+# Between the visit that queues a timeout and the record's own word, at most the
+# timeout queue (31 ahead), as many eviction records taken in turn, the FIFO (8)
+# and the output register can leave. An operation driven up to eight core cycles
+# before the visit may still miss it.
+WORDS_AHEAD = 80
+VISIT_SLACK_PS = 10 * 1333.3
 SLOW_PERIOD_PS = 1333.3
 STATE_LIMIT = 4096
 OPERATION_NAMES = {TYPE_UPDATE: "update", TYPE_READ_CLEAR: "read-and-clear"}
@@ -218,6 +224,22 @@
         self.words = []
         self.hold_until = None
         self.clear_end = math.inf
+        # Counts-left values that the replay allows for each flow, as (time, set)
+        # at each change, up to the time the replay ended.
+        self.counts_left = defaultdict(list)
+        self.replayed_until = math.inf
+
+    def counts_left_between(self, flow, start, end):
+        if end > self.replayed_until:
+            return {0, 1}
+        timeline = self.counts_left.get(flow, [])
+        times = [time for time, _ in timeline]
+        first = bisect.bisect_right(times, start) - 1
+        last = bisect.bisect_right(times, end)
+        values = set() if first >= 0 else {0}
+        for _, allowed in timeline[max(first, 0):last]:
+            values |= allowed
+        return values
 
     def age_limits_between(self, start, end):
         times = [time for time, _ in self.age_history]
@@ -461,12 +483,12 @@
     def check_timeouts(self):
         for epoch in self.epochs:
             counts = defaultdict(int)
-            for item in epoch.words:
+            for index, item in enumerate(epoch.words):
                 record = item.word.record
                 if record.kind != IDLE_TIMEOUT or format_error(record):
                     continue
                 flow = record.flow
-                age = record.payload
+                age = record.payload & 7
                 updates = [time for time in epoch.updates.get(flow, []) if time < item.time]
                 counts[flow] += 1
                 where = f"{item.time} ps: timeout of flow {flow} age {age}"
@@ -483,6 +505,20 @@
                 earliest = updates[0] + max(age - 2, 0) * MIN_SWEEP_PERIOD * CORE_PERIOD_PS
                 if item.time < earliest:
                     self.fail("timeouts", f"{where}: too soon after the first update at {updates[0]} ps")
+                self.check_counts_left(epoch, index, item, updates[0])
+
+    def check_counts_left(self, epoch, index, item, first_update):
+        # The visit came after the flow's first update and after the word
+        # WORDS_AHEAD back, so any change of the counts since then lets either
+        # value through.
+        record = item.word.record
+        since = first_update
+        if index >= WORDS_AHEAD:
+            since = max(since, epoch.words[index - WORDS_AHEAD].time - VISIT_SLACK_PS)
+        allowed = epoch.counts_left_between(record.flow, since, item.time)
+        bit = (record.payload >> 3) & 1
+        if bit not in allowed:
+            self.fail("timeouts", f"{item.time} ps: timeout of flow {record.flow} carries counts left {bit}, the entry allows {sorted(allowed)}")
 
     def check_errors(self):
         for epoch in self.epochs:
@@ -752,13 +788,17 @@
                 continue
             if tag == "INJECT":
                 self.inject(states, item)
+                self.note_counts_left(states, flows_in_row(item.row, self.banks), item.time)
                 continue
             if tag == "PRELOAD":
                 self.preload(states, item)
+                self.note_counts_left(states, flows_in_row(item.row, self.banks), item.time)
                 continue
             following = self.step(states, item)
             if not following:
                 self.report_dead(max(states, key=lambda state: state.position), item)
+                if not self.trial:
+                    self.epoch.replayed_until = item.time
                 return
             if len(following) > 1:
                 unique = {}
@@ -769,11 +809,30 @@
                 self.fail(f"{item.time} ps: more than {STATE_LIMIT} readings of the record stream remain")
                 following = following[:STATE_LIMIT]
             states = following
+            if item.match_type in (TYPE_UPDATE, TYPE_READ_CLEAR) and locate(item.data & 0x3FF, self.banks):
+                self.note_counts_left(states, [item.data & 0x3FF], item.time)
         if not any(state.position == len(self.records) for state in states):
             state = max(states, key=lambda candidate: candidate.position)
             extra = self.records[state.position]
             self.fail(f"{extra.time} ps: {extra.word.record.describe()} matches no match word ({len(self.records) - state.position} left)")
 
+    def note_counts_left(self, states, flows, time):
+        # An entry that may hold an uncorrectable word could be cleared by a
+        # sweeper record at any time, so it allows either value.
+        if self.trial:
+            return
+        for flow in flows:
+            allowed = set()
+            for state in states:
+                slot = state.slot(flow)
+                if slot.flipped >= 2:
+                    allowed |= {0, 1}
+                else:
+                    allowed.add(int(bool(slot.bytes or slot.packets or slot.saturate)))
+            timeline = self.epoch.counts_left[flow]
+            if not timeline or timeline[-1][1] != allowed:
+                timeline.append((time, allowed))
+
     def report_dead(self, state, item):
         flow = item.data & 0x3FF
         entry = state.slot(flow)
diff -ruN a/model/flow_counter_model.py b/model/flow_counter_model.py
--- a/model/flow_counter_model.py
+++ b/model/flow_counter_model.py
@@ -105,6 +105,9 @@
         word |= self.saturate << 56
         return word
 
+    def counts_left(self):
+        return int(bool(self.bytes or self.packets or self.saturate))
+
     @classmethod
     def unpack(cls, word):
         return cls(
@@ -169,8 +172,8 @@
     return Record(PACKET_OVERFLOW, flow, 0)
 
 
-def idle_timeout(flow, age):
-    return Record(IDLE_TIMEOUT, flow, age)
+def idle_timeout(flow, age, counts_left=0):
+    return Record(IDLE_TIMEOUT, flow, age | (counts_left << 3))
 
 
 def clear_bytes(flow, count):
@@ -199,9 +202,9 @@
     if kind in (BYTE_OVERFLOW, PACKET_OVERFLOW) and payload != 0:
         return "overflow payload is not zero"
     if kind == IDLE_TIMEOUT:
-        if payload >> 3:
-            return "timeout payload above bit 2 is not zero"
-        if payload == 0:
+        if payload >> 4:
+            return "timeout payload above bit 3 is not zero"
+        if payload & 7 == 0:
             return "timeout age is zero"
     if kind == CLEAR_BYTES and payload >> 32:
         return "read-and-clear bytes payload above bit 31 is not zero"
@@ -293,7 +296,8 @@
 
 def sweep_entry(entry, age_limit, flow, granted):
     # A record that is not granted leaves the whole entry unchanged, age
-    # included, so the next pass raises the same timeout again.
+    # included, so the next pass raises the same timeout again. The entry is
+    # the corrected one, so a flipped count bit never shows in counts left.
     if not entry.valid:
         return entry, []
     new_age = min(entry.age + 1, AGE_MAX)
@@ -301,7 +305,7 @@
         return entry._replace(age=new_age), []
     if not granted:
         return entry, []
-    return entry._replace(age=new_age, valid=0), [idle_timeout(flow, new_age)]
+    return entry._replace(age=new_age, valid=0), [idle_timeout(flow, new_age, entry.counts_left())]
 
 
 def sweep_uncorrectable(entry, flow, granted):
diff -ruN a/tests/cases/timeout.log b/tests/cases/timeout.log
--- a/tests/cases/timeout.log
+++ b/tests/cases/timeout.log
@@ -9,7 +9,7 @@
 TRACE OUT 2194716 0000700000000000
 TRACE OUT 2196716 000140a000000040
 TRACE OUT 2198716 000250a000600001
-TRACE OUT 4245416 010330a400000002
+TRACE OUT 4245416 010330a40000000a
 TRACE OUT 4247416 010430a000000002
 TRACE IN 4248305 2 0000000000000029
 TRACE IN 4249194 2 0000000000000028
diff -ruN a/tests/cases/timeout_counts_left.log b/tests/cases/timeout_counts_left.log
--- a/tests/cases/timeout_counts_left.log
+++ b/tests/cases/timeout_counts_left.log
@@ -0,0 +1,20 @@
+TRACE RESET 0 core 1
+TRACE RESET 0 dma 1
+TRACE RESET 20000 core 0
+TRACE RESET 20000 dma 0
+TRACE IN 145349 1 0000000200000002
+TRACE IN 146238 0 0000000000010028
+TRACE IN 147127 0 0000000000020029
+TRACE IN 2192716 2 0000000000000028
+TRACE OUT 2194716 0000700000000000
+TRACE OUT 2196716 000140a000000040
+TRACE OUT 2198716 000250a000600001
+TRACE OUT 4245416 010330a400000002
+TRACE OUT 4247416 010430a000000002
+TRACE IN 4248305 2 0000000000000029
+TRACE IN 4249194 2 0000000000000028
+TRACE OUT 4251194 000540a400000080
+TRACE OUT 4253194 000650a400800001
+TRACE OUT 4255194 000740a000000000
+TRACE OUT 4257194 000850a000800000
+TRACE END 4259194
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -272,8 +272,8 @@
     assert sweep_entry(entry, 0, 3, True) == (entry._replace(age=2), [])
     assert sweep_entry(entry, 3, 3, True) == (entry._replace(age=2), [])
     assert sweep_entry(entry, 2, 3, False) == (entry, [])
-    assert sweep_entry(entry, 2, 3, True) == (entry._replace(age=2, valid=0), [idle_timeout(3, 2)])
-    assert sweep_entry(entry._replace(age=5), 2, 3, True)[1] == [idle_timeout(3, 6)]
+    assert sweep_entry(entry, 2, 3, True) == (entry._replace(age=2, valid=0), [idle_timeout(3, 2, 1)])
+    assert sweep_entry(entry._replace(age=5), 2, 3, True)[1] == [idle_timeout(3, 6, 1)]
 
 
 def test_polled_flow_still_times_out():
@@ -285,6 +285,52 @@
     assert model.sweep_pass() == [idle_timeout(11, 2)]
 
 
+# COUNTS LEFT
+@pytest.mark.parametrize(
+    "entry, expected",
+    [
+        (Entry(age=1, valid=1), 0),
+        (Entry(bytes=1, age=1, valid=1), 1),
+        (Entry(packets=1, age=1, valid=1), 1),
+        (Entry(saturate=1, age=1, valid=1), 1),
+        (Entry(BYTE_ONES, PACKET_ONES, 1, 1, 1), 1),
+    ],
+)
+def test_counts_left_comes_from_both_counts_and_saturate(entry, expected):
+    assert sweep_entry(entry, 2, 9, True)[1] == [idle_timeout(9, 2, expected)]
+    assert idle_timeout(9, 2, expected).payload == 2 | (expected << 3)
+
+
+def test_counts_left_after_traffic_and_after_a_read_and_clear():
+    model = FlowCounterModel()
+    model.apply(TYPE_CONFIG, config_word(2, 1))
+    model.apply(TYPE_UPDATE, update_word(11, 64))
+    model.apply(TYPE_UPDATE, update_word(12, 64))
+    model.apply(TYPE_READ_CLEAR, 12)
+    assert model.sweep_pass() == [idle_timeout(11, 1, 1), idle_timeout(12, 1, 0)]
+
+
+def test_counts_left_of_a_saturated_entry_with_zero_counts():
+    # Bytes saturate with no credit, then both counters wrap to zero with two.
+    model = FlowCounterModel()
+    model.table[20] = Entry(BYTE_LIMIT - 64, PACKET_ONES - 1, 0, 1, 0)
+    model.credits = 0
+    assert model.apply(TYPE_UPDATE, update_word(20, 100)) == []
+    model.credits = 2
+    assert model.apply(TYPE_UPDATE, update_word(20, 1)) == [byte_overflow(20), packet_overflow(20)]
+    assert model.entry(20) == Entry(0, 0, 0, 1, 1)
+    model.apply(TYPE_CONFIG, config_word(2, 1))
+    assert model.sweep_pass() == [idle_timeout(20, 1, 1)]
+
+
+def test_counts_left_of_an_uncorrectable_restart_without_credit():
+    model = FlowCounterModel()
+    model.credits = 0
+    model.apply(TYPE_UPDATE, update_word(21, 0), uncorrectable_entry=True)
+    model.apply(TYPE_CONFIG, config_word(2, 1))
+    assert model.sweep_pass() == [idle_timeout(21, 1, 1)]
+
+
 def test_status_counts_clear_when_reported_and_wait_for_credit():
     model = FlowCounterModel(banks=6)
     model.drop_word()
@@ -424,8 +470,8 @@
     text = bench.end()
     assert check(text) == {}
     never = text.replace(
-        f"{Word(0, 1, 1, idle_timeout(40, 1)).pack():016x}",
-        f"{Word(0, 1, 1, idle_timeout(41, 1)).pack():016x}",
+        f"{Word(0, 1, 1, idle_timeout(40, 1, 1)).pack():016x}",
+        f"{Word(0, 1, 1, idle_timeout(41, 1, 1)).pack():016x}",
     )
     assert never != text
     assert "timeouts" in check(never)
@@ -441,7 +487,7 @@
         bench.sweep()
     bench.read_clear(40)
     text = bench.end()
-    assert idle_timeout(40, 3) in [word.record for word in bench.sent]
+    assert idle_timeout(40, 3, 1) in [word.record for word in bench.sent]
     assert check(text) == {}
 
     bench = Bench()
@@ -487,6 +533,7 @@
         ("dropped_record.log", {"sequence", "eviction", "conservation"}),
         ("repeated_sequence.log", {"sequence", "eviction", "conservation"}),
         ("wrong_payload.log", {"eviction", "conservation"}),
+        ("timeout_counts_left.log", {"timeouts"}),
     ],
 )
 def test_bad_cases_fail(name, checks):
@@ -826,3 +873,117 @@
     failed = check(bench.end())
     assert set(failed) == {"errors"}
     assert len(failed["errors"]) == len(flows_in_row(locate(17)[1]))
+
+
+# COUNTS LEFT IN TRACES
+# The checker takes a timeout's visit to be after the word 80 back, so filler
+# records between a read-and-clear and the timeout let it judge the bit exactly.
+def filler(bench, count=45):
+    for flow in range(100, 100 + count):
+        bench.read_clear(flow)
+        bench.drain()
+
+
+def counts_left_bench():
+    # Flow 40 is read and cleared before its timeout, flow 41 is not.
+    bench = Bench()
+    bench.power_up()
+    bench.config(2, 1)
+    bench.update(40, 64)
+    bench.update(41, 64)
+    bench.drain()
+    bench.tick(200 * CORE_PS)
+    bench.read_clear(40)
+    bench.drain()
+    filler(bench)
+    bench.tick(2300 * CORE_PS)
+    bench.sweep()
+    bench.drain()
+    bench.read_clear(41)
+    return bench
+
+
+def forge_counts_left(bench, text, flow):
+    word = next(word for word in bench.sent if word.record.kind == 3 and word.record.flow == flow)
+    forged = word.record._replace(payload=word.record.payload ^ 8)
+    return replace_word(text, word, word._replace(record=forged))
+
+
+def test_counts_left_in_a_trace_must_follow_the_entry():
+    bench = counts_left_bench()
+    text = bench.end()
+    records = [word.record for word in bench.sent]
+    assert idle_timeout(40, 1, 0) in records and idle_timeout(41, 1, 1) in records
+    assert check(text) == {}
+    for flow in (40, 41):
+        failed = check(forge_counts_left(bench, text, flow))
+        assert set(failed) == {"timeouts"}
+        assert "counts left" in failed["timeouts"][0]
+
+
+def test_counts_left_ignores_a_corrected_flip():
+    # A single flipped bit in the row is corrected before the timeouts read the
+    # counts, so the bit follows the entries: flow 40 holds zero counts and the
+    # other flow one packet and no bytes.
+    bench = Bench()
+    bench.power_up()
+    bench.config(2, 1)
+    row = locate(40)[1]
+    other = flow_at(locate(40)[0] + 1, row)
+    bench.update(40, 64)
+    bench.update(other, 0)
+    bench.drain()
+    bench.tick(200 * CORE_PS)
+    bench.read_clear(40)
+    bench.drain()
+    filler(bench)
+    bench.tick(200 * CORE_PS)
+    bench.inject(row, 1 << 38)
+    bench.tick(2300 * CORE_PS)
+    bench.sweep()
+    bench.drain()
+    bench.read_clear(other)
+    text = bench.end()
+    records = [word.record for word in bench.sent]
+    assert idle_timeout(40, 1, 0) in records and idle_timeout(other, 1, 1) in records
+    assert check(text) == {}
+    for flow in (40, other):
+        assert set(check(forge_counts_left(bench, text, flow))) == {"timeouts"}
+
+
+def test_without_filler_a_recent_read_and_clear_allows_either_value():
+    bench = Bench()
+    bench.power_up()
+    bench.config(2, 1)
+    bench.update(40, 64)
+    bench.drain()
+    bench.read_clear(40)
+    bench.drain()
+    bench.tick(2300 * CORE_PS)
+    bench.sweep()
+    text = bench.end()
+    assert idle_timeout(40, 1, 0) in [word.record for word in bench.sent]
+    assert check(forge_counts_left(bench, text, 40)) == {}
+
+
+def test_read_and_clear_while_the_timeout_waits_allows_either_value():
+    bench = Bench()
+    bench.power_up()
+    bench.config(2, 1)
+    bench.update(41, 64)
+    bench.drain()
+    bench.tick(2300 * CORE_PS)
+    bench.sweep()
+    bench.read_clear(41)
+    text = bench.end()
+    assert idle_timeout(41, 1, 1) in [word.record for word in bench.sent]
+    assert check(text) == {}
+    assert check(forge_counts_left(bench, text, 41)) == {}
+
+
+def test_timeout_payload_above_bit_3_is_a_format_error():
+    bench = counts_left_bench()
+    text = bench.end()
+    word = next(word for word in bench.sent if word.record.kind == 3)
+    forged = word.record._replace(payload=word.record.payload | 16)
+    assert "format" in check(replace_word(text, word, word._replace(record=forged)))
diff -ruN a/tests/unit/pipeline_tb.sv b/tests/unit/pipeline_tb.sv
--- a/tests/unit/pipeline_tb.sv
+++ b/tests/unit/pipeline_tb.sv
@@ -57,6 +57,8 @@
   longint unsigned host_packets [FLOWS] = '{default: 0};
   bit touched [FLOWS] = '{default: 0};
   int timeouts [FLOWS] = '{default: 0};
+  int counts_left [FLOWS] = '{default: -1};     // bit 3 a timeout must carry, -1 unchecked
+  int counts_left_checked = 0;
   bit clear_valid [FLOWS] = '{default: 0};
   int errors = 0;
   int error_records = 0;
@@ -147,6 +149,15 @@
         sweeper_records.push_back(granted_record[bank]);
         if (kind == KIND_IDLE_TIMEOUT) begin
           timeouts[flow]++;
+          if (payload[PAYLOAD_BITS-1:4] != 0) begin
+            fail($sformatf("timeout of flow %0d with payload %09h", flow, payload));
+          end
+          if (counts_left[flow] >= 0) begin
+            counts_left_checked++;
+            if (int'(payload[3]) != counts_left[flow]) begin
+              fail($sformatf("timeout of flow %0d carries counts left %0d, expected %0d", flow, payload[3], counts_left[flow]));
+            end
+          end
         end else if (!(errors_expected && kind == KIND_UNCORRECTABLE)) begin
           fail($sformatf("timeout queue record of kind %0d flow %0d", kind, flow));
         end
@@ -512,8 +523,10 @@
     end
 
     // IDLE TIMEOUTS
-    // Every flow still valid after its read-and-clear times out once with an age limit of 2.
-    // The queue takes about 90 timeouts a pass, so the wait allows several passes of backlog.
+    // Every flow still valid after its read-and-clear times out once with an age limit of 2,
+    // and with no counts left. The queue takes about 90 timeouts a pass, so the wait allows
+    // several passes of backlog.
+    counts_left = '{default: 0};
     configure(ADDR_AGE_LIMIT, 32'd2);
     idle(14 * 2200);
     for (int index = 0; index < FLOWS; index++) begin
@@ -524,6 +537,7 @@
         fail($sformatf("untouched flow %0d timed out", index));
       end
     end
+    counts_left = '{default: -1};
 
     if (status_records != 1) begin
       fail($sformatf("%0d status records after the first configuration write", status_records));
@@ -646,6 +660,52 @@
     end
     errors_expected = 1'b0;
 
+    // COUNTS LEFT
+    // Entries at age 1 time out at the next visit. Each row takes one way to the bit, and
+    // the last four carry one flipped count bit that the visit corrects first: a packet bit
+    // and a byte bit, set in a zero entry and cleared in an entry that holds only that bit.
+    begin
+      logic [WORD_BITS-1:0] packet_flip;
+      logic [WORD_BITS-1:0] byte_flip;
+      int wanted [40:47];
+      packet_flip = secded_place(ENTRY_BITS'(1) << 32);
+      byte_flip = secded_place(ENTRY_BITS'(1) << 31);
+      poke(40, make_entry(0, 1, 1, 0, 0), '0);
+      poke(41, make_entry(0, 1, 1, 0, 1), '0);
+      poke(42, make_entry(0, 1, 1, 1, 0), '0);
+      poke(43, make_entry(1, 1, 1, 0, 0), '0);
+      poke(44, make_entry(0, 1, 1, 0, 0), packet_flip);
+      poke(45, make_entry(0, 1, 1, 1, 0), packet_flip);
+      poke(46, make_entry(0, 1, 1, 0, 0), byte_flip);
+      poke(47, make_entry(0, 1, 1, 0, 32'h8000_0000), byte_flip);
+      wanted = '{0, 1, 1, 1, 0, 1, 0, 1};
+      sweeper_records.delete();
+      for (int row = 40; row <= 47; row++) begin
+        counts_left[policy_flow(row)] = wanted[row];
+      end
+      configure(ADDR_AGE_LIMIT, 32'd2);
+      idle(1);
+      wait_pass();
+      idle(200);
+      for (int row = 40; row <= 47; row++) begin
+        logic [RECORD_BITS-1:0] record;
+        bit found;
+        record = {KIND_IDLE_TIMEOUT, FLOW_BITS'(policy_flow(row)), 30'd0, 1'(wanted[row]), 3'd2};
+        found = 1'b0;
+        foreach (sweeper_records[index]) begin
+          found |= sweeper_records[index] === record;
+        end
+        if (!found) begin
+          fail($sformatf("row %0d: no timeout record %012h", row, record));
+        end
+      end
+      expect_entry("timeout of a corrected zero entry", 44, make_entry(0, 0, 2, 0, 0));
+      expect_entry("timeout of a corrected packet", 45, make_entry(0, 0, 2, 1, 0));
+      expect_entry("timeout of a corrected byte", 47, make_entry(0, 0, 2, 0, 32'h8000_0000));
+      configure(ADDR_AGE_LIMIT, 32'd0);
+      idle(10);
+    end
+
     // REPORT
     $display("forwarding hits by distance: %0d %0d %0d %0d %0d", forward_hits[1], forward_hits[2], forward_hits[3], forward_hits[4], forward_hits[5]);
     $display("sweep reads %0d, same-row update reads at offsets -5..+5: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", sweep_reads,
@@ -664,7 +724,7 @@
         timeout_total += timeouts[index];
         packet_total += host_packets[index];
       end
-      $display("flows touched %0d, packets counted %0d, timeouts %0d, sweep cancels seen %0d", flows_touched, packet_total, timeout_total, sweep_cancels);
+      $display("flows touched %0d, packets counted %0d, timeouts %0d (%0d with counts left checked), sweep cancels seen %0d", flows_touched, packet_total, timeout_total, counts_left_checked, sweep_cancels);
       if (packet_total == 0 || timeout_total == 0) begin
         fail("nothing was counted or timed out");
       end
diff -ruN a/tests/unit/queue_tb.sv b/tests/unit/queue_tb.sv
--- a/tests/unit/queue_tb.sv
+++ b/tests/unit/queue_tb.sv
@@ -107,6 +107,7 @@
   int grants = 0;
   int full_cycles = 0;
   int rotations_checked = 0;
+  int counts_left_words = 0;
 
   function automatic logic [RECORD_BITS-1:0] new_record(input logic [3:0] kind, input int tag);
     record_number++;
@@ -114,15 +115,38 @@
   endfunction
 
   // The timeout queue stores only what a sweeper record can hold: an idle timeout with an
-  // age of 1 to 7, or an error record with finder 2, so the number goes into the flow field.
+  // age of 1 to 7 and the counts-left bit, or an error record with finder 2, so the number
+  // goes into the flow field.
   function automatic logic [RECORD_BITS-1:0] new_sweeper_record();
     record_number++;
     if (record_number % 5 == 0) begin
       return {KIND_UNCORRECTABLE, 10'(record_number), 34'(FINDER_SWEEPER)};
     end
-    return {KIND_IDLE_TIMEOUT, 10'(record_number), 34'(record_number % 7 + 1)};
+    return {KIND_IDLE_TIMEOUT, 10'(record_number), 30'd0, 1'($urandom_range(1)), 3'(record_number % 7 + 1)};
   endfunction
 
+  // STORED FORM
+  // Every timeout record goes through store and load unchanged, counts-left bit included,
+  // and an error record loads with bit 3 at 0.
+  task automatic check_stored_form();
+    logic [RECORD_BITS-1:0] record;
+    logic [RECORD_BITS-1:0] loaded;
+    for (int left = 0; left < 2; left++) begin
+      for (int age = 1; age < 8; age++) begin
+        record = {KIND_IDLE_TIMEOUT, 10'(age * 100 + left), 30'd0, 1'(left), 3'(age)};
+        loaded = timeout_load(timeout_store(record));
+        if (loaded !== record) begin
+          fail($sformatf("timeout record %h stored and loaded as %h", record, loaded));
+        end
+      end
+    end
+    record = {KIND_UNCORRECTABLE, 10'd1023, 34'(FINDER_SWEEPER)};
+    loaded = timeout_load(timeout_store(record));
+    if (loaded !== record || loaded[3] !== 1'b0) begin
+      fail($sformatf("error record %h stored and loaded as %h", record, loaded));
+    end
+  endtask
+
   task automatic fail(input string message);
     $display("ERROR %t %s", $realtime, message);
     errors++;
@@ -246,6 +270,7 @@
       end
       timeout_count--;
       timeout_words++;
+      counts_left_words += int'(want[47:44] == KIND_IDLE_TIMEOUT && want[3]);
     end else begin
       if (evict_model.size() != 0) begin
         want = evict_model.pop_front();
@@ -301,6 +326,7 @@
     end
     void'($urandom(seed));
     ignore_credits = $test$plusargs("ignore_credits");
+    check_stored_form();
 
     cycles(5);
     reset = 1'b0;
@@ -360,8 +386,8 @@
     request_percent = 0;
     cycles(100);
 
-    $display("RESULT eviction %0d timeout %0d double pushes %0d grants %0d full cycles %0d rotations %0d errors %0d",
-             evict_words, timeout_words, double_pushes, grants, full_cycles, rotations_checked, errors);
+    $display("RESULT eviction %0d timeout %0d (%0d with counts left) double pushes %0d grants %0d full cycles %0d rotations %0d errors %0d",
+             evict_words, timeout_words, counts_left_words, double_pushes, grants, full_cycles, rotations_checked, errors);
     if (errors != 0) begin
       $display("FAIL queue_tb");
       $fatal(1);
