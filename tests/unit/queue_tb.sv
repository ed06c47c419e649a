// Eviction and timeout queues with the record arbiter, checked cycle by cycle.
module queue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import flow_counter_pkg::*;

  parameter int NUM_BANKS = 8;

  logic clk = 1'b0;
  logic reset = 1'b1;

  // EVICTION PORT
  logic [1:0]             push = '0;
  logic [RECORD_BITS-1:0] push_record0 = '0;
  logic [RECORD_BITS-1:0] push_record1 = '0;
  logic                   evict_valid;
  logic [RECORD_BITS-1:0] evict_record;
  logic                   evict_ready;
  logic                   evict_pop;

  // SWEEPER PORT
  logic [NUM_BANKS-1:0]                  sweep_req = '0;
  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] sweep_record = '0;
  logic [NUM_BANKS-1:0]                  sweep_grant;
  logic [NUM_BANKS-1:0]                  sweep_commit = '0;
  logic                                  timeout_valid;
  logic [RECORD_BITS-1:0]                timeout_record;
  logic                                  timeout_ready;

  // FIFO PORT
  logic [STAGE_ID_BITS-1:0] stage_id = 6'd37;
  logic                     fifo_write;
  logic [WORD_BITS-1:0]     fifo_word;
  logic                     fifo_ready = 1'b0;

  eviction_queue u_eviction_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .push(push),
    .push_record0(push_record0),
    .push_record1(push_record1),
    .out_valid(evict_valid),
    .out_record(evict_record),
    .out_ready(evict_ready),
    .evict_pop(evict_pop)
  );

  timeout_queue #(
    .NUM_BANKS(NUM_BANKS)
  ) u_timeout_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .sweep_req(sweep_req),
    .sweep_record(sweep_record),
    .sweep_grant(sweep_grant),
    .sweep_commit(sweep_commit),
    .out_valid(timeout_valid),
    .out_record(timeout_record),
    .out_ready(timeout_ready)
  );

  record_arbiter u_record_arbiter (
    .clk(clk),
    .reset(reset),
    .stage_id(stage_id),
    .evict_valid(evict_valid),
    .evict_record(evict_record),
    .evict_ready(evict_ready),
    .timeout_valid(timeout_valid),
    .timeout_record(timeout_record),
    .timeout_ready(timeout_ready),
    .fifo_write(fifo_write),
    .fifo_word(fifo_word),
    .fifo_ready(fifo_ready)
  );

  always #0.5 clk = ~clk;

  // TRAFFIC CONTROL
  int push_percent = 50;
  int request_percent = 20;
  int commit_percent = 80;
  int ready_percent = 50;
  bit ignore_credits = 1'b0;

  // MODEL
  logic [RECORD_BITS-1:0] evict_model [$];
  logic [RECORD_BITS-1:0] timeout_model [$];
  logic [RECORD_BITS-1:0] requested_record [NUM_BANKS];
  logic [NUM_BANKS-1:0]   requested = '0;
  logic [RECORD_BITS-1:0] committed_record [NUM_BANKS];
  int                     credits = QUEUE_DEPTH;
  int                     timeout_count = 0;
  int                     last_bank = 0;
  int                     record_number = 0;
  bit                     last_timeout = 1'b0;
  logic [SEQUENCE_BITS-1:0] sequence_expected = '0;

  // STATISTICS
  int errors = 0;
  int evict_words = 0;
  int timeout_words = 0;
  int double_pushes = 0;
  int grants = 0;
  int full_cycles = 0;
  int rotations_checked = 0;

  function automatic logic [RECORD_BITS-1:0] new_record(input logic [3:0] kind, input int tag);
    record_number++;
    return {kind, 10'(tag), 34'(record_number)};
  endfunction

  // The timeout queue stores only what a sweeper record can hold: an idle timeout with an
  // age of 1 to 7, or an error record with finder 2, so the number goes into the flow field.
  function automatic logic [RECORD_BITS-1:0] new_sweeper_record();
    record_number++;
    if (record_number % 5 == 0) begin
      return {KIND_UNCORRECTABLE, 10'(record_number), 34'(FINDER_SWEEPER)};
    end
    return {KIND_IDLE_TIMEOUT, 10'(record_number), 34'(record_number % 7 + 1)};
  endfunction

  task automatic fail(input string message);
    $display("ERROR %t %s", $realtime, message);
    errors++;
  endtask

  // CHECKS AND STIMULUS
  // Everything is sampled just before the edge and driven just after it.
  always @(posedge clk) begin
    logic [NUM_BANKS-1:0]   next_requested;
    logic [RECORD_BITS-1:0] record;
    int                     winner;
    int                     push_count;
    bit                     slot_free;

    if (reset) begin
      evict_model.delete();
      timeout_model.delete();
      credits = QUEUE_DEPTH;
      timeout_count = 0;
      last_bank = 0;
      last_timeout = 1'b0;
      sequence_expected = '0;
      requested = '0;
      push <= '0;
      sweep_req <= '0;
      sweep_commit <= '0;
    end else begin
      // grant that the queue registers at this edge
      slot_free = timeout_count + int'(|sweep_grant) < QUEUE_DEPTH;
      winner = -1;
      for (int offset = 1; offset <= NUM_BANKS; offset++) begin
        int bank;
        bank = (last_bank + offset) % NUM_BANKS;
        if (winner < 0 && requested[bank]) begin
          winner = bank;
        end
      end
      expect_grant(winner, slot_free, requested == '1);

      // timeout queue write of a granted and committed record
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (sweep_grant[bank] && sweep_commit[bank]) begin
          timeout_model.push_back(committed_record[bank]);
          timeout_count++;
        end
      end

      // arbiter output
      if (fifo_write) begin
        check_word();
      end
      if (!fifo_write && (evict_valid || timeout_valid) && fifo_ready) begin
        fail("arbiter idle with a record waiting");
      end

      // credits come back one cycle after the pop
      if (evict_pop) begin
        credits++;
      end

      // eviction pushes
      push_count = 0;
      if ($urandom_range(99) < push_percent) begin
        push_count = $urandom_range(1, 2);
      end
      if (!ignore_credits && push_count > credits) begin
        push_count = credits;
      end
      credits -= push_count;
      push <= push_count == 2 ? 2'b11 : push_count == 1 ? 2'b01 : 2'b00;
      if (push_count >= 1) begin
        record = new_record(KIND_BYTE_OVERFLOW, 1);
        push_record0 <= record;
        evict_model.push_back(record);
      end
      if (push_count == 2) begin
        record = new_record(KIND_PACKET_OVERFLOW, 2);
        push_record1 <= record;
        evict_model.push_back(record);
        double_pushes++;
      end

      // sweeper commits at t+4 for the requests the queue saw, new requests at t+3
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        sweep_commit[bank] <= requested[bank] && ($urandom_range(99) < commit_percent);
      end
      next_requested = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        next_requested[bank] = $urandom_range(99) < request_percent;
        if (next_requested[bank]) begin
          record = new_sweeper_record();
          sweep_record[bank] <= record;
          requested_record[bank] = record;
        end
      end
      sweep_req <= next_requested;
      requested = next_requested;
    end
    fifo_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic check_word();
    logic [RECORD_BITS-1:0] want;
    bit                     from_timeout;
    from_timeout = fifo_word[RECORD_BITS + SEQUENCE_BITS +: 2] == SOURCE_TIMEOUT;
    if (evict_valid && timeout_valid && from_timeout == last_timeout) begin
      fail("arbiter served the same queue twice while both waited");
    end
    if (fifo_word[WORD_BITS-1 -: STAGE_ID_BITS] != stage_id) begin
      fail("stage identifier wrong");
    end
    if (fifo_word[RECORD_BITS +: SEQUENCE_BITS] != sequence_expected) begin
      fail($sformatf("sequence %0d, expected %0d", fifo_word[RECORD_BITS +: SEQUENCE_BITS],
                     sequence_expected));
    end
    sequence_expected++;
    want = 'x;
    if (from_timeout) begin
      if (timeout_model.size() != 0) begin
        want = timeout_model.pop_front();
      end
      timeout_count--;
      timeout_words++;
    end else begin
      if (evict_model.size() != 0) begin
        want = evict_model.pop_front();
      end
      evict_words++;
    end
    if (fifo_word[RECORD_BITS-1:0] !== want) begin
      fail($sformatf("record %h, expected %h", fifo_word[RECORD_BITS-1:0], want));
    end
    last_timeout = from_timeout;
  endtask

  // The grant register loads at this edge, so it is checked just after.
  task automatic expect_grant(input int winner, input bit slot_free, input bit all_asked);
    logic [RECORD_BITS-1:0] record;
    if (winner >= 0) begin
      record = requested_record[winner];
    end
    fork
      begin
        logic [NUM_BANKS-1:0] want;
        #0.1;
        want = '0;
        if (winner >= 0 && slot_free) begin
          want[winner] = 1'b1;
          last_bank = winner;
          committed_record[winner] = record;
          grants++;
          if (all_asked) begin
            rotations_checked++;
          end
        end
        if (sweep_grant != want) begin
          fail($sformatf("grant %b, expected %b", sweep_grant, want));
        end
        if (!slot_free) begin
          full_cycles++;
        end
      end
    join_none
  endtask

  // SCENARIO
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ignore_credits = $test$plusargs("ignore_credits");

    cycles(5);
    reset = 1'b0;

    // light traffic, then heavier than the drain
    push_percent = 20;
    request_percent = 5;
    ready_percent = 90;
    cycles(1500);
    push_percent = 50;
    request_percent = 20;
    ready_percent = 50;
    cycles(1500);

    // both queues full
    ready_percent = 0;
    push_percent = 100;
    request_percent = 60;
    commit_percent = 100;
    cycles(200);
    if (u_eviction_queue.count != 6'(QUEUE_DEPTH) || u_timeout_queue.count != 6'(QUEUE_DEPTH)) begin
      fail($sformatf("queues hold %0d and %0d records, expected full", u_eviction_queue.count,
                     u_timeout_queue.count));
    end

    // every sweeper asks every cycle
    ready_percent = 100;
    push_percent = 0;
    request_percent = 100;
    commit_percent = 90;
    cycles(500);

    // drain
    request_percent = 0;
    cycles(100);
    if (evict_model.size() != 0 || timeout_model.size() != 0 || evict_valid || timeout_valid) begin
      fail("queues not empty after the drain");
    end

    // reset in traffic
    ready_percent = 50;
    push_percent = 50;
    request_percent = 30;
    commit_percent = 80;
    cycles(300);
    @(negedge clk);
    reset = 1'b1;
    cycles(3);
    @(negedge clk);
    reset = 1'b0;
    if (evict_valid || timeout_valid || sweep_grant != '0) begin
      fail("queues not empty after reset");
    end
    cycles(1000);
    ready_percent = 100;
    push_percent = 0;
    request_percent = 0;
    cycles(100);

    $display("RESULT eviction %0d timeout %0d double pushes %0d grants %0d full cycles %0d rotations %0d errors %0d",
             evict_words, timeout_words, double_pushes, grants, full_cycles, rotations_checked, errors);
    if (errors != 0) begin
      $display("FAIL queue_tb");
      $fatal(1);
    end
    $display("PASS queue_tb");
    $finish;
  end

endmodule
