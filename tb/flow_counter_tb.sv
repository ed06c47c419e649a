`timescale 1ns/1ps

module flow_counter_tb;

  import flow_counter_pkg::*;

  // SIZES
  localparam int NUM_BANKS = 10;       // must follow the default of flow_counter
  localparam int SCAN_CHAINS = 9;
  localparam int FLOWS = (ROWS * NUM_BANKS < 1024) ? ROWS * NUM_BANKS : 1024;
  localparam longint unsigned BYTE_WRAP = 64'h1_0000_0000;
  localparam longint unsigned PACKET_WRAP = 64'h10_0000;
  localparam real LO_PERIOD = 1.3333;
  localparam real DMA_PERIOD = 2.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int CLEAR_WAIT = 150;     // table clear and reset synchronizers, core cycles
  localparam real GRACE_NS = 2000.0;   // records already queued when a setting changes

  // PORT LATENCIES (see *Interface*, sections *Resets* and *Record stream*)
  localparam int PORT_OPEN_EDGE = 131;       // core edges from rst_core_n rising
  localparam int RESET_COUNT_EDGE = 3;       // first core edge after rst_core_n falls that counts a word
  localparam int RECORD_FIFO_EDGE = 8;       // core edges from the input register to the FIFO write
  localparam int RECORD_VALID_EDGE = 3;      // clk_dma edges from the FIFO write to record_tvalid

  // CLOCKS
  localparam int CLOCK_HI = 0;
  localparam int CLOCK_LO = 1;
  localparam int CLOCK_DMA = 2;
  localparam int CLOCK_SCAN = 3;
  localparam int EDGE_HISTORY = 8192;

  // READY MODES
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;

  typedef struct packed {
    logic [3:0] kind;
    logic [9:0] flow;
    logic [33:0] payload;
    logic [33:0] mask;
    logic [15:0] stage_index;
    logic [63:0] created_ps;
  } expect_t;

  // DUT
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_select = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .match_valid(match_valid),
    .match_type(match_type),
    .match_data(match_data),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready)
  );

  // RUN STATE
  real hi_period = 0.8889;
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit trace_on = 1'b1;
  bit trace_hold = 1'b0;
  string held_lines [$];
  int held_stream [$];
  bit port_open = 1'b0;
  bit judge_outputs = 1'b0;
  bit core_on_lo = 1'b0;
  bit on_scan = 1'b0;                  // both trees on scan_clk

  // EDGE HISTORY
  real edge_ns [4][EDGE_HISTORY];
  longint edge_count [4] = '{0, 0, 0, 0};

  // FLOW STATE
  longint unsigned sent_bytes [1024];
  longint unsigned sent_packets [1024];
  longint unsigned lost_bytes [1024];
  longint unsigned lost_packets [1024];
  longint unsigned host_bytes [1024];
  longint unsigned host_packets [1024];
  longint unsigned entry_bytes [1024];
  longint unsigned entry_packets [1024];
  bit entry_saturate [1024];
  bit touched [1024];
  bit updated [1024];
  bit loose [1024];                    // entry no longer predicted exactly
  bit saturate_reported [1024];
  bit corrupt [1024];                  // double-bit error injected, not yet found
  bit pending_read [1024];             // read-and-clear that may have been refused
  longint unsigned snap_bytes [1024];
  longint unsigned snap_packets [1024];
  bit snap_saturate [1024];
  int read_records [1024];
  real last_update_ns [1024];
  real last_timeout_ns [1024];
  int timeouts_since_update [1024];

  // EPOCH STATE
  expect_t evict_expected [$];
  expect_t old_expected [$];
  bit old_words_allowed = 1'b0;
  int old_words_taken = 0;
  int old_words_mark = 0;
  int transfers_at_clear = 0;          // transfers when the FIFO pointers were last zeroed
  int transfers_at_reset = 0;
  int last_sequence = 255;
  logic [5:0] stage_history [$];
  int stage_index = 0;
  int created_max = 0;
  int evict_received = 0;
  int credit_exact = -1;
  int status_allowance = 0;
  bit status_fill = 1'b0;
  bit first_config_pending = 1'b1;
  bit strict_read = 1'b0;              // next read-and-clear checks valid and age too
  int count_dropped = 0;
  int count_reserved = 0;
  int count_range = 0;
  int count_refused = 0;
  int pending_reads = 0;
  bit drop_field_unknown = 1'b0;
  int status_seen_dropped = -1;
  int age_limit = 0;
  real age_limit_changed_ns = -1.0e9;
  real age_limit_on_until_ns = -1.0e9;
  int sweep_period = MIN_SWEEP_PERIOD;
  real longest_pass_ns = 0.0;
  int timeouts_received = 0;
  int errors_received = 0;
  int stream_words = 0;

  // DMA MONITOR STATE
  int ready_mode = READY_HIGH;
  int ready_percent = 80;
  int ready_allowance = 0;
  int transfers = 0;
  real last_transfer_ns = 0.0;
  real last_ready_ns = 0.0;
  real stall_free_since_ns = 0.0;
  int dma_reset_edges = 0;
  bit [1:0] dma_low_edges = 2'b00;     // rst_dma_n low at the last two clk_dma edges
  bit [1:0] dma_unsure_edges = 2'b00;  // rst_dma_n changed at that edge
  real dma_reset_changed_ns = -1.0;
  real core_reset_changed_ns = -1.0e9;
  real dma_reset_fell_ns = -1.0e9;
  bit held_word = 1'b0;                // word withdrawn by a DMA reset, owed again
  logic [63:0] held_data = '0;
  bit probe_armed = 1'b0;              // waiting for the first word after start_run
  real probe_apply_ns = 0.0;

  // READ-AND-CLEAR SNAPSHOTS
  typedef struct packed {
    logic [9:0] flow;
    logic was_updated;
    logic timeouts_on;
    logic timed_out;                   // a timeout came after the last update
    logic [31:0] timeouts_seen;
    logic [63:0] update_ps;
    logic [63:0] read_ps;
  } read_snapshot_t;

  read_snapshot_t read_snapshots [$];
  int timeouts_total [1024];
  int owed_total [1024];

  // MATCH PORT QUEUE
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic [63:0] data;
    logic [15:0] stream_index;         // held trace line of a stream word, or all ones
    logic gap;                         // driven in a clock gap, where no clk_core edge may take it
  } operation_t;

  operation_t operations [$];
  longint operations_done = 0;
  longint operations_queued = 0;
  longint core_edges = 0;
  longint release_edge = 0;            // core edges before rst_core_n last rose
  real release_ns = 0.0;
  real last_apply_ns = 0.0;
  real stream_start_ns = 0.0;

  // UPDATE WRITES
  typedef struct {
    real apply_ns;
    longint input_edge;
    int flow;
    int bank;
    int row;
    bit exact;
    logic [56:0] entry;
  } pending_write_t;

  pending_write_t pending_writes [$];
  longint unsigned writes_read = 0;
  int write_bound = 8;
  int write_latency_min = 1000;
  int write_latency_max = 0;
  longint writes_checked = 0;
  bit write_bank_unknown = 1'b0;
  bit credits_hidden = 1'b0;           // outcomes of the next operations come from the stream

  // OUTPUT SAMPLES
  bit sampled_valid = 1'b0;
  bit sampled_ready = 1'b0;
  logic [63:0] sampled_data = '0;
  bit have_sample = 1'b0;
  int stage_index_seen = 0;

  // OUTPUT HISTORY
  real word_ns [10];
  bit previous_from_timeout = 1'b0;

  // TIMEOUT LOG
  int timeout_log_flow [$];
  real timeout_log_ns [$];
  bit log_timeouts = 1'b0;

  // TRAFFIC
  int recent [$];

  // Inside a class method the simulator truncates $realtime in arithmetic to whole
  // nanoseconds, so the methods take the time from here.
  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void record_edge(int clock, real at_ns);
    edge_ns[clock][edge_count[clock] % EDGE_HISTORY] = at_ns;
    edge_count[clock]++;
  endfunction

  class Bench;

    // REPORTING
    static function automatic longint ps_now();
      return longint'(now_ns() * 1000.0);
    endfunction

    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL at %0d ps: %s", ps_now(), message);
      if (errors >= 25) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("NOTE %0d ps: %s", ps_now(), message);
    endfunction

    // Lines of a stream whose drops are only known later are held, then printed in order.
    static function automatic void trace(string line, int stream_index = -1);
      if (!trace_on) begin
        return;
      end
      if (trace_hold) begin
        held_lines.push_back(line);
        held_stream.push_back(stream_index);
      end else begin
        $display("%s", line);
      end
    endfunction

    static function automatic void release_trace(int dropped);
      trace_hold = 1'b0;
      while (held_lines.size() > 0) begin
        string line;
        int index;
        line = held_lines.pop_front();
        index = held_stream.pop_front();
        if (index >= 0) begin
          line = {(index < dropped) ? "TRACE DROP" : "TRACE IN", line};
        end
        trace(line);
      end
    endfunction

    static function automatic real core_period();
      return on_scan ? SCAN_PERIOD : core_on_lo ? LO_PERIOD : hi_period;
    endfunction

    static function automatic real dma_period();
      return on_scan ? SCAN_PERIOD : DMA_PERIOD;
    endfunction

    // EDGES
    static function automatic int core_clock();
      return on_scan ? CLOCK_SCAN : core_on_lo ? CLOCK_LO : CLOCK_HI;
    endfunction

    static function automatic int dma_clock();
      return on_scan ? CLOCK_SCAN : CLOCK_DMA;
    endfunction

    static function automatic real edge_time(int clock, longint index);
      if (index < edge_count[clock] - EDGE_HISTORY || index >= edge_count[clock]) begin
        fail($sformatf("bench: edge %0d of %s is not in the history", index, clock_name(clock)));
        return 0.0;
      end
      return edge_ns[clock][index % EDGE_HISTORY];
    endfunction

    // Index of the first rising edge after `at`, or of an edge at the same time when `tie`
    // is set. The index is that of the next edge when none has come yet. An edge at the
    // same time as a change may or may not see it, so checks work out both.
    static function automatic longint edge_after(int clock, real at, bit tie);
      longint index;
      real seen;
      index = edge_count[clock];
      while (index > 0 && index > edge_count[clock] - EDGE_HISTORY) begin
        seen = edge_ns[clock][(index - 1) % EDGE_HISTORY];
        if (seen < at || (seen == at && !tie)) begin
          break;
        end
        index--;
      end
      if (index <= edge_count[clock] - EDGE_HISTORY) begin
        fail($sformatf("bench: no edge history of %s back to %0.3f ns", clock_name(clock), at));
      end
      return index;
    endfunction

    static function automatic string clock_name(int clock);
      case (clock)
        CLOCK_HI: return "clk_hi";
        CLOCK_LO: return "clk_lo";
        CLOCK_DMA: return "clk_dma";
        default: return "scan_clk";
      endcase
    endfunction

    // UPDATE WRITE BOUND
    // An update sits in the input register (u_input.in_valid) at core edge 0. The issue
    // register takes it at edge 1, the read and data registers of the select stage at 2 and
    // 3, the select register at 4, the accumulate loop register (accum_write, accum_entry)
    // at 5, the bank's write register (write_valid, write_entry) at 6, and the macro writes
    // at edge 7. The requirement allows 8, or +write_bound=N.
    static function automatic void expect_update_write(int flow);
      pending_write_t item;
      item.apply_ns = now_ns();
      item.input_edge = edge_count[core_clock()];
      item.flow = flow;
      item.bank = bank_of(flow);
      item.row = row_of(flow);
      item.exact = !loose[flow];
      item.entry = '0;
      item.entry[31:0] = entry_bytes[flow][31:0];
      item.entry[51:32] = entry_packets[flow][19:0];
      item.entry[VALID_BIT] = 1'b1;
      item.entry[SATURATE_BIT] = entry_saturate[flow];
      pending_writes.push_back(item);
    endfunction

    static function automatic bit write_matches(pending_write_t item, int bank, int row, logic [63:0] word);
      return row == item.row && (bank < 0 || bank == item.bank)
             && (!item.exact || secded_extract(word) == item.entry);
    endfunction

    static function automatic void check_writes();
      int clock;
      longint newest;
      clock = core_clock();
      newest = edge_count[clock] - 1;
      while (writes_read < fakeregfile_log_pkg::write_count) begin
        int slot;
        int bank;
        int row;
        real at;
        longint index;
        logic [63:0] word;
        if (fakeregfile_log_pkg::write_count - writes_read > fakeregfile_log_pkg::WRITE_LOG) begin
          fail("bench: macro write log overrun");
          writes_read = fakeregfile_log_pkg::write_count;
          break;
        end
        slot = int'(writes_read % fakeregfile_log_pkg::WRITE_LOG);
        writes_read++;
        at = fakeregfile_log_pkg::write_ns[slot];
        bank = fakeregfile_log_pkg::write_bank[slot];
        row = int'(fakeregfile_log_pkg::write_row[slot]);
        word = fakeregfile_log_pkg::write_word[slot];
        write_bank_unknown |= bank < 0;
        index = edge_after(clock, at, 1'b1);
        if (index > newest || edge_ns[clock][index % EDGE_HISTORY] != at) begin
          continue;
        end
        for (int position = 0; position < pending_writes.size(); position++) begin
          if (index > pending_writes[position].input_edge && write_matches(pending_writes[position], bank, row, word)) begin
            int latency;
            latency = int'(index - pending_writes[position].input_edge);
            write_latency_min = (latency < write_latency_min) ? latency : write_latency_min;
            write_latency_max = (latency > write_latency_max) ? latency : write_latency_max;
            writes_checked++;
            pending_writes.delete(position);
            break;
          end
        end
      end
      for (int position = 0; position < pending_writes.size(); position++) begin
        if (pending_writes[position].input_edge + write_bound <= newest) begin
          fail($sformatf("update of flow %0d (bank %0d row %0d), driven at %0d ps, reached no bank write within %0d core cycles of the input register%s",
                         pending_writes[position].flow, pending_writes[position].bank, pending_writes[position].row,
                         longint'(pending_writes[position].apply_ns * 1000.0), write_bound,
                         pending_writes[position].exact ? " with the expected entry" : ""));
          pending_writes.delete(position);
          position--;
        end
      end
    endfunction

    // RECORD LATENCY
    // The status record of the first configuration write after power-up goes through an
    // empty queue and FIFO. It enters the FIFO at core edge 8 and record_tvalid rises at the
    // 3rd clk_dma edge after that.
    static function automatic void check_record_latency(real apply_ns, real sample_ns);
      int core;
      int dma;
      longint fifo_edge;
      longint seen;
      real write_ns;
      longint after [2];
      core = core_clock();
      dma = dma_clock();
      fifo_edge = edge_after(core, apply_ns, 1'b0) + RECORD_FIFO_EDGE;
      if (fifo_edge >= edge_count[core] || edge_time(core, fifo_edge) > sample_ns) begin
        fail($sformatf("record_tvalid rose at %0d ps, before core edge %0d after the first configuration write, which writes its status record into the FIFO",
                       longint'(sample_ns * 1000.0), RECORD_FIFO_EDGE));
        return;
      end
      write_ns = edge_time(core, fifo_edge);
      seen = edge_after(dma, sample_ns, 1'b0) - 1;
      for (int tie = 0; tie < 2; tie++) begin
        after[tie] = seen - edge_after(dma, write_ns, tie[0]) + 1;
      end
      note($sformatf("first record: FIFO write at %s edge %0d ps, record_tvalid after the %0d%s %s edge that follows",
                     clock_name(core), longint'(write_ns * 1000.0), after[0], ordinal(after[0]), clock_name(dma)));
      if (after[0] >= 1) begin
        note($sformatf("first record: the 1st %s edge came %0d ps after the FIFO write", clock_name(dma),
                       longint'((edge_time(dma, seen - after[0] + 1) - write_ns) * 1000.0)));
      end
      if (after[0] != RECORD_VALID_EDGE && (core == dma || after[1] != RECORD_VALID_EDGE)) begin
        fail($sformatf("status record of the first configuration write presented after the %0d%s %s edge following its FIFO write at core edge %0d, expected the %0d%s",
                       after[0], ordinal(after[0]), clock_name(dma), RECORD_FIFO_EDGE, RECORD_VALID_EDGE,
                       ordinal(RECORD_VALID_EDGE)));
      end
    endfunction

    static function automatic string ordinal(longint number);
      if (number % 100 >= 11 && number % 100 <= 13) begin
        return "th";
      end
      case (number % 10)
        1: return "st";
        2: return "nd";
        3: return "rd";
        default: return "th";
      endcase
    endfunction

    // PRELOAD
    // Counts near a wrap are set through the macro with a codeword, because a packet wrap
    // takes 2^20 updates. Every bank's entry in the row gets them, so the row's counts must
    // be zero and no operation on the row may be in flight.
    static function automatic logic [63:0] codeword(logic [56:0] data);
      logic [63:0] word;
      word = secded_place(data);
      for (int check = 0; check < CHECK_BITS; check++) begin
        word[1 << check] = ^(word & secded_check_mask(check));
      end
      word[0] = ^word;
      return word;
    endfunction

    static function automatic void preload(int row, longint unsigned bytes, longint unsigned packets);
      logic [56:0] delta;
      delta = '0;
      delta[31:0] = bytes[31:0];
      delta[51:32] = packets[19:0];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int flow;
        flow = flow_at(bank, row);
        if (flow >= FLOWS) begin
          continue;
        end
        if (entry_bytes[flow] != 0 || entry_packets[flow] != 0 || loose[flow] || corrupt[flow]) begin
          fail($sformatf("bench: preload of row %0d, where flow %0d does not hold zero counts", row, flow));
        end
        entry_bytes[flow] = bytes;
        entry_packets[flow] = packets;
        sent_bytes[flow] += bytes;
        sent_packets[flow] += packets;
      end
      trace($sformatf("TRACE PRELOAD %0d %0d %016h", ps_now(), row, 64'(delta)));
      fakeregfile_inject_pkg::request(row[6:0], codeword(delta), 1'b1);
    endfunction

    // FLAGS READ BY OTHER PROCESSES
    // Tests change flags that other processes read only through these methods. Written
    // directly in a task, a flag set before a wait and cleared after it was dropped by the
    // simulator's optimizer, which does not see the readers in other processes.
    static function automatic void set_logging(bit on);
      log_timeouts = on;
    endfunction

    static function automatic void set_ready(int mode);
      ready_mode = mode;
    endfunction

    static function automatic void set_trace(bit on);
      trace_on = on;
    endfunction

    static function automatic void set_fill(bit on);
      status_fill = on;
    endfunction

    static function automatic void set_strict_read(bit on);
      strict_read = on;
    endfunction

    static function automatic void set_exact_credits(int count);
      credit_exact = count;
    endfunction

    static function automatic void set_scan(bit on);
      on_scan = on;
    endfunction

    // HASH
    static function automatic int bank_of(int flow);
      if (NUM_BANKS == 8) begin
        return (flow & 7) ^ ((flow >> 3) & 7) ^ ((flow >> 6) & 7);
      end
      return flow % NUM_BANKS;
    endfunction

    static function automatic int row_of(int flow);
      if (NUM_BANKS == 8) begin
        return flow >> 3;
      end
      return flow / NUM_BANKS;
    endfunction

    static function automatic int flow_at(int bank, int row);
      if (NUM_BANKS == 8) begin
        return (row << 3) | (bank ^ (row & 7) ^ ((row >> 3) & 7));
      end
      return row * NUM_BANKS + bank;
    endfunction

    // Rows of a bank that hold a flow. With more than 8 banks the last rows are empty.
    static function automatic int rows_in_bank(int bank);
      int rows;
      rows = 0;
      while (rows < ROWS && flow_at(bank, rows) < FLOWS) begin
        rows++;
      end
      return rows;
    endfunction

    static function automatic int common_rows();
      int rows;
      rows = ROWS;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        rows = (rows_in_bank(bank) < rows) ? rows_in_bank(bank) : rows;
      end
      return rows;
    endfunction

    // STATE RESET
    static function automatic void clear_flow_state();
      for (int flow = 0; flow < 1024; flow++) begin
        sent_bytes[flow] = 0;
        sent_packets[flow] = 0;
        lost_bytes[flow] = 0;
        lost_packets[flow] = 0;
        host_bytes[flow] = 0;
        host_packets[flow] = 0;
        entry_bytes[flow] = 0;
        entry_packets[flow] = 0;
        entry_saturate[flow] = 1'b0;
        touched[flow] = 1'b0;
        updated[flow] = 1'b0;
        loose[flow] = 1'b0;
        saturate_reported[flow] = 1'b0;
        corrupt[flow] = 1'b0;
        pending_read[flow] = 1'b0;
        snap_bytes[flow] = 0;
        snap_packets[flow] = 0;
        snap_saturate[flow] = 1'b0;
        read_records[flow] = 0;
        last_update_ns[flow] = -1.0e9;
        last_timeout_ns[flow] = -1.0e9;
        timeouts_since_update[flow] = 0;
        timeouts_total[flow] = 0;
        owed_total[flow] = 0;
      end
    endfunction

    static function automatic void clear_epoch();
      clear_flow_state();
      evict_expected.delete();
      read_snapshots.delete();
      for (int index = 0; index < 10; index++) begin
        word_ns[index] = 0.0;
      end
      stage_history.delete();
      stage_history.push_back(6'd0);
      stage_index = 0;
      created_max = 0;
      evict_received = 0;
      set_exact_credits(-1);
      status_allowance = 0;
      set_fill(1'b0);
      first_config_pending = 1'b1;
      count_dropped = 0;
      count_reserved = 0;
      count_range = 0;
      count_refused = 0;
      pending_reads = 0;
      drop_field_unknown = 1'b0;
      age_limit = 0;
      age_limit_changed_ns = now_ns();
      age_limit_on_until_ns = -1.0e9;
      sweep_period = MIN_SWEEP_PERIOD;
      longest_pass_ns = 0.0;
    endfunction

    static function automatic void note_pass_length();
      if (sweep_period * core_period() > longest_pass_ns) begin
        longest_pass_ns = sweep_period * core_period();
      end
    endfunction

    static function automatic int saturating(int count, int step);
      return (count + step > 255) ? 255 : count + step;
    endfunction

    // CREDITS
    // The block's credit count is at least the queue depth less the records created and not
    // yet seen at the output. In directed runs the exact count is set up by filling the path.
    static function automatic int credit_floor();
      return QUEUE_DEPTH - (created_max - evict_received);
    endfunction

    static function automatic int credits_for(int need);
      if (credits_hidden) begin
        return -1;
      end
      if (credit_exact >= 0) begin
        return (credit_exact < need) ? credit_exact : need;
      end
      if (credit_floor() >= need) begin
        return need;
      end
      return -1;
    endfunction

    static function automatic void spend(int records);
      created_max += records;
      if (credit_exact >= 0) begin
        credit_exact -= records;
      end
    endfunction

    static function automatic void resync_credits();
      created_max = evict_received;
    endfunction

    // EXPECTED RECORDS
    static function automatic void expect_evict(logic [3:0] kind, int flow, logic [33:0] payload, logic [33:0] mask);
      expect_t item;
      item.kind = kind;
      item.flow = flow[9:0];
      item.payload = payload;
      item.mask = mask;
      item.stage_index = stage_index[15:0];
      item.created_ps = ps_now();
      evict_expected.push_back(item);
    endfunction

    static function automatic bit timeouts_possible(int flow);
      return age_limit != 0 || age_limit_on_until_ns + GRACE_NS > last_update_ns[flow];
    endfunction

    static function automatic logic [33:0] packets_payload(int flow);
      logic [33:0] payload;
      payload = '0;
      payload[19:0] = entry_packets[flow][19:0];
      payload[20] = entry_saturate[flow];
      payload[21] = updated[flow];
      return payload;
    endfunction

    static function automatic logic [33:0] packets_mask(int flow);
      logic [33:0] mask;
      mask = '1;
      if (strict_read) begin
        return mask;
      end
      mask[24:22] = 3'b000;
      if (timeouts_possible(flow)) begin
        mask[21] = 1'b0;
      end
      return mask;
    endfunction

    static function automatic logic [33:0] status_payload();
      logic [33:0] payload;
      payload = '0;
      payload[7:0] = count_dropped[7:0];
      payload[15:8] = count_reserved[7:0];
      payload[23:16] = count_range[7:0];
      payload[31:24] = count_refused[7:0];
      return payload;
    endfunction

    // MODEL OF THE INPUT OPERATIONS
    static function automatic void model_update(int flow, int length);
      longint unsigned bytes;
      longint unsigned packets;
      int need;
      int available;
      touched[flow] = 1'b1;
      sent_bytes[flow] += longint'(length);
      sent_packets[flow] += 1;
      if (flow >= FLOWS) begin
        count_range = saturating(count_range, 1);
        return;
      end
      if (pending_read[flow]) begin
        fail($sformatf("bench: update of flow %0d while its read-and-clear is unresolved", flow));
      end
      last_update_ns[flow] = now_ns();
      timeouts_since_update[flow] = 0;
      bytes = entry_bytes[flow] + longint'(length);
      packets = entry_packets[flow] + 1;
      updated[flow] = 1'b1;
      if (corrupt[flow]) begin
        corrupt[flow] = 1'b0;
        lost_bytes[flow] += entry_bytes[flow];
        lost_packets[flow] += entry_packets[flow];
        entry_bytes[flow] = longint'(length);
        entry_packets[flow] = 1;
        entry_saturate[flow] = 1'b0;
        available = credits_for(1);
        if (available == 1) begin
          expect_evict(KIND_UNCORRECTABLE, flow, {32'd0, FINDER_UPDATE}, '1);
          spend(1);
        end else if (available == 0) begin
          entry_saturate[flow] = 1'b1;
        end else begin
          fail("bench: uncorrectable entry met with an unknown credit count");
        end
        return;
      end
      if (loose[flow]) begin
        entry_bytes[flow] = bytes;
        entry_packets[flow] = packets;
        if (bytes >= BYTE_WRAP || packets >= PACKET_WRAP) begin
          spend(2);
        end
        return;
      end
      need = int'(bytes >= BYTE_WRAP) + int'(packets >= PACKET_WRAP);
      available = (need == 0) ? 0 : credits_for(need);
      if (available < 0) begin
        loose[flow] = 1'b1;
        entry_bytes[flow] = bytes;
        entry_packets[flow] = packets;
        spend(need);
        return;
      end
      if (bytes >= BYTE_WRAP) begin
        if (available > 0) begin
          expect_evict(KIND_BYTE_OVERFLOW, flow, '0, '1);
          spend(1);
          available--;
          bytes -= BYTE_WRAP;
        end else begin
          bytes = BYTE_WRAP - 1;
          entry_saturate[flow] = 1'b1;
        end
      end
      if (packets >= PACKET_WRAP) begin
        if (available > 0) begin
          expect_evict(KIND_PACKET_OVERFLOW, flow, '0, '1);
          spend(1);
          packets -= PACKET_WRAP;
        end else begin
          packets = PACKET_WRAP - 1;
          entry_saturate[flow] = 1'b1;
        end
      end
      entry_bytes[flow] = bytes;
      entry_packets[flow] = packets;
    endfunction

    static function automatic void snapshot_read(int flow);
      read_snapshot_t snapshot;
      snapshot.flow = flow[9:0];
      snapshot.was_updated = updated[flow];
      snapshot.timeouts_on = timeouts_possible(flow);
      snapshot.timed_out = timeouts_since_update[flow] > 0;
      snapshot.timeouts_seen = timeouts_total[flow];
      snapshot.update_ps = longint'(last_update_ns[flow] * 1000.0);
      snapshot.read_ps = ps_now();
      read_snapshots.push_back(snapshot);
    endfunction

    static function automatic void forget_snapshot(int flow);
      for (int index = 0; index < read_snapshots.size(); index++) begin
        if (int'(read_snapshots[index].flow) == flow) begin
          read_snapshots.delete(index);
          return;
        end
      end
    endfunction

    static function automatic void model_read_clear(int flow);
      int available;
      touched[flow] = 1'b1;
      if (flow >= FLOWS) begin
        count_range = saturating(count_range, 1);
        return;
      end
      if (pending_read[flow]) begin
        fail($sformatf("bench: second read-and-clear of flow %0d while the first is unresolved", flow));
      end
      if (corrupt[flow]) begin
        corrupt[flow] = 1'b0;
        lost_bytes[flow] += entry_bytes[flow];
        lost_packets[flow] += entry_packets[flow];
        entry_bytes[flow] = 0;
        entry_packets[flow] = 0;
        entry_saturate[flow] = 1'b0;
        updated[flow] = 1'b0;
        available = credits_for(1);
        if (available == 1) begin
          expect_evict(KIND_UNCORRECTABLE, flow, {32'd0, FINDER_READ_CLEAR}, '1);
          spend(1);
        end else if (available == 0) begin
          entry_saturate[flow] = 1'b1;
        end else begin
          fail("bench: uncorrectable entry met with an unknown credit count");
        end
        return;
      end
      available = credits_for(2);
      if (loose[flow] || available < 0) begin
        pending_read[flow] = 1'b1;
        pending_reads++;
        snap_bytes[flow] = entry_bytes[flow];
        snap_packets[flow] = entry_packets[flow];
        snap_saturate[flow] = entry_saturate[flow];
        read_records[flow] = 0;
        snapshot_read(flow);
        spend(2);
        return;
      end
      if (available < 2) begin
        count_refused = saturating(count_refused, 1);
        return;
      end
      snapshot_read(flow);
      expect_evict(KIND_CLEAR_BYTES, flow, {2'b00, entry_bytes[flow][31:0]}, '1);
      expect_evict(KIND_CLEAR_PACKETS, flow, packets_payload(flow), packets_mask(flow));
      spend(2);
      entry_bytes[flow] = 0;
      entry_packets[flow] = 0;
      entry_saturate[flow] = 1'b0;
    endfunction

    // A read-and-clear sent with too few credits is settled once the output has drained.
    static function automatic void settle_reads();
      for (int flow = 0; flow < 1024; flow++) begin
        if (pending_read[flow]) begin
          pending_read[flow] = 1'b0;
          pending_reads--;
          if (read_records[flow] == 2) begin
            entry_bytes[flow] = 0;
            entry_packets[flow] = 0;
            entry_saturate[flow] = 1'b0;
          end else if (read_records[flow] == 0) begin
            count_refused = saturating(count_refused, 1);
            forget_snapshot(flow);
          end else begin
            fail($sformatf("read-and-clear of flow %0d gave %0d records", flow, read_records[flow]));
          end
          read_records[flow] = 0;
        end
      end
    endfunction

    static function automatic void queue_status();
      int available;
      if (status_fill) begin
        if (status_payload() != 0) begin
          fail("bench: status fill started with nonzero counts");
        end
        status_allowance++;
        spend(1);
        return;
      end
      if (pending_reads != 0) begin
        fail("bench: status requested while read-and-clears are unresolved");
      end
      available = credits_for(1);
      if (available == 1) begin
        logic [33:0] mask;
        mask = '1;
        if (drop_field_unknown) begin
          mask[7:0] = 8'h00;
        end
        expect_evict(KIND_STATUS, 0, status_payload(), mask);
        spend(1);
        count_dropped = 0;
        count_reserved = 0;
        count_range = 0;
        count_refused = 0;
      end else if (available < 0) begin
        fail("bench: status requested with an unknown credit count");
      end
    endfunction

    static function automatic void model_config(logic [7:0] address, logic [31:0] value);
      bit first;
      first = first_config_pending;
      first_config_pending = 1'b0;
      case (address)
        ADDR_STAGE_ID: begin
          stage_history.push_back(value[5:0]);
          stage_index = stage_history.size() - 1;
        end
        ADDR_SWEEP_PERIOD: begin
          sweep_period = (int'(value[15:0]) < MIN_SWEEP_PERIOD) ? MIN_SWEEP_PERIOD : int'(value[15:0]);
          note_pass_length();
        end
        ADDR_AGE_LIMIT: begin
          if (age_limit != 0) begin
            age_limit_on_until_ns = now_ns();
          end
          age_limit = int'(value[2:0]);
          age_limit_changed_ns = now_ns();
        end
        default: begin
        end
      endcase
      if (first || address == ADDR_STATUS_REQUEST) begin
        queue_status();
      end
    endfunction

    // MATCH PORT
    static task automatic wait_core_edge();
      if (on_scan) begin
        @(posedge scan_clk);
      end else if (core_on_lo) begin
        @(posedge clk_lo);
      end else begin
        @(posedge clk_hi);
      end
    endtask

    static task automatic wait_dma_edge();
      if (on_scan) begin
        @(posedge scan_clk);
      end else begin
        @(posedge clk_dma);
      end
    endtask

    static function automatic string input_line(logic [1:0] kind, logic [63:0] data);
      return $sformatf(" %0d %0d %016h", ps_now(), kind, data);
    endfunction

    static function automatic void apply(operation_t operation);
      int flow;
      flow = int'(operation.data[9:0]);
      last_apply_ns = now_ns();
      if (operation.gap) begin
        note($sformatf("word %016h of type %0d driven in the clock gap", operation.data, operation.kind));
        return;
      end
      if (operation.stream_index != 16'hFFFF) begin
        if (operation.stream_index == 0) begin
          stream_start_ns = now_ns();
        end
        trace(input_line(operation.kind, operation.data), int'(operation.stream_index));
        return;
      end
      // The direct display keeps the 524,000 lines of the overflow run's bulk phase cheap.
      if (trace_on && !trace_hold && port_open) begin
        $display("TRACE IN %0d %0d %016h", ps_now(), operation.kind, operation.data);
      end else if (trace_on && !trace_hold) begin
        $display("TRACE DROP %0d %0d %016h", ps_now(), operation.kind, operation.data);
      end else if (trace_on) begin
        trace({port_open ? "TRACE IN" : "TRACE DROP", input_line(operation.kind, operation.data)});
      end
      if (!port_open) begin
        return;
      end
      case (operation.kind)
        TYPE_UPDATE: begin
          model_update(flow, int'(operation.data[23:10]));
          if (flow < FLOWS) begin
            expect_update_write(flow);
          end
        end
        TYPE_READ_CLEAR: model_read_clear(flow);
        TYPE_CONFIG: model_config(operation.data[39:32], operation.data[31:0]);
        default: count_reserved = saturating(count_reserved, 1);
      endcase
    endfunction

    static task automatic submit(logic valid, logic [1:0] kind, logic [63:0] data, int stream_index = -1,
                                 bit gap = 1'b0);
      operation_t operation;
      longint ticket;
      operation.valid = valid;
      operation.kind = kind;
      operation.data = data;
      operation.stream_index = 16'(stream_index);
      operation.gap = gap;
      operations.push_back(operation);
      operations_queued++;
      ticket = operations_queued;
      wait (operations_done >= ticket);
    endtask

    static task automatic idle(int cycles);
      repeat (cycles) begin
        submit(1'b0, 2'd0, 64'd0);
      end
    endtask

    // The next operation is driven after core edge `target` and reads the bank three edges
    // later.
    static task automatic wait_edge(longint target);
      while (core_edges < target - 1) begin
        idle(1);
      end
    endtask

    static task automatic send_update(int flow, int length);
      submit(1'b1, TYPE_UPDATE, {40'd0, 14'(length), 10'(flow)});
    endtask

    static task automatic send_read_clear(int flow);
      submit(1'b1, TYPE_READ_CLEAR, {54'd0, 10'(flow)});
    endtask

    static task automatic send_config(logic [7:0] address, logic [31:0] value);
      submit(1'b1, TYPE_CONFIG, {24'd0, address, value});
    endtask

    static task automatic send_reserved();
      submit(1'b1, TYPE_RESERVED, {$urandom, $urandom});
    endtask

    // Update or read-and-clear that only goes out when its records are sure of a credit.
    static task automatic wait_credit(int need);
      int waited;
      waited = 0;
      while (credits_for(need) != need) begin
        idle(1);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("no eviction credit came back for %0d core cycles", waited));
          return;
        end
      end
    endtask

    // FAULT INJECTION
    static task automatic inject(int row, logic [63:0] bits);
      fakeregfile_inject_pkg::request(row[6:0], bits);
    endtask

    static function automatic void mark_corrupt(int row);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (flow_at(bank, row) < FLOWS) begin
          corrupt[flow_at(bank, row)] = 1'b1;
        end
      end
    endfunction

    // An update or read-and-clear reads the macro three core edges after it is driven. The
    // flip lands on the falling edge just before that read, so no sweep write can restore
    // the row between the flip and the read.
    static task automatic update_into_error(int flow, int length, logic [63:0] bits, int burst);
      corrupt[flow] = 1'b1;
      send_update(flow, length);
      for (int index = 1; index <= 2; index++) begin
        if (index < burst) begin
          send_update(flow, length + index);
        end else begin
          idle(1);
        end
      end
      inject(row_of(flow), bits);
      mark_corrupt(row_of(flow));
      corrupt[flow] = 1'b0;
      for (int index = 3; index < burst; index++) begin
        send_update(flow, length + index);
      end
    endtask

    // The flow's update or read-and-clear has already been modelled as meeting the error,
    // so only the other banks' flows of the row are left for the sweepers.
    static task automatic read_into_error(int flow, logic [63:0] bits);
      corrupt[flow] = 1'b1;
      send_read_clear(flow);
      idle(2);
      inject(row_of(flow), bits);
      mark_corrupt(row_of(flow));
      corrupt[flow] = 1'b0;
    endtask

    // RESETS
    static task automatic assert_core_reset();
      rst_core_n = 1'b0;
      core_reset_changed_ns = now_ns();
      trace($sformatf("TRACE RESET %0d core 1", ps_now()));
      port_open = 1'b0;
      pending_writes.delete();
      // No word has come since the last core reset, so the earlier words may still be queued.
      if (old_words_allowed) begin
        foreach (evict_expected[index]) begin
          old_expected.push_back(evict_expected[index]);
        end
      end else begin
        old_expected = evict_expected;
      end
      old_words_allowed = 1'b1;
      clear_epoch();
    endtask

    static task automatic release_core_reset();
      rst_core_n = 1'b1;
      core_reset_changed_ns = now_ns();
      release_ns = now_ns();
      release_edge = core_edges;
      trace($sformatf("TRACE RESET %0d core 0", ps_now()));
    endtask

    static task automatic assert_dma_reset();
      rst_dma_n = 1'b0;
      dma_reset_changed_ns = now_ns();
      dma_reset_fell_ns = now_ns();
      trace($sformatf("TRACE RESET %0d dma 1", ps_now()));
    endtask

    static task automatic release_dma_reset();
      rst_dma_n = 1'b1;
      dma_reset_changed_ns = now_ns();
      trace($sformatf("TRACE RESET %0d dma 0", ps_now()));
    endtask

    static task automatic wait_clear();
      idle(CLEAR_WAIT);
      port_open = 1'b1;
    endtask

    // OUTPUT SIDE
    static function automatic bit next_ready();
      case (ready_mode)
        READY_HIGH: return 1'b1;
        READY_LOW: return 1'b0;
        READY_RANDOM: return $urandom_range(99, 0) < ready_percent;
        default: return ready_allowance > 0;
      endcase
    endfunction

    static function automatic string describe(logic [47:0] record);
      return $sformatf("kind %0d flow %0d payload %09h", record[47:44], record[43:34], record[33:0]);
    endfunction

    static function automatic void check_stage(logic [5:0] stage, int lower);
      int index;
      index = (lower > stage_index) ? stage_index : lower;
      while (index < stage_history.size() && stage_history[index] != stage) begin
        index++;
      end
      if (index >= stage_history.size()) begin
        fail($sformatf("stream header stage_id %0d, expected one of the values set since index %0d (now %0d)",
                       stage, lower, stage_history[stage_index]));
      end else begin
        stage_index_seen = index;
      end
    endfunction

    static function automatic void take_word(logic [63:0] word);
      logic [5:0] stage;
      logic [1:0] source;
      logic [7:0] sequence_number;
      logic [47:0] record;
      stage = word[63:58];
      source = word[57:56];
      sequence_number = word[55:48];
      record = word[47:0];
      trace($sformatf("TRACE OUT %0d %016h", ps_now(), word));
      stream_words++;

      // SEQUENCE AND EPOCH
      if (old_words_allowed && sequence_number == 8'd0
          && (last_sequence != 255 || record[47:44] == KIND_STATUS)) begin
        old_words_allowed = 1'b0;
        old_expected.delete();
        last_sequence = 255;
        stage_index_seen = 0;
      end
      if (sequence_number != 8'((last_sequence + 1) % 256)) begin
        fail($sformatf("sequence %0d after %0d (%s)", sequence_number, last_sequence, describe(record)));
      end
      last_sequence = int'(sequence_number);
      if (old_words_allowed) begin
        take_old_word(source, record);
        return;
      end

      if (source == SOURCE_EVICTION && evict_expected.size() > 0 && record_matches(evict_expected[0], record)
          && int'(evict_expected[0].stage_index) > stage_index_seen) begin
        check_stage(stage, int'(evict_expected[0].stage_index));
      end else begin
        check_stage(stage, stage_index_seen);
      end
      check_format(source, record);
      check_alternation(source);
      if (source == SOURCE_EVICTION) begin
        evict_received++;
        take_eviction(record);
      end else if (source == SOURCE_TIMEOUT) begin
        take_timeout(record);
      end else begin
        fail($sformatf("stream source %0d", source));
      end
    endfunction

    // The arbiter takes the two queues in turn. A word leaves about nine words after it
    // was arbitrated, so two timeout words in a row while an eviction record older than
    // the word nine back is still waiting mean the eviction queue was passed over.
    static function automatic void check_alternation(logic [1:0] source);
      real arbitrated_ns;
      arbitrated_ns = word_ns[9] - 20.0;
      if (source == SOURCE_TIMEOUT && previous_from_timeout && evict_expected.size() > 0
          && real'(evict_expected[0].created_ps) / 1000.0 < arbitrated_ns) begin
        fail($sformatf("two timeout words in a row while eviction record kind %0d flow %0d waited since %0d ps",
                       evict_expected[0].kind, evict_expected[0].flow, evict_expected[0].created_ps));
      end
      previous_from_timeout = source == SOURCE_TIMEOUT;
      for (int index = 9; index > 0; index--) begin
        word_ns[index] = word_ns[index - 1];
      end
      word_ns[0] = now_ns();
    endfunction

    static function automatic void take_old_word(logic [1:0] source, logic [47:0] record);
      old_words_taken++;
      check_format(source, record);
      if (source != SOURCE_EVICTION) begin
        return;
      end
      if (old_expected.size() > 0 && record_matches(old_expected[0], record)) begin
        void'(old_expected.pop_front());
      end else if (!(record[47:44] == KIND_STATUS && record[33:0] == 0)) begin
        fail($sformatf("word from before the core reset out of order: %s", describe(record)));
      end
    endfunction

    static function automatic bit record_matches(expect_t item, logic [47:0] record);
      return record[47:44] == item.kind && record[43:34] == item.flow
             && ((record[33:0] ^ item.payload) & item.mask) == 0;
    endfunction

    // Field rules of every record kind
    static function automatic void check_format(logic [1:0] source, logic [47:0] record);
      logic [3:0] kind;
      logic [33:0] payload;
      kind = record[47:44];
      payload = record[33:0];
      case (kind)
        KIND_BYTE_OVERFLOW, KIND_PACKET_OVERFLOW: begin
          if (payload != 0 || source != SOURCE_EVICTION) begin
            fail($sformatf("bad overflow record %s from source %0d", describe(record), source));
          end
        end
        KIND_IDLE_TIMEOUT: begin
          if (payload[33:3] != 0 || payload[2:0] == 0 || source != SOURCE_TIMEOUT) begin
            fail($sformatf("bad timeout record %s from source %0d", describe(record), source));
          end
        end
        KIND_CLEAR_BYTES: begin
          if (payload[33:32] != 0 || source != SOURCE_EVICTION) begin
            fail($sformatf("bad read-and-clear bytes record %s", describe(record)));
          end
        end
        KIND_CLEAR_PACKETS: begin
          if (payload[33:25] != 0 || source != SOURCE_EVICTION) begin
            fail($sformatf("bad read-and-clear packets record %s", describe(record)));
          end
        end
        KIND_UNCORRECTABLE: begin
          if (payload[33:2] != 0 || payload[1:0] == 2'd3
              || (source == SOURCE_TIMEOUT) != (payload[1:0] == FINDER_SWEEPER)) begin
            fail($sformatf("bad uncorrectable record %s from source %0d", describe(record), source));
          end
        end
        KIND_STATUS: begin
          if (payload[33:32] != 0 || record[43:34] != 0 || source != SOURCE_EVICTION) begin
            fail($sformatf("bad status record %s", describe(record)));
          end
        end
        default: begin
          fail($sformatf("record of kind %0d: %s", kind, describe(record)));
        end
      endcase
    endfunction

    static function automatic void add_to_host(int flow, logic [3:0] kind, logic [33:0] payload);
      case (kind)
        KIND_BYTE_OVERFLOW: host_bytes[flow] += BYTE_WRAP;
        KIND_PACKET_OVERFLOW: host_packets[flow] += PACKET_WRAP;
        KIND_CLEAR_BYTES: host_bytes[flow] += longint'(payload[31:0]);
        KIND_CLEAR_PACKETS: begin
          host_packets[flow] += longint'(payload[19:0]);
          if (payload[20]) begin
            saturate_reported[flow] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    endfunction

    static function automatic void take_eviction(logic [47:0] record);
      logic [3:0] kind;
      int flow;
      logic [33:0] payload;
      kind = record[47:44];
      flow = int'(record[43:34]);
      payload = record[33:0];
      if (kind == KIND_STATUS) begin
        if (status_allowance > 0 && payload == 0
            && (evict_expected.size() == 0 || evict_expected[0].kind != KIND_STATUS)) begin
          status_allowance--;
          return;
        end
        if (evict_expected.size() > 0 && evict_expected[0].kind == KIND_STATUS) begin
          status_seen_dropped = int'(payload[7:0]);
        end
      end else begin
        if (!touched[flow]) begin
          fail($sformatf("record for a flow that was never used: %s", describe(record)));
        end
        add_to_host(flow, kind, payload);
        if (kind == KIND_CLEAR_PACKETS) begin
          check_clear_flags(flow, payload);
        end
        if (pending_read[flow] && (kind == KIND_CLEAR_BYTES || kind == KIND_CLEAR_PACKETS)) begin
          read_records[flow]++;
          if (kind == KIND_CLEAR_BYTES && payload[31:0] != snap_bytes[flow][31:0] && !loose[flow]) begin
            fail($sformatf("read-and-clear bytes of flow %0d: %0d, expected %0d", flow, payload[31:0],
                           snap_bytes[flow]));
          end
          if (kind == KIND_CLEAR_PACKETS && !loose[flow]
              && (payload[19:0] != snap_packets[flow][19:0] || payload[20] != snap_saturate[flow])) begin
            fail($sformatf("read-and-clear packets of flow %0d: %s, expected %0d packets saturate %0d",
                           flow, describe(record), snap_packets[flow], snap_saturate[flow]));
          end
          return;
        end
        if (loose[flow]) begin
          return;
        end
      end
      if (evict_expected.size() == 0) begin
        fail($sformatf("eviction record not expected: %s", describe(record)));
        return;
      end
      if (!record_matches(evict_expected[0], record)) begin
        fail($sformatf("eviction record %s, expected kind %0d flow %0d payload %09h mask %09h", describe(record),
                       evict_expected[0].kind, evict_expected[0].flow, evict_expected[0].payload,
                       evict_expected[0].mask));
      end
      void'(evict_expected.pop_front());
    endfunction

    // Age can rise at most once a pass, and an entry that shows valid 0 after an update must
    // send a timeout record, before or after this one.
    static function automatic void check_clear_flags(int flow, logic [33:0] payload);
      read_snapshot_t snapshot;
      int index;
      int age;
      int least_age;
      real passes;
      index = 0;
      while (index < read_snapshots.size() && int'(read_snapshots[index].flow) != flow) begin
        index++;
      end
      if (index >= read_snapshots.size()) begin
        fail($sformatf("read-and-clear packets record for flow %0d that no read-and-clear asked for", flow));
        return;
      end
      snapshot = read_snapshots[index];
      read_snapshots.delete(index);
      age = int'(payload[24:22]);
      if (!snapshot.was_updated) begin
        if (payload[21] || age != 0) begin
          fail($sformatf("read-and-clear of flow %0d without a valid entry shows valid %0d age %0d", flow,
                         payload[21], age));
        end
        return;
      end
      passes = (now_ns() - real'(snapshot.update_ps) / 1000.0) / (MIN_SWEEP_PERIOD * hi_period);
      if (age > int'(passes) + 1) begin
        fail($sformatf("flow %0d has age %0d only %0.2f passes after its update", flow, age, passes));
      end

      // With timeouts off no visit is refused, and only the flow's own operations cancel
      // one. A row's visits can drift by up to a pass under load, hence the factor of two.
      note_pass_length();
      least_age = int'($floor(real'(snapshot.read_ps - snapshot.update_ps) / 1000.0 / (2.0 * longest_pass_ns))) - 1;
      least_age = (least_age > 7) ? 7 : least_age;
      if (!snapshot.timeouts_on && age < least_age) begin
        fail($sformatf("flow %0d has age %0d after %0.1f ns idle with timeouts off, at least %0d expected", flow, age,
                       real'(snapshot.read_ps - snapshot.update_ps) / 1000.0, least_age));
      end
      if (!payload[21]) begin
        if (!snapshot.timeouts_on) begin
          fail($sformatf("flow %0d lost valid with timeouts disabled", flow));
        end else if (!snapshot.timed_out && owed_total[flow] < int'(snapshot.timeouts_seen) + 1) begin
          owed_total[flow] = int'(snapshot.timeouts_seen) + 1;
        end
      end
    endfunction

    static function automatic void take_timeout(logic [47:0] record);
      logic [3:0] kind;
      int flow;
      logic [33:0] payload;
      int age;
      real earliest;
      kind = record[47:44];
      flow = int'(record[43:34]);
      payload = record[33:0];
      if (kind == KIND_UNCORRECTABLE) begin
        errors_received++;
        if (!corrupt[flow]) begin
          fail($sformatf("sweeper error record for flow %0d, where no error was injected", flow));
          return;
        end
        corrupt[flow] = 1'b0;
        lost_bytes[flow] += entry_bytes[flow];
        lost_packets[flow] += entry_packets[flow];
        entry_bytes[flow] = 0;
        entry_packets[flow] = 0;
        entry_saturate[flow] = 1'b0;
        updated[flow] = 1'b0;
        return;
      end
      if (kind != KIND_IDLE_TIMEOUT) begin
        return;
      end
      timeouts_received++;
      age = int'(payload[2:0]);
      if (!updated[flow]) begin
        fail($sformatf("timeout for flow %0d, which holds no valid entry", flow));
        return;
      end
      if (corrupt[flow]) begin
        fail($sformatf("timeout for flow %0d, whose entry is uncorrectable", flow));
      end
      if (age_limit == 0 && now_ns() - age_limit_changed_ns > GRACE_NS) begin
        fail($sformatf("timeout for flow %0d with AGE_LIMIT 0", flow));
      end
      if (now_ns() - age_limit_changed_ns > GRACE_NS && age_limit != 0) begin
        if (age_limit_changed_ns < last_update_ns[flow] && age != age_limit) begin
          fail($sformatf("timeout of flow %0d carries age %0d, AGE_LIMIT is %0d", flow, age, age_limit));
        end
        if (age < age_limit) begin
          fail($sformatf("timeout of flow %0d at age %0d below AGE_LIMIT %0d", flow, age, age_limit));
        end
        if (age_limit >= 2 && age_limit_changed_ns < last_update_ns[flow]) begin
          earliest = last_update_ns[flow] + (age_limit - 2) * MIN_SWEEP_PERIOD * hi_period;
          if (now_ns() < earliest) begin
            fail($sformatf("timeout of flow %0d after %0.1f ns idle, AGE_LIMIT %0d", flow,
                           now_ns() - last_update_ns[flow], age_limit));
          end
        end
      end
      if (timeouts_since_update[flow] > 0 && last_update_ns[flow] < last_timeout_ns[flow] - 1000.0
          && stall_free_since() < last_timeout_ns[flow] - 1000.0) begin
        fail($sformatf("second timeout of flow %0d without an update between", flow));
      end
      timeouts_since_update[flow]++;
      timeouts_total[flow]++;
      last_timeout_ns[flow] = now_ns();
      on_timeout(flow);
    endfunction

    // Time since which the output has not been stopped for long, so record latency is short
    static function automatic real stall_free_since();
      if (now_ns() - last_ready_ns > 100.0) begin
        return now_ns();
      end
      return stall_free_since_ns;
    endfunction

    static function automatic void on_timeout(int flow);
      if (log_timeouts) begin
        timeout_log_flow.push_back(flow);
        timeout_log_ns.push_back(now_ns());
      end
    endfunction

    // WAITS
    static task automatic wait_transfers(int count, int limit_cycles);
      int target;
      int waited;
      target = transfers + count;
      waited = 0;
      while (transfers < target && waited < limit_cycles) begin
        idle(1);
        waited++;
      end
      if (transfers < target) begin
        fail($sformatf("only %0d of %0d transfers came", count - (target - transfers), count));
      end
    endtask

    // The output has drained when every expected eviction record has come and no word has
    // been presented for 100 DMA cycles.
    static task automatic wait_drain(int limit_cycles);
      int waited;
      waited = 0;
      forever begin
        idle(1);
        waited++;
        if (evict_expected.size() == 0 && !old_words_allowed && !sampled_valid
            && now_ns() - last_transfer_ns > 100 * dma_period()) begin
          break;
        end
        if (waited >= limit_cycles) begin
          fail($sformatf("output did not drain in %0d core cycles; %0d eviction records missing%s", waited,
                         evict_expected.size(), evict_expected.size() > 0 ?
                         $sformatf(", next kind %0d flow %0d", evict_expected[0].kind, evict_expected[0].flow) : ""));
          break;
        end
      end
    endtask

    // START AND FINISH
    static task automatic start_run(bit set_stage = 1'b1);
      real hold_ns;
      if (!$value$plusargs("hold_ns=%f", hold_ns)) begin
        hold_ns = 100.0;
      end
      clear_epoch();
      trace("TRACE RESET 0 core 1");
      trace("TRACE RESET 0 dma 1");
      // Both resets are held for 50 DMA cycles unless +hold_ns says otherwise. *Integration
      // notes*, section *Reset sequencing*, asks for 32, and the FIFO clear needs about 10.
      #(hold_ns / 2.0);
      judge_outputs = 1'b1;
      #(hold_ns / 2.0);
      release_core_reset();
      #2.3;
      release_dma_reset();
      wait_clear();
      if (set_stage) begin
        send_first_config();
      end
    endtask

    // The first configuration write queues a status record, whose latency is checked.
    static task automatic send_first_config();
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      probe_apply_ns = last_apply_ns;
      probe_armed = 1'b1;
    endtask

    static task automatic final_sweep();
      idle(16);
      if (age_limit != 0) begin
        wait_credit(1);
        send_config(ADDR_AGE_LIMIT, 0);
      end
      wait_drain(40000);
      settle_reads();
      resync_credits();
      for (int flow = 0; flow < 1024; flow++) begin
        if (corrupt[flow]) begin
          fail($sformatf("injected error in flow %0d was never reported", flow));
          corrupt[flow] = 1'b0;
        end
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        wait_credit(2);
        send_read_clear(flow);
      end
      idle(16);
      wait_credit(1);
      send_config(ADDR_STATUS_REQUEST, 0);
      wait_drain(40000);
      settle_reads();
      check_totals();
      trace($sformatf("TRACE END %0d", ps_now()));
    endtask

    static function automatic void check_totals();
      int exact_flows;
      exact_flows = 0;
      for (int flow = 0; flow < 1024; flow++) begin
        longint unsigned want_bytes;
        longint unsigned want_packets;
        if (flow >= FLOWS) begin
          if (host_bytes[flow] != 0 || host_packets[flow] != 0) begin
            fail($sformatf("counts for out-of-range flow %0d", flow));
          end
          continue;
        end
        want_bytes = sent_bytes[flow] - lost_bytes[flow];
        want_packets = sent_packets[flow] - lost_packets[flow];
        if (saturate_reported[flow] || loose[flow]) begin
          if (host_bytes[flow] > want_bytes || host_packets[flow] > want_packets) begin
            fail($sformatf("flow %0d host total %0d bytes %0d packets exceeds the %0d bytes %0d packets sent",
                           flow, host_bytes[flow], host_packets[flow], want_bytes, want_packets));
          end
        end else begin
          exact_flows++;
          if (host_bytes[flow] != want_bytes || host_packets[flow] != want_packets) begin
            fail($sformatf("flow %0d host total %0d bytes %0d packets, sent %0d bytes %0d packets", flow,
                           host_bytes[flow], host_packets[flow], want_bytes, want_packets));
          end
        end
        if (timeouts_total[flow] < owed_total[flow]) begin
          fail($sformatf("flow %0d lost valid but sent no timeout record", flow));
        end
      end
      if (evict_expected.size() != 0) begin
        fail($sformatf("%0d eviction records never came", evict_expected.size()));
      end
      note($sformatf("%0d words out, %0d timeouts, %0d sweeper errors, %0d flows checked exactly",
                     stream_words, timeouts_received, errors_received, exact_flows));
    endfunction

    static task automatic conclude();
      idle(4);
      if (writes_checked == 0) begin
        fail("no update write was checked against its bound");
      end
      note($sformatf("%0d updates reached their bank write %0d to %0d core edges after the input register, bound %0d",
                     writes_checked, write_latency_min, write_latency_max, write_bound));
      if (write_bank_unknown) begin
        note("some macro paths name no bank, and their writes were matched by row and entry");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

    // TRAFFIC
    static function automatic int pick_flow(int working_set);
      int flow;
      if (recent.size() > 0 && $urandom_range(99, 0) < 25) begin
        flow = recent[$urandom_range(recent.size() - 1, 0)];
      end else begin
        flow = (working_set >= FLOWS) ? $urandom_range(FLOWS - 1, 0) : $urandom_range(working_set - 1, 0);
      end
      recent.push_back(flow);
      if (recent.size() > 6) begin
        void'(recent.pop_front());
      end
      return flow;
    endfunction

    static function automatic int pick_length();
      case ($urandom_range(3, 0))
        0: return $urandom_range(16383, 0);
        1: return $urandom_range(1518, 64);
        2: return 16383;
        default: return $urandom_range(255, 0);
      endcase
    endfunction

    // One frame of 16 core cycles: 15 operations from the mix and one free slot.
    static task automatic random_frame(int working_set, int read_percent, int other_percent);
      for (int slot = 0; slot < 15; slot++) begin
        int choice;
        int flow;
        choice = $urandom_range(99, 0);
        flow = pick_flow(working_set);
        if (pending_read[flow]) begin
          idle(1);
        end else if (choice < read_percent && credits_for(2) == 2) begin
          send_read_clear(flow);
        end else if (choice >= 100 - other_percent) begin
          random_other();
        end else begin
          send_update(flow, pick_length());
        end
      end
      idle(1);
    endtask

    static task automatic random_other();
      case ($urandom_range(9, 0))
        0: send_config(ADDR_STAGE_ID, $urandom);
        1: send_config(ADDR_AGE_LIMIT, $urandom_range(3, 0));
        2: send_config(ADDR_SWEEP_PERIOD, $urandom_range(3000, 1000));
        3, 4: send_reserved();
        5: begin
          if (credits_for(1) == 1 && pending_reads == 0) begin
            send_config(ADDR_STATUS_REQUEST, $urandom);
          end else begin
            idle(1);
          end
        end
        6: send_config(8'($urandom_range(255, 4)), $urandom);
        default: idle(1);
      endcase
    endtask

    // With the output stopped, status requests fill the FIFO and the eviction queue, and the
    // credits run out. Then `count` transfers free as many slots, which sets the count exactly.
    static task automatic set_credits(int count);
      wait_drain(20000);
      resync_credits();
      set_ready(READY_LOW);
      idle(8);
      set_fill(1'b1);
      for (int index = 0; index < QUEUE_DEPTH + 24; index++) begin
        send_config(ADDR_STATUS_REQUEST, 0);
      end
      set_fill(1'b0);
      idle(40);
      set_exact_credits(0);
      ready_allowance = count;
      set_ready(READY_COUNT);
      wait_transfers(count, 200);
      set_ready(READY_LOW);
      idle(40);
      set_exact_credits(count);
    endtask

    static task automatic open_output();
      set_ready(READY_HIGH);
      set_exact_credits(-1);
    endtask

    // TESTS

    // Sustained load with one free slot in 16, then every flow idle at once
    static task automatic test_workload();
      int frames;
      longint unsigned retired;
      real rate;
      if (!$value$plusargs("frames=%d", frames)) begin
        frames = 1000;
      end
      start_run();
      idle(16);
      $display("FIGURE load_start_ns %0d", longint'(now_ns()));
      for (int frame = 0; frame < frames; frame++) begin
        random_frame(FLOWS, 0, 0);
      end
      $display("FIGURE load_end_ns %0d", longint'(now_ns()));
      all_idle_timeouts(16);
      final_sweep();
      retired = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        retired += host_packets[flow];
      end
      rate = 100.0 * retired / (16.0 * frames);
      $display("FIGURE update_rate_pct %0.2f", rate);
      if (rate < 93.75) begin
        fail($sformatf("update rate %0.2f%% below 93.75%%", rate));
      end
    endtask

    // All valid flows go idle together. Only about 100 timeouts leave per pass, so the last
    // may come about 10 passes late, and none may be lost.
    static task automatic all_idle_timeouts(int limit_passes);
      int waiting;
      real start_ns;
      real pass_ns;
      bit seen_bank [NUM_BANKS];
      int banks;
      start_ns = now_ns();
      pass_ns = MIN_SWEEP_PERIOD * core_period();
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      set_logging(1'b1);
      send_config(ADDR_AGE_LIMIT, 1);
      forever begin
        idle(200);
        waiting = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
          if (updated[flow] && timeouts_since_update[flow] == 0) begin
            waiting++;
          end
        end
        if (waiting == 0) begin
          break;
        end
        if (now_ns() - start_ns > limit_passes * pass_ns) begin
          fail($sformatf("%0d idle flows sent no timeout in %0d passes", waiting, limit_passes));
          break;
        end
      end
      set_logging(1'b0);
      note($sformatf("every idle flow timed out within %0.1f passes", (now_ns() - start_ns) / pass_ns));

      // The sweepers visit each row in the same cycle, so the first timeouts of the pass come
      // from banks in turn when the timeout queue grants round robin.
      banks = 0;
      foreach (seen_bank[bank]) begin
        seen_bank[bank] = 1'b0;
      end
      for (int index = 0; index < 2 * NUM_BANKS && index < timeout_log_flow.size(); index++) begin
        if (!seen_bank[bank_of(timeout_log_flow[index])]) begin
          seen_bank[bank_of(timeout_log_flow[index])] = 1'b1;
          banks++;
        end
      end
      if (banks < NUM_BANKS / 2) begin
        fail($sformatf("the first %0d timeouts of the idle pass came from only %0d banks", 2 * NUM_BANKS, banks));
      end
    endtask

    // Every update goes to one bank at full load. The bank's idle rows are re-armed after each
    // timeout, so their timeouts trace the sweeper through every pass.
    static task automatic test_sweep_bound();
      int bank;
      int rows;
      int hot [$];
      int rearm [$];
      int next_hot;
      int idle_rows;
      int pass_rows [$];
      real pass_ns [$];
      int complete;
      int longest;
      real previous_start;
      bit idle_row [128];
      // The last bank alone requests timeouts, so the round robin must grant it again with
      // no lower bank between.
      bank = NUM_BANKS - 1;
      rows = rows_in_bank(bank);
      idle_rows = 0;
      for (int row = 0; row < rows; row++) begin
        idle_row[row] = (row < rows / 2 - 8 || row >= rows / 2 + 8);
        if (idle_row[row]) begin
          idle_rows++;
        end else begin
          hot.push_back(flow_at(bank, row));
        end
      end
      start_run();
      for (int row = 0; row < rows; row++) begin
        send_update(flow_at(bank, row), pick_length());
      end
      idle(20);
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      set_logging(1'b1);
      send_config(ADDR_AGE_LIMIT, 1);
      next_hot = 0;
      complete = 0;
      longest = 0;
      previous_start = -1.0;
      for (int frame = 0; frame < 800 && complete < 3; frame++) begin
        for (int slot = 0; slot < 15; slot++) begin
          if (rearm.size() > 0) begin
            send_update(rearm.pop_front(), pick_length());
          end else begin
            send_update(hot[next_hot], pick_length());
            next_hot = (next_hot + 1) % hot.size();
          end
        end
        idle(1);
        while (timeout_log_flow.size() > 0) begin
          int flow;
          real arrival;
          flow = timeout_log_flow.pop_front();
          arrival = timeout_log_ns.pop_front();
          if (bank_of(flow) != bank) begin
            fail($sformatf("timeout for flow %0d outside the loaded bank", flow));
          end else if (idle_row[row_of(flow)]) begin
            rearm.push_back(flow);
            if (pass_rows.size() > 0 && row_of(flow) < pass_rows[$]) begin
              if (pass_rows.size() == idle_rows) begin
                int cycles;
                cycles = sweep_pass_cycles(pass_rows[0], pass_ns[0], pass_rows[$], pass_ns[$]);
                complete++;
                longest = (cycles > longest) ? cycles : longest;
                if (previous_start > 0.0) begin
                  int spacing;
                  spacing = int'((pass_ns[0] - previous_start) / hi_period);
                  if (spacing < sweep_period - 24 || spacing > sweep_period + 24) begin
                    fail($sformatf("sweep passes start %0d core cycles apart, SWEEP_PERIOD is %0d", spacing,
                                   sweep_period));
                  end
                end
                previous_start = pass_ns[0];
              end
              pass_rows.delete();
              pass_ns.delete();
            end
            pass_rows.push_back(row_of(flow));
            pass_ns.push_back(arrival);
          end
        end
      end
      set_logging(1'b0);
      $display("FIGURE sweep_cycles %0d", longest);
      if (complete < 2) begin
        fail($sformatf("only %0d complete sweep passes seen in the loaded bank", complete));
      end
      if (longest > MIN_SWEEP_PERIOD) begin
        fail($sformatf("a sweep pass took %0d core cycles, more than %0d", longest, MIN_SWEEP_PERIOD));
      end
      final_sweep();
    endtask

    // The timeouts show when the first and the last row with a flow were visited. Rows
    // beyond the last flow hold no flow and give no record, so with more than 8 banks the
    // span is scaled to all 128 rows at the rate seen.
    static function automatic int sweep_pass_cycles(int first_row, real first_ns, int last_row, real last_ns);
      real span;
      int cycles;
      span = (last_ns - first_ns) / hi_period;
      cycles = int'(span * (ROWS - 1) / (last_row - first_row)) + 1;
      note($sformatf("sweep pass: rows %0d to %0d in %0d core cycles, %0d for a whole pass", first_row, last_row,
                     int'(span) + 1, cycles));
      return cycles;
    endfunction

    // Byte wraps come from real traffic: 262,160 updates of the longest packet bring the
    // byte counter 16 short of 2^32. Two flows get there, then one wraps with a credit and
    // the other with none. A packet wrap would take 2^20 updates, so four more flows start
    // from counts set through the macro: one wraps its packets alone, and three wrap both
    // counters in one update with 2, 1 and 0 credits. With +full, three of them reach the
    // packet wrap through traffic instead, which takes about 3.4 million core cycles.
    static task automatic test_overflow();
      bit full;
      int flow [$];
      int length [$];
      longint unsigned goal [$];
      longint unsigned done [$];
      int rows [$];
      int turn;
      longint unsigned remaining;
      int refused_before;
      int error_row;
      full = $test$plusargs("full");
      while (flow.size() < 7) begin
        int candidate;
        candidate = $urandom_range(FLOWS - 1, 0);
        if (!(row_of(candidate) inside {rows})) begin
          flow.push_back(candidate);
          rows.push_back(row_of(candidate));
        end
      end
      length = '{16383, 16383, 1500, 12288, 8192, 4096, 100};
      goal = '{262160, 262160, 3, 0, 0, 0, 0};
      if (full) begin
        goal = '{262160, 262160, 3, PACKET_WRAP - 1, PACKET_WRAP - 1, PACKET_WRAP - 1, 0};
      end
      start_run();

      // PRELOAD
      // The rows are untouched and the first sweep pass is over, so no operation or visit
      // can write them back. The entries stay invalid until their update.
      idle(200);
      for (int index = full ? 6 : 3; index < 7; index++) begin
        preload(rows[index], (index == 6) ? 0 : BYTE_WRAP - 64, PACKET_WRAP - 1);
      end
      idle(8);

      // BULK
      remaining = 0;
      foreach (goal[index]) begin
        done.push_back(0);
        remaining += goal[index];
      end
      note($sformatf("bulk phase of %0d updates", remaining));
      turn = 0;
      while (remaining > 0) begin
        for (int slot = 0; slot < 15 && remaining > 0; slot++) begin
          while (done[turn] >= goal[turn]) begin
            turn = (turn + 1) % flow.size();
          end
          send_update(flow[turn], length[turn]);
          done[turn]++;
          remaining--;
          turn = (turn + 1) % flow.size();
        end
        idle(1);
      end
      note("bulk phase over");

      // EXACT CREDITS
      set_credits(5);

      // SWEEPER ERRORS WITH THE EVICTION QUEUE FULL
      // Their records take the timeout queue and no eviction credit, so the wraps below still
      // see the credits set above.
      do begin
        error_row = $urandom_range(common_rows() - 1, 0);
      end while (error_row inside {rows});
      inject(error_row, (64'd1 << 12) | (64'd1 << 45));
      mark_corrupt(error_row);
      idle((NUM_BANKS + 1) * MIN_SWEEP_PERIOD);

      // WRAPS IN THE CREDIT WINDOW
      refused_before = count_refused;
      send_update(flow[6], length[6]);
      send_update(flow[0], 16383);
      send_update(flow[3], length[3] + 100);
      send_update(flow[4], length[4] + 100);
      send_update(flow[5], length[5] + 100);
      send_update(flow[1], 16383);
      send_read_clear(flow[2]);
      if (!entry_saturate[flow[1]] || count_refused != refused_before + 1
          || !(entry_saturate[flow[4]] && entry_saturate[flow[5]])
          || entry_saturate[flow[0]] || entry_saturate[flow[3]] || entry_saturate[flow[6]]) begin
        fail("bench: the wraps in the credit window were not modelled as planned");
      end
      idle(20);
      open_output();
      final_sweep();
    endtask

    // Back-to-back read-and-clears until refused, then a polled flow that still times out
    static task automatic test_read_clear();
      int burst [$];
      int polled;
      int quiet;
      real update_ns;
      real bound_ns;
      start_run();
      while (burst.size() < 48) begin
        int flow;
        flow = $urandom_range(FLOWS - 1, 0);
        if (!touched[flow]) begin
          burst.push_back(flow);
          repeat ($urandom_range(3, 1)) begin
            send_update(flow, pick_length());
          end
        end
      end
      wait_drain(20000);
      resync_credits();

      // BURST
      set_ready(READY_LOW);
      idle(4);
      foreach (burst[index]) begin
        send_read_clear(burst[index]);
      end
      idle(20);
      open_output();
      wait_drain(20000);
      settle_reads();
      resync_credits();
      note($sformatf("%0d of %0d back-to-back read-and-clears refused", count_refused, burst.size()));
      if (count_refused == 0) begin
        fail("no read-and-clear was refused with the output stopped");
      end
      idle(12);
      send_config(ADDR_STATUS_REQUEST, 0);
      foreach (burst[index]) begin
        wait_credit(2);
        send_read_clear(burst[index]);
      end
      wait_drain(20000);

      credit_return();

      // POLLED FLOW
      polled = burst[0];
      quiet = burst[1];
      send_config(ADDR_AGE_LIMIT, 2);
      idle(4);
      send_update(polled, 100);
      send_update(quiet, 100);
      update_ns = now_ns();
      bound_ns = (age_limit + 2) * MIN_SWEEP_PERIOD * hi_period + 1000.0;
      while ((timeouts_since_update[polled] == 0 || timeouts_since_update[quiet] == 0)
             && now_ns() - update_ns < bound_ns) begin
        idle(97);
        if (timeouts_since_update[polled] == 0) begin
          wait_credit(2);
          send_read_clear(polled);
        end
      end
      if (timeouts_since_update[polled] == 0) begin
        fail($sformatf("polled flow %0d sent no timeout within AGE_LIMIT + 1 passes", polled));
      end
      if (timeouts_since_update[quiet] == 0) begin
        fail($sformatf("idle flow %0d sent no timeout within AGE_LIMIT + 1 passes", quiet));
      end
      final_sweep();
    endtask

    // With the FIFO full and one credit left, one word leaves the FIFO. The arbiter moves a
    // record from the eviction queue into the freed slot and its credit reaches the
    // accumulate stage four core edges later, in time for an operation taken at the last core
    // edge before the transfer. Read-and-clears one a cycle around the transfer show which
    // took the two credits.
    static task automatic credit_return();
      int burst [$];
      real applied [$];
      int granted [$];
      int transfers_before;
      real transfer_ns;
      int core;
      int expected [2];
      while (burst.size() < 14) begin
        int flow;
        flow = $urandom_range(FLOWS - 1, 0);
        if (!touched[flow] && !(flow inside {burst})) begin
          burst.push_back(flow);
        end
      end
      set_credits(1);
      transfers_before = transfers;
      credits_hidden = 1'b1;
      foreach (burst[index]) begin
        if (index == 4) begin
          ready_allowance = 1;
          set_ready(READY_COUNT);
        end
        send_read_clear(burst[index]);
        applied.push_back(last_apply_ns);
      end
      credits_hidden = 1'b0;
      idle(20);
      set_ready(READY_LOW);
      transfer_ns = last_transfer_ns;
      if (transfers != transfers_before + 1) begin
        fail($sformatf("bench: %0d transfers in the credit return window, expected 1", transfers - transfers_before));
      end
      open_output();
      wait_drain(20000);
      foreach (burst[index]) begin
        if (read_records[burst[index]] == 2) begin
          granted.push_back(index);
        end
      end
      settle_reads();
      resync_credits();

      core = core_clock();
      for (int tie = 0; tie < 2; tie++) begin
        longint last_before;
        last_before = edge_after(core, transfer_ns, tie[0]) - 1;
        expected[tie] = -1;
        foreach (applied[index]) begin
          if (expected[tie] < 0 && edge_after(core, applied[index], 1'b0) >= last_before) begin
            expected[tie] = index;
          end
        end
      end
      note($sformatf("credit return: word taken at clk_dma edge %0d ps, %0d ps after the last core edge, read-and-clear %0s of %0d granted",
                     longint'(transfer_ns * 1000.0),
                     longint'((transfer_ns - edge_time(core, edge_after(core, transfer_ns, 1'b0) - 1)) * 1000.0),
                     granted.size() == 1 ? $sformatf("%0d", granted[0]) : "none or several", burst.size()));
      if (granted.size() != 1 || (granted[0] != expected[0] && granted[0] != expected[1])) begin
        fail($sformatf("credit return: %0d read-and-clears granted%s, expected number %0d, the first taken at or after the last core edge before the transfer",
                       granted.size(), granted.size() > 0 ? $sformatf(", first number %0d", granted[0]) : "", expected[0]));
      end
    endtask

    // Two sweepers want the one free timeout slot on consecutive cycles. The first (bank 1,
    // row 4) is granted, and an update of its flow cancels it at a different distance in each
    // pass. The second (row 5) is refused while the first grant is uncommitted, unless the
    // first never asked. Refused fillers further down take a slot left unused.
    static task automatic shared_slot_trials();
      localparam int TRIALS = 8;
      localparam int FIRST_ROW = 4;
      int first;
      int second;
      int fillers [$];
      longint pass_zero;
      int logged;
      string pattern;
      int state;
      first = flow_at(1, FIRST_ROW);
      second = flow_at((1 + $urandom_range(NUM_BANKS - 1, 1)) % NUM_BANKS, FIRST_ROW + 1);
      for (int row = 30; row < 90; row++) begin
        fillers.push_back(flow_at($urandom_range(NUM_BANKS - 1, 0), row));
      end
      pass_zero = release_edge + 131;
      wait_drain(20000);

      // FILL THE QUEUE
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      set_logging(1'b1);
      send_config(ADDR_AGE_LIMIT, 1);
      foreach (fillers[index]) begin
        send_update(fillers[index], 64);
      end
      set_ready(READY_LOW);

      // TRIALS
      for (int trial = 0; trial < TRIALS; trial++) begin
        longint pass_start;
        pass_start = pass_zero + longint'(trial + 2) * MIN_SWEEP_PERIOD;
        wait_edge(pass_start - MIN_SWEEP_PERIOD + 400);
        ready_allowance = 1;
        set_ready(READY_COUNT);
        wait_transfers(1, 200);
        set_ready(READY_LOW);
        send_update(first, 100);
        send_update(second, 100);
        wait_edge(pass_start + FIRST_ROW + 5 + trial - 3);
        send_update(first, 200 + trial);
      end
      wait_edge(pass_zero + longint'(TRIALS + 1) * MIN_SWEEP_PERIOD + 200);
      send_config(ADDR_AGE_LIMIT, 0);
      set_ready(READY_HIGH);
      wait_drain(20000);
      set_logging(1'b0);

      // OUTCOMES
      // Each trial leaves exactly one record, and as the update moves later the slot goes
      // to the second sweeper, then to a filler (granted and cancelled), then to the first.
      logged = timeout_log_flow.size();
      if (logged != QUEUE_DEPTH + FIFO_DEPTH + TRIALS) begin
        fail($sformatf("%0d timeouts with a full queue and %0d single transfers, expected %0d", logged, TRIALS,
                       QUEUE_DEPTH + FIFO_DEPTH + TRIALS));
      end
      pattern = "";
      state = 0;
      for (int index = (logged > TRIALS) ? logged - TRIALS : 0; index < logged; index++) begin
        int flow;
        byte outcome;
        flow = timeout_log_flow[index];
        outcome = (flow == first) ? "1" : (flow == second) ? "2" : (flow inside {fillers}) ? "f" : "?";
        pattern = {pattern, string'(outcome)};
        // States: 0 first only, 1 second, 2 cancelled grant, 3 first again, 4 out of order
        case (outcome)
          "1": state = (state == 1 || state == 4) ? 4 : (state >= 2) ? 3 : state;
          "2": state = (state <= 1) ? 1 : 4;
          "f": state = (state <= 1) ? 2 : 4;
          default: state = 4;
        endcase
      end
      note($sformatf("shared slot trials by update distance: %s (1 first, 2 second, f granted and cancelled)",
                     pattern));
      if (state < 2 || state == 4) begin
        fail($sformatf("shared slot trials gave %s, expected the pattern 1*2*f1*", pattern));
      end

      // The refused second flow keeps its entry, valid at age 0.
      wait_credit(2);
      set_strict_read(1'b1);
      send_read_clear(second);
      set_strict_read(1'b0);
      wait_drain(20000);
    endtask

    // Eleven flows in two banks each get an operation every 11 cycles, so every sweep visit
    // to their rows falls inside the cancel window, at offsets from -5 to +5.
    static task automatic test_cancel();
      int bank_x;
      int bank_y;
      int hot [11];
      int background [$];
      bit used_row [NUM_BANKS][128];
      bank_x = $urandom_range(NUM_BANKS - 1, 0);
      bank_y = (bank_x + $urandom_range(NUM_BANKS - 1, 1)) % NUM_BANKS;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int row = 0; row < 128; row++) begin
          used_row[bank][row] = 1'b0;
        end
      end
      for (int index = 0; index < 11; index++) begin
        int bank;
        int row;
        bank = (index % 2 == 0) ? bank_x : bank_y;
        do begin
          row = $urandom_range(rows_in_bank(bank) - 1, 0);
        end while (used_row[bank][row]);
        used_row[bank][row] = 1'b1;
        hot[index] = flow_at(bank, row);
      end
      for (int index = 0; index < 24; index++) begin
        int bank;
        int row;
        bank = (index < 8) ? bank_x : (index < 16) ? bank_y : $urandom_range(NUM_BANKS - 1, 0);
        do begin
          row = $urandom_range(rows_in_bank(bank) - 1, 0);
        end while (used_row[bank][row]);
        used_row[bank][row] = 1'b1;
        background.push_back(flow_at(bank, row));
      end
      start_run();
      shared_slot_trials();
      foreach (background[index]) begin
        send_update(background[index], pick_length());
      end
      foreach (hot[index]) begin
        send_update(hot[index], pick_length());
      end
      send_config(ADDR_AGE_LIMIT, 1);
      hot_traffic(hot, 3 * MIN_SWEEP_PERIOD);
      foreach (background[index]) begin
        if (timeouts_since_update[background[index]] == 0) begin
          fail($sformatf("idle flow %0d in a loaded bank never timed out", background[index]));
        end
      end

      // EVERY BANK
      // One hot flow in each bank. With a sweep period of 2,201 cycles the visits move by one
      // cycle against the operations in each pass, so in 11 passes every bank meets every
      // offset.
      for (int index = 0; index < 11; index++) begin
        int bank;
        int row;
        bank = index % NUM_BANKS;
        do begin
          row = $urandom_range(rows_in_bank(bank) - 1, 0);
        end while (used_row[bank][row]);
        used_row[bank][row] = 1'b1;
        hot[index] = flow_at(bank, row);
      end
      send_config(ADDR_SWEEP_PERIOD, MIN_SWEEP_PERIOD + 1);
      hot_traffic(hot, 11 * (MIN_SWEEP_PERIOD + 1) + 200);
      final_sweep();
    endtask

    // Each hot flow gets an update or a read-and-clear every 11 cycles, so every visit to it
    // is cancelled and none may time out.
    static task automatic hot_traffic(int hot [11], int cycles);
      real window_start;
      real window_end;
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      set_logging(1'b1);
      window_start = now_ns() + 200 * hi_period;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        int flow;
        flow = hot[cycle % 11];
        if ($urandom_range(99, 0) < 20 && credits_for(2) == 2) begin
          send_read_clear(flow);
        end else begin
          send_update(flow, pick_length());
        end
      end
      window_end = now_ns();
      idle(200);
      set_logging(1'b0);
      foreach (timeout_log_flow[index]) begin
        foreach (hot[slot]) begin
          if (timeout_log_flow[index] == hot[slot] && timeout_log_ns[index] > window_start
              && timeout_log_ns[index] < window_end) begin
            fail($sformatf("flow %0d timed out although an operation met every sweep visit", hot[slot]));
          end
        end
      end
    endtask

    static task automatic wait_resolved(int limit_cycles);
      int left;
      for (int waited = 0; waited < limit_cycles; waited += 100) begin
        idle(100);
        left = 0;
        for (int flow = 0; flow < 1024; flow++) begin
          left += corrupt[flow];
        end
        if (left == 0) begin
          return;
        end
      end
      fail($sformatf("%0d injected errors not reported after %0d core cycles", left, limit_cycles));
    endtask

    // Single-bit errors corrected and scrubbed, double-bit errors found by an update, a
    // read-and-clear and the sweepers, and both finders again with no credit. The sweepers
    // of all banks visit a row in the same cycle and the timeout queue grants one of them, so
    // an error in every bank of a row takes up to NUM_BANKS passes to report.
    static task automatic test_ecc();
      int rows [6];
      bit used [128];
      int aged [$];
      for (int row = 0; row < 128; row++) begin
        used[row] = 1'b0;
      end
      foreach (rows[index]) begin
        do begin
          rows[index] = $urandom_range(common_rows() - 1, 0);
        end while (used[rows[index]]);
        used[rows[index]] = 1'b1;
      end
      while (aged.size() < 200) begin
        int flow;
        flow = $urandom_range(FLOWS - 1, 0);
        if (!used[row_of(flow)] && !(flow inside {aged})) begin
          aged.push_back(flow);
        end
      end
      start_run();
      foreach (aged[index]) begin
        send_update(aged[index], pick_length());
      end
      foreach (rows[index]) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (!(index == 3 && bank == NUM_BANKS - 1)) begin
            repeat ($urandom_range(2, 1)) begin
              send_update(flow_at(bank, rows[index]), pick_length());
            end
          end
        end
      end
      wait_drain(20000);

      // SINGLE BIT
      send_update(flow_at(0, rows[0]), 77);
      idle(1);
      send_read_clear(flow_at(1, rows[0]));
      inject(rows[0], 64'd1 << 5);

      // DOUBLE BIT
      update_into_error(flow_at(2, rows[1]), 300, (64'd1 << 3) | (64'd1 << 17), 4);
      idle(8);
      read_into_error(flow_at(3, rows[2]), (64'd1 << 8) | (64'd1 << 60));
      idle(8);
      inject(rows[3], (64'd1 << 0) | (64'd1 << 63));
      mark_corrupt(rows[3]);
      wait_resolved((NUM_BANKS + 3) * MIN_SWEEP_PERIOD);

      // A second flip of the first row is still a single error only if the sweeper scrubbed
      // the first one.
      inject(rows[0], 64'd1 << 40);
      idle(MIN_SWEEP_PERIOD + 300);

      // NO CREDIT
      set_credits(0);
      update_into_error(flow_at(4, rows[4]), 500, (64'd1 << 21) | (64'd1 << 50), 4);
      idle(8);
      read_into_error(flow_at(5, rows[5]), (64'd1 << 33) | (64'd1 << 34));
      idle(20);
      open_output();
      wait_resolved((NUM_BANKS + 3) * MIN_SWEEP_PERIOD);

      // EVERY BIT POSITION
      // One flip per row, at each of the 64 bit positions in turn, in every bank. A bit that
      // is not corrected shows up in the final read-and-clears, valid or not.
      for (int position = 0; position < 64; position++) begin
        inject((rows[0] + 1 + position) % common_rows(), 64'd1 << position);
      end
      idle(MIN_SWEEP_PERIOD + 300);

      // AGED ENTRIES
      // Flows idle since the start report age 7. A status record between the two halves
      // moves the packets records to the other half of the queue entries.
      foreach (aged[index]) begin
        wait_credit(2);
        send_read_clear(aged[index]);
        if (index == aged.size() / 2) begin
          wait_credit(1);
          send_config(ADDR_STATUS_REQUEST, 0);
        end
      end
      wait_drain(20000);
      final_sweep();
    endtask

    // A stream of updates to distinct flows straddles the end of the table clear. The status
    // record gives the count dropped, and the final read-and-clears show which were taken.
    static task automatic reset_core_with_stream(int stream_base);
      int stream_length;
      stream_length = 200;
      idle(10);
      trace_hold = 1'b1;
      for (int index = 0; index < stream_length; index++) begin
        submit(1'b1, TYPE_UPDATE, {40'd0, 14'(index + 1), 10'(stream_base + index)}, index);
      end
      port_open = 1'b1;
      drop_field_unknown = 1'b1;
      status_seen_dropped = -1;
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      idle(40);
      set_ready(READY_HIGH);
      wait_drain(20000);
      drop_field_unknown = 1'b0;
      if (status_seen_dropped < 0) begin
        fail("no status record after the core reset");
        status_seen_dropped = 0;
      end
      check_port_open(status_seen_dropped);
      release_trace(status_seen_dropped);
      for (int index = status_seen_dropped; index < stream_length; index++) begin
        model_update((stream_base + index) % 1024, index + 1);
      end
      for (int index = 0; index < status_seen_dropped && index < stream_length; index++) begin
        touched[(stream_base + index) % 1024] = 1'b1;
      end
    endtask

    // The stream's words come one a core cycle, so the count dropped shows the edge of the
    // first word taken, which must be the 131st after rst_core_n rose.
    static function automatic void check_port_open(int dropped);
      int core;
      longint first_word;
      longint expected [2];
      core = core_clock();
      first_word = edge_after(core, stream_start_ns, 1'b0);
      for (int tie = 0; tie < 2; tie++) begin
        expected[tie] = edge_after(core, release_ns, tie[0]) + PORT_OPEN_EDGE - 1 - first_word;
      end
      note($sformatf("table clear: %0d words dropped, so the first word was taken at core edge %0d after rst_core_n rose %0d ps before the 1st",
                     dropped, first_word + dropped - edge_after(core, release_ns, 1'b0) + 1,
                     longint'((edge_time(core, edge_after(core, release_ns, 1'b0)) - release_ns) * 1000.0)));
      if (dropped != expected[0] && dropped != expected[1]) begin
        fail($sformatf("table clear dropped %0d words, expected %0d: the port opens at core edge %0d after rst_core_n rises",
                       dropped, expected[0], PORT_OPEN_EDGE));
      end
    endfunction

    // Words come every core cycle while rst_core_n falls. The words at the 1st and 2nd core
    // edges after the fall are taken and lost, and the count of dropped words starts at the
    // 3rd. The status record after the reset shows it.
    static task automatic reset_fall_count();
      real fall_ns;
      real last_ns;
      int core;
      longint expected [2];
      wait_drain(20000);
      fork
        begin
          repeat (40) begin
            send_reserved();
          end
          last_ns = last_apply_ns;
        end
        begin
          #(12.3 * core_period());
          assert_core_reset();
          fall_ns = now_ns();
        end
      join
      idle(20);
      release_core_reset();
      wait_clear();
      drop_field_unknown = 1'b1;
      status_seen_dropped = -1;
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      idle(40);
      wait_drain(20000);
      drop_field_unknown = 1'b0;
      core = core_clock();
      for (int tie = 0; tie < 2; tie++) begin
        expected[tie] = edge_after(core, last_ns, 1'b0) - (edge_after(core, fall_ns, tie[0]) + RESET_COUNT_EDGE - 1) + 1;
      end
      note($sformatf("core reset fall: %0d words counted, rst_core_n fell %0d ps before the next core edge",
                     status_seen_dropped, longint'((edge_time(core, edge_after(core, fall_ns, 1'b0)) - fall_ns) * 1000.0)));
      if (status_seen_dropped != expected[0] && status_seen_dropped != expected[1]) begin
        fail($sformatf("core reset fall: %0d words counted as dropped, expected %0d from core edge %0d after rst_core_n fell",
                       status_seen_dropped, expected[0], RESET_COUNT_EDGE));
      end
    endtask

    static task automatic traffic(int frames, int read_percent);
      for (int frame = 0; frame < frames; frame++) begin
        random_frame(FLOWS, read_percent, 0);
      end
    endtask

    static task automatic test_reset_core();
      start_run();

      // WITH THE OUTPUT RUNNING
      traffic(20, 12);
      #(core_period() * $urandom_range(90, 10) / 100.0);
      assert_core_reset();
      idle(30);
      release_core_reset();
      reset_core_with_stream(0);

      // WITH THE OUTPUT STOPPED
      traffic(10, 12);
      set_ready(READY_LOW);
      traffic(10, 12);
      assert_core_reset();
      idle(30);
      release_core_reset();
      reset_core_with_stream(512);

      // IDLE
      wait_drain(20000);
      assert_core_reset();
      idle(20);
      release_core_reset();
      wait_clear();
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      traffic(10, 12);

      // WORDS ACROSS THE FALL
      reset_fall_count();
      traffic(10, 12);

      // FALL TIME ACROSS A CORE CYCLE
      // Records are being written into the FIFO when rst_core_n falls.
      set_ready(READY_HIGH);
      for (int step = 0; step < 5; step++) begin
        traffic(3, 40);
        @(posedge clk_hi);
        #(hi_period * (0.9 - 0.2 * step));
        assert_core_reset();
        idle(8);
        release_core_reset();
        wait_clear();
        send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      end
      traffic(10, 12);
      final_sweep();
    endtask

    static task automatic check_first_transfer(int owed_words);
      int transfers_before;
      transfers_before = transfers;
      idle(int'(10 * DMA_PERIOD / core_period()));
      if (owed_words > 0 && transfers == transfers_before) begin
        fail("no transfer in the first cycles after the DMA reset");
      end
    endtask

    static task automatic test_reset_dma();
      int owed;
      real dma_offsets [5] = '{0.15, 0.6, 1.05, 1.5, 1.9};
      int busy_falls;
      start_run();
      traffic(20, 20);

      // WITH READY HIGH
      assert_dma_reset();
      traffic(4, 20);
      owed = evict_expected.size();
      release_dma_reset();
      check_first_transfer(owed);
      traffic(20, 20);

      // WITH READY LOW
      set_ready(READY_LOW);
      traffic(4, 20);
      assert_dma_reset();
      traffic(4, 20);
      set_ready(READY_HIGH);
      owed = evict_expected.size();
      release_dma_reset();
      check_first_transfer(owed);
      traffic(20, 20);

      // WITH THE FIFO IDLE
      wait_drain(20000);
      assert_dma_reset();
      idle(40);
      release_dma_reset();
      traffic(20, 20);

      // FALL TIME ACROSS A DMA CYCLE
      // Words are moving when rst_dma_n falls at five points of the cycle, 0.6 ns before the
      // edge among them.
      busy_falls = 0;
      foreach (dma_offsets[step]) begin
        traffic(3, 30);
        @(posedge clk_dma);
        #(DMA_PERIOD - dma_offsets[step]);
        busy_falls += int'(sampled_valid && sampled_ready);
        assert_dma_reset();
        traffic(2, 20);
        release_dma_reset();
      end
      note($sformatf("%0d of %0d DMA resets fell during a transfer", busy_falls, $size(dma_offsets)));
      if (busy_falls == 0) begin
        fail("no DMA reset fell while a word was being taken");
      end
      traffic(10, 20);
      final_sweep();
    endtask

    static task automatic test_reset_overlap();
      start_run();
      for (int event_index = 0; event_index < 3; event_index++) begin
        traffic(10, 25);
        set_ready(READY_LOW);
        traffic(6, 25);
        case (event_index)
          0: begin
            assert_core_reset();
            #20;
            assert_dma_reset();
            #1;
            release_core_reset();
            #20;
            release_dma_reset();
          end
          1: begin
            assert_dma_reset();
            #20;
            assert_core_reset();
            #1.5;
            release_dma_reset();
            #20;
            release_core_reset();
          end
          default: begin
            assert_core_reset();
            assert_dma_reset();
            #200;
            old_words_allowed = 1'b0;
            old_expected.delete();
            last_sequence = 255;
            transfers_at_clear = transfers;
            release_dma_reset();
            release_core_reset();
          end
        endcase
        set_ready(READY_HIGH);
        wait_clear();
        send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      end
      traffic(10, 25);
      reset_race_cases();
      clear_count(1'b0);
      clear_count(1'b1);
      scan_mode_phase();
      final_sweep();
    endtask

    // While the FIFO clear runs, the count of dropped words is held at 0. It counts again
    // from the 2nd core edge after the clear request falls, and words sent every cycle show
    // that edge in the status record. The request falls at the 3rd clk_dma edge after
    // rst_dma_n rises (both resets held long), or, for a short DMA reset inside a core
    // reset, at the 3rd clk_dma edge after the acknowledge, which rises at the 3rd core edge
    // after the request rose at the 3rd clk_dma edge after rst_dma_n fell.
    static task automatic clear_count(bit pulse);
      real dma_fall;
      real dma_rise;
      real last_ns;
      int core;
      int dma;
      longint expected [2];
      string name;
      name = pulse ? "short DMA reset in a core reset" : "DMA reset released first";
      wait_drain(20000);
      settle_reads();
      resync_credits();
      fork
        begin
          repeat (pulse ? 100 : 130) begin
            send_reserved();
          end
          last_ns = last_apply_ns;
        end
        begin
          #(3.1 * core_period());
          assert_core_reset();
          if (pulse) begin
            #30;
            @(posedge clk_dma);
            #0.3;
            assert_dma_reset();
            dma_fall = now_ns();
            @(posedge clk_dma);
            #0.3;
            release_dma_reset();
            dma_rise = now_ns();
            #40;
          end else begin
            #0.7;
            assert_dma_reset();
            dma_fall = now_ns();
            #60;
            release_dma_reset();
            dma_rise = now_ns();
            #30;
          end
          release_core_reset();
        end
      join
      wait_clear();
      drop_field_unknown = 1'b1;
      status_seen_dropped = -1;
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
      idle(40);
      wait_drain(20000);
      drop_field_unknown = 1'b0;

      core = core_clock();
      dma = dma_clock();
      for (int tie = 0; tie < 2; tie++) begin
        longint falls;
        if (pulse) begin
          longint rises;
          longint acknowledged;
          rises = edge_after(dma, dma_fall, tie[0]) + 2;
          acknowledged = edge_after(core, edge_time(dma, rises), tie[0]) + 2;
          falls = edge_after(dma, edge_time(core, acknowledged), tie[0]) + 2;
          if (edge_time(dma, falls - 2) <= dma_rise) begin
            fail("bench: the short DMA reset lasts into the clear handshake");
          end
        end else begin
          falls = edge_after(dma, dma_rise, tie[0]) + 2;
        end
        expected[tie] = edge_after(core, last_ns, 1'b0) - (edge_after(core, edge_time(dma, falls), tie[0]) + 1) + 1;
      end
      note($sformatf("FIFO clear, %s: %0d words counted as dropped, from %0d ps after rst_dma_n rose",
                     name, status_seen_dropped,
                     longint'((edge_time(core, edge_after(core, last_ns, 1'b0) - expected[0] + 1) - dma_rise) * 1000.0)));
      if (status_seen_dropped != expected[0] && status_seen_dropped != expected[1]) begin
        fail($sformatf("FIFO clear, %s: %0d words counted as dropped, expected %0d from the 2nd core edge after the clear request falls",
                       name, status_seen_dropped, expected[0]));
      end
    endtask

    // Both trees run on scan_clk with scan_en low, and the record stream is checked as in
    // functional mode. scan_mode changes only while both resets are held and every clock is
    // low, so that neither tree sees a short pulse.
    static task automatic scan_mode_phase();
      wait_drain(20000);
      settle_reads();
      resync_credits();
      assert_core_reset();
      assert_dma_reset();
      #20;
      while (clk_hi || clk_lo || clk_dma || scan_clk) begin
        #0.01;
      end
      scan_mode = 1'b1;
      set_scan(1'b1);
      #(40 * SCAN_PERIOD);
      old_words_allowed = 1'b0;
      old_expected.delete();
      last_sequence = 255;
      transfers_at_clear = transfers;
      release_core_reset();
      #2.3;
      release_dma_reset();
      wait_clear();
      send_first_config();
      set_ready(READY_RANDOM);
      ready_percent = 70;
      traffic(20, 25);
      set_ready(READY_HIGH);
      note("scan_mode phase: both trees on scan_clk");
    endtask

    // The FIFO is filled with read-and-clear records and the output stopped, with neither
    // pointer at zero. The pointers count words modulo twice the depth.
    static task automatic fill_fifo();
      wait_drain(20000);
      settle_reads();
      resync_credits();
      if ((transfers - transfers_at_clear) % FIFO_DEPTH == 0) begin
        wait_credit(1);
        send_config(ADDR_STATUS_REQUEST, 0);
        wait_drain(20000);
      end
      set_ready(READY_LOW);
      idle(4);
      for (int index = 0; index < FIFO_DEPTH / 2 + 2; index++) begin
        wait_credit(2);
        send_read_clear($urandom_range(FLOWS - 1, 0));
      end
      idle(40);
      old_words_mark = old_words_taken;
      transfers_at_reset = transfers;
    endtask

    static task automatic reopen_port();
      wait_clear();
      send_config(ADDR_STAGE_ID, $urandom_range(63, 1));
    endtask

    // After both resets the sink gets every word that was in the FIFO or none of them. When
    // rst_dma_n fell last, the clear happens exactly when a clk_dma edge lies after the fall
    // and before the 2nd core edge after rst_core_n rose: at that edge the DMA side samples
    // both reset registers, and each follows its port at the 2nd edge of its own clock.
    static task automatic check_race_case(string name, bit predicted = 1'b0);
      int count;
      bit clears [2];
      set_ready(READY_HIGH);
      traffic(3, 20);
      wait_drain(20000);
      count = old_words_taken - old_words_mark;
      note($sformatf("%s: %0d of %0d words from before the resets came out", name, count, FIFO_DEPTH));
      if (count != 0 && count != FIFO_DEPTH) begin
        fail($sformatf("%s: %0d of the %0d words in the FIFO came out", name, count, FIFO_DEPTH));
      end
      if (predicted) begin
        for (int tie = 0; tie < 2; tie++) begin
          real first_dma;
          real core_out;
          first_dma = edge_time(dma_clock(), edge_after(dma_clock(), dma_reset_fell_ns, tie[0]));
          core_out = edge_time(core_clock(), edge_after(core_clock(), release_ns, tie[0]) + 1);
          clears[tie] = tie ? first_dma <= core_out : first_dma < core_out;
        end
        if ((count == 0) != clears[0] && (count == 0) != clears[1]) begin
          longint apart;
          apart = longint'((edge_time(dma_clock(), edge_after(dma_clock(), dma_reset_fell_ns, 1'b0))
                            - edge_time(core_clock(), edge_after(core_clock(), release_ns, 1'b0) + 1)) * 1000.0);
          fail($sformatf("%s: the FIFO was %0scleared, expected %0s: the 1st clk_dma edge after rst_dma_n fell is %0d ps %0s the 2nd core edge after rst_core_n rose",
                         name, count == 0 ? "" : "not ", clears[0] ? "a clear" : "none", (apart < 0) ? -apart : apart,
                         (apart < 0) ? "before" : "after"));
        end
      end
      if (count == 0) begin
        transfers_at_clear = transfers_at_reset;
      end
    endtask

    static task automatic reset_race_cases();
      // DMA RESET JUST AFTER A CORE RESET
      // The DMA side still sees the core reset for a few cycles and may clear the FIFO. The
      // longer reset runs past the table clear, so records made right after it wait in the
      // FIFO meanwhile.
      for (int step = 0; step < 4; step++) begin
        fill_fifo();
        assert_core_reset();
        idle(8);
        release_core_reset();
        #(2.0 + 0.7 * step);
        assert_dma_reset();
        if (step % 2 == 1) begin
          reopen_port();
          repeat (4) begin
            send_read_clear($urandom_range(FLOWS - 1, 0));
          end
          idle(4);
          release_dma_reset();
        end else begin
          #(5 * DMA_PERIOD);
          release_dma_reset();
          reopen_port();
        end
        check_race_case($sformatf("DMA reset %0.1f ns after a core reset", 2.0 + 0.7 * step), 1'b1);
      end

      // TWO RESET PAIRS BACK TO BACK
      for (int step = 0; step < 4; step++) begin
        fill_fifo();
        repeat (2) begin
          assert_core_reset();
          #3;
          assert_dma_reset();
          #16;
          release_core_reset();
          #1;
          release_dma_reset();
          #(6.0 + 8.0 * step);
        end
        reopen_port();
        check_race_case($sformatf("two reset pairs %0.1f ns apart", 6.0 + 8.0 * step));
      end

      // DMA RESET AS THE CORE LEAVES RESET
      // The core's own reset ends at its second or third edge after rst_core_n rises, 1.7 or
      // 2.6 ns here. rst_dma_n falls from 1 ns before to 1 ns after rst_core_n rises, which
      // spans the last fall that still clears the FIFO.
      for (int step = 0; step < 9; step++) begin
        real offset;
        offset = -1.0 + 0.25 * step;
        fill_fifo();
        assert_core_reset();
        idle(8);
        @(posedge clk_hi);
        #0.1;
        if (offset < 0.0) begin
          #(2.0 + offset);
          assert_dma_reset();
          #(-offset);
          release_core_reset();
        end else begin
          #2.0;
          release_core_reset();
          #(offset);
          assert_dma_reset();
        end
        #(5 * DMA_PERIOD);
        release_dma_reset();
        reopen_port();
        check_race_case($sformatf("rst_dma_n fell %0.2f ns after rst_core_n rose", offset), 1'b1);
      end
    endtask

    // Consecutive timeouts of a re-armed flow are one pass apart.
    static task automatic measure_period(int watch [$], int passes, int period);
      int seen;
      int flow;
      int spacing;
      real arrival;
      real previous [1024];
      int rearm [$];
      foreach (watch[index]) begin
        previous[watch[index]] = -1.0;
        rearm.push_back(watch[index]);
      end
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      set_logging(1'b1);
      seen = 0;
      for (int waited = 0; waited < (passes + 2) * period && seen < passes * watch.size(); waited += 16) begin
        while (rearm.size() > 0) begin
          send_update(rearm.pop_front(), 64);
        end
        idle(16);
        while (timeout_log_flow.size() > 0) begin
          flow = timeout_log_flow.pop_front();
          arrival = timeout_log_ns.pop_front();
          if (previous[flow] > 0.0) begin
            spacing = int'((arrival - previous[flow]) / hi_period);
            seen++;
            if (spacing < period - 12 || spacing > period + 12) begin
              fail($sformatf("flow %0d timed out %0d core cycles after its last timeout, SWEEP_PERIOD is %0d",
                             flow, spacing, period));
            end
          end
          previous[flow] = arrival;
          rearm.push_back(flow);
        end
      end
      set_logging(1'b0);
      if (seen < passes * watch.size()) begin
        fail($sformatf("only %0d timeout intervals measured for SWEEP_PERIOD %0d", seen, period));
      end
    endtask

    // Register widths, ignored addresses, the SWEEP_PERIOD clamp, AGE_LIMIT 0 and lowered,
    // and the reserved-type count
    static task automatic test_config();
      int watch [$];
      start_run();

      // REGISTER WIDTHS AND IGNORED ADDRESSES
      send_config(ADDR_STAGE_ID, 32'hFFFF_FFD5);
      for (int index = 0; index < 4; index++) begin
        send_update(index * 9, 100 + index);
      end
      idle(12);
      send_config(4, $urandom);
      send_config(8'h80, $urandom);
      send_config(8'hFF, $urandom);
      idle(12);
      send_config(ADDR_STATUS_REQUEST, 0);
      for (int index = 0; index < 4; index++) begin
        send_read_clear(index * 9);
      end
      wait_drain(20000);

      // SWEEP PERIOD
      for (int bank = 0; bank < 4; bank++) begin
        watch.push_back(flow_at(bank * (NUM_BANKS / 4), 20 + 25 * bank));
      end
      foreach (watch[index]) begin
        send_update(watch[index], 64);
      end
      send_config(ADDR_SWEEP_PERIOD, 3000);
      send_config(ADDR_AGE_LIMIT, 32'hFFFF_FFF9);
      if (age_limit != 1) begin
        fail("bench: AGE_LIMIT not modelled as three bits");
      end
      idle(3000);
      measure_period(watch, 2, 3000);
      send_config(ADDR_SWEEP_PERIOD, 100);
      idle(3000);
      measure_period(watch, 2, MIN_SWEEP_PERIOD);

      // AGE LIMIT 0, THEN LOWERED BELOW THE AGES REACHED
      send_config(ADDR_AGE_LIMIT, 0);
      idle(200);
      foreach (watch[index]) begin
        send_update(watch[index], 64);
      end
      idle(3 * MIN_SWEEP_PERIOD + 100);
      set_logging(1'b1);
      timeout_log_flow.delete();
      timeout_log_ns.delete();
      send_config(ADDR_AGE_LIMIT, 2);
      idle(MIN_SWEEP_PERIOD + 200);
      set_logging(1'b0);
      foreach (watch[index]) begin
        if (timeouts_since_update[watch[index]] == 0) begin
          fail($sformatf("flow %0d, idle for three passes, did not time out one pass after AGE_LIMIT fell to 2",
                         watch[index]));
        end
      end

      // RESERVED TYPE
      repeat (300) begin
        send_reserved();
      end
      idle(12);
      send_config(ADDR_STATUS_REQUEST, 0);
      idle(12);
      send_config(ADDR_STATUS_REQUEST, 0);

      // The status record holds the counts up to its request, so the words right after the
      // request go into the next record.
      for (int after = 1; after <= 4; after++) begin
        idle(12);
        send_reserved();
        send_config(ADDR_STATUS_REQUEST, 0);
        idle(after - 1);
        repeat (2) begin
          send_reserved();
        end
      end
      idle(12);
      send_config(ADDR_STATUS_REQUEST, 0);
      if (NUM_BANKS >= 8) begin
        note("no flow index is out of range with NUM_BANKS 8 or more");
      end else begin
        for (int flow = FLOWS; flow < FLOWS + 5; flow++) begin
          send_update(flow, 10);
        end
        idle(12);
        send_config(ADDR_STATUS_REQUEST, 0);
      end
      final_sweep();
    endtask

    // After rate_select changes, the old clock's 1st and 2nd edges still reach clk_core,
    // and the new clock's 3rd edge after the old clock's 2nd is the first of the new clock.
    // A word present only at the new clock's 2nd edge must not be taken, and one at its 3rd
    // edge must be. No clk_core edge sees the first word, so the port rule of the switch
    // holds.
    static task automatic switch_rate(bit to_low);
      int old_clock;
      int new_clock;
      int gap_flow;
      int probe_flow;
      real change_ns;
      real gap_ns;
      real probe_ns;
      longint last_old;
      longint first_new;
      bit tied;
      idle(16);
      old_clock = core_clock();
      new_clock = to_low ? CLOCK_LO : CLOCK_HI;
      gap_flow = to_low ? FLOWS - 4 : FLOWS - 3;
      probe_flow = to_low ? FLOWS - 2 : FLOWS - 1;
      rate_select = to_low;
      change_ns = now_ns();
      core_on_lo = to_low;
      // The driver takes a word from the queue 0.4 cycles after its edge, so the first word
      // is queued at the new clock's 1st edge after the old clock's 2nd.
      repeat (2) begin
        if (to_low) begin
          @(posedge clk_hi);
        end else begin
          @(posedge clk_lo);
        end
      end
      if (to_low) begin
        @(posedge clk_lo);
      end else begin
        @(posedge clk_hi);
      end
      submit(1'b1, TYPE_UPDATE, {40'd0, 14'd77, 10'(gap_flow)}, -1, 1'b1);
      gap_ns = last_apply_ns;
      touched[gap_flow] = 1'b1;
      send_update(probe_flow, 78);
      probe_ns = last_apply_ns;
      idle(8);
      note_pass_length();

      last_old = edge_after(old_clock, change_ns, 1'b0) + 1;
      first_new = edge_after(new_clock, edge_time(old_clock, last_old), 1'b0) + 2;
      tied = edge_time(new_clock, first_new - 2) == edge_time(old_clock, last_old);
      if (!tied && (edge_after(new_clock, gap_ns, 1'b0) != first_new - 1 || edge_after(new_clock, probe_ns, 1'b0) != first_new)) begin
        fail("bench: the words of the rate switch were not driven at the 2nd and 3rd edge of the new clock");
      end
      note($sformatf("rate switch to %s: last %s edge at %0d ps, 1st %s edge %0d ps later; flow %0d at the 2nd %s edge must not be taken, flow %0d at the 3rd must",
                     clock_name(new_clock), clock_name(old_clock), longint'(edge_time(old_clock, last_old) * 1000.0),
                     clock_name(new_clock), longint'((edge_time(new_clock, first_new - 2) - edge_time(old_clock, last_old)) * 1000.0),
                     gap_flow, clock_name(new_clock), probe_flow));
      if (tied) begin
        note("the two edges coincide, so either outcome is allowed");
        loose[gap_flow] = 1'b1;
        loose[probe_flow] = 1'b1;
      end
      wait_credit(2);
      send_read_clear(gap_flow);
      wait_credit(2);
      send_read_clear(probe_flow);
    endtask

    static task automatic test_random();
      int frames;
      bit used [128];
      if (!$value$plusargs("frames=%d", frames)) begin
        frames = 700;
      end
      for (int row = 0; row < 128; row++) begin
        used[row] = 1'b0;
      end
      start_run();
      set_ready(READY_RANDOM);
      ready_percent = $urandom_range(95, 50);
      for (int frame = 0; frame < frames; frame++) begin
        random_frame(256, 10, 5);
        if (frame % 150 == 75) begin
          int row;
          row = $urandom_range(common_rows() - 1, 0);
          if (!used[row]) begin
            used[row] = 1'b1;
            inject(row, 64'd1 << $urandom_range(63, 0));
          end
        end
        if (frame == frames / 3 && seed % 2 == 1) begin
          assert_dma_reset();
          traffic(3, 10);
          release_dma_reset();
        end
        if (frame == frames / 3 && seed % 2 == 0) begin
          switch_rate(1'b1);
        end
        if (frame == 2 * frames / 3 && seed % 2 == 0) begin
          switch_rate(1'b0);
        end
      end
      set_ready(READY_HIGH);
      final_sweep();
    endtask

  endclass

  // CLOCKS
  initial begin : hi_clock
    real edge_ns;
    if (!$value$plusargs("period_ns=%f", hi_period)) begin
      hi_period = 0.8889;
    end
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + hi_period / 2.0;
      #(edge_ns - $realtime);
      clk_hi = ~clk_hi;
      if (clk_hi) begin
        record_edge(CLOCK_HI, $realtime);
      end
    end
  end

  initial begin : lo_clock
    real edge_ns;
    edge_ns = 0.11;
    forever begin
      edge_ns = edge_ns + LO_PERIOD / 2.0;
      #(edge_ns - $realtime);
      clk_lo = ~clk_lo;
      if (clk_lo) begin
        record_edge(CLOCK_LO, $realtime);
      end
    end
  end

  initial begin : dma_clock
    real edge_ns;
    edge_ns = 0.23;
    forever begin
      edge_ns = edge_ns + DMA_PERIOD / 2.0;
      #(edge_ns - $realtime);
      clk_dma = ~clk_dma;
      if (clk_dma) begin
        record_edge(CLOCK_DMA, $realtime);
      end
    end
  end

  initial begin : scan_clock
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
      if (scan_clk) begin
        record_edge(CLOCK_SCAN, $realtime);
      end
    end
  end

  // MATCH PORT DRIVER
  // Tests queue operations and wait for them, and this process puts them on the port, one
  // a core cycle, so that the model is called from one place. Inputs change 40% of a period
  // after the edge, as the port budget allows.
  initial begin : driver
    operation_t operation;
    forever begin
      Bench::wait_core_edge();
      core_edges++;
      #(0.4 * Bench::core_period());
      Bench::check_writes();
      if (operations.size() == 0) begin
        match_valid = 1'b0;
        match_type = 2'($urandom);
        match_data = {$urandom, $urandom};
      end else begin
        operation = operations.pop_front();
        match_valid = operation.valid;
        if (operation.valid) begin
          match_type = operation.kind;
          match_data = operation.data;
          Bench::apply(operation);
        end else begin
          match_type = 2'($urandom);
          match_data = {$urandom, $urandom};
        end
        operations_done++;
      end
    end
  end

  // OUTPUT MONITOR
  // The outputs are sampled half a DMA cycle before each edge. A transfer happens at the
  // edge when the sample shows valid and ready.
  initial begin : dma_side
    bit valid;
    logic [63:0] data;
    forever begin
      Bench::wait_dma_edge();
      if (!rst_dma_n) begin
        dma_reset_edges++;
      end else begin
        dma_reset_edges = 0;
      end
      dma_low_edges = {dma_low_edges[0], !rst_dma_n};
      dma_unsure_edges = {dma_unsure_edges[0], dma_reset_changed_ns == $realtime};
      if (judge_outputs && have_sample && sampled_valid && sampled_ready) begin
        transfers++;
        last_transfer_ns = $realtime;
        if (ready_mode == READY_COUNT && ready_allowance > 0) begin
          ready_allowance--;
        end
        Bench::take_word(sampled_data);
      end
      #0.3;
      record_tready = Bench::next_ready();
      if (record_tready) begin
        if ($realtime - last_ready_ns > 100.0) begin
          stall_free_since_ns = $realtime;
        end
        last_ready_ns = $realtime;
      end
      #(Bench::dma_period() / 2.0 - 0.3 + 0.5);
      valid = record_tvalid;
      data = record_tdata;
      if (judge_outputs) begin
        if ($isunknown(record_tvalid) || $isunknown(record_tdata)) begin
          Bench::fail($sformatf("unknown bits on the stream: record_tvalid %b record_tdata %h", record_tvalid,
                                record_tdata));
        end
        if (!valid && data != 0) begin
          Bench::fail($sformatf("record_tdata %016h while record_tvalid is low", data));
        end
        // The DMA reset register follows rst_dma_n at the 2nd clk_dma edge, so record_tvalid
        // after an edge shows rst_dma_n at the edge before. A change at an edge may be seen
        // there or one edge later, and that sample is not judged.
        if (!dma_unsure_edges[1]) begin
          if (valid && dma_low_edges[1]) begin
            Bench::fail("record_tvalid high although rst_dma_n was low at the clk_dma edge before last");
          end
          if (have_sample && sampled_valid && !sampled_ready && !dma_low_edges[1]) begin
            if (!valid) begin
              Bench::fail("record_tvalid withdrawn before the transfer");
            end else if (data != sampled_data) begin
              Bench::fail($sformatf("record_tdata changed from %016h to %016h before the transfer", sampled_data, data));
            end
          end
        end
        if (valid && dma_reset_edges >= 4) begin
          Bench::fail("record_tvalid high during DMA reset");
        end

        // WORD HELD THROUGH A DMA RESET
        // It comes back at the first sample after the reset register clears, unless a core
        // reset near the DMA reset may have cleared the FIFO.
        if (have_sample && sampled_valid && !sampled_ready && !valid && dma_low_edges[1]) begin
          held_word = 1'b1;
          held_data = sampled_data;
        end else if (held_word && !dma_low_edges[1] && !dma_unsure_edges[1]) begin
          held_word = 1'b0;
          if (rst_core_n && core_reset_changed_ns < dma_reset_fell_ns - 40.0 && (!valid || data != held_data)) begin
            Bench::fail($sformatf("word %016h withdrawn by the DMA reset not presented at the 3rd clk_dma edge after rst_dma_n rose (record_tvalid %0b record_tdata %016h)",
                                  held_data, valid, data));
          end
        end

        if (probe_armed && valid) begin
          probe_armed = 1'b0;
          Bench::check_record_latency(probe_apply_ns, $realtime);
        end
      end
      sampled_valid = valid;
      sampled_data = data;
      sampled_ready = record_tready;
      have_sample = 1'b1;
    end
  end

  // ASSERTION CONTROL
  // The design's assertions wait until the outputs are judged, because from a random start
  // the reset synchronizers may hold 0 for their first edges.
  initial begin : assertion_control
    $assertoff;
    wait (judge_outputs);
    $asserton;
  end

  // MAIN
  initial begin : main
    // +rate_select=1 runs the core on clk_lo from power-up, for activity at the low rate
    if ($value$plusargs("rate_select=%b", rate_select)) begin
      core_on_lo = rate_select;
    end
    Bench::clear_epoch();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("write_bound=%d", write_bound));
    case (test_name)
      "workload": Bench::test_workload();
      "sweep_bound": Bench::test_sweep_bound();
      "overflow": Bench::test_overflow();
      "read_clear": Bench::test_read_clear();
      "cancel": Bench::test_cancel();
      "ecc": Bench::test_ecc();
      "reset_core": Bench::test_reset_core();
      "reset_dma": Bench::test_reset_dma();
      "reset_overlap": Bench::test_reset_overlap();
      "config": Bench::test_config();
      "random": Bench::test_random();
      default: Bench::fail($sformatf("unknown test '%s'", test_name));
    endcase
    Bench::conclude();
  end

  // WATCHDOG
  initial begin : watchdog
    longint limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = (name == "overflow") ? 12000 : 400;
    end
    #(limit_us * 1000.0);
    Bench::fail($sformatf("watchdog: run '%s' still going after %0d us", name, limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
