// Directed test of the update pipeline, forwarding and sweep cancellation.
`timescale 1ns/1ps
module pipeline_tb #(
  parameter int NUM_BANKS = 8
);
  import flow_counter_pkg::*;

  localparam int FLOWS = 1 << FLOW_BITS;
  localparam int FLOWS_IN_RANGE = ROWS * NUM_BANKS < FLOWS ? ROWS * NUM_BANKS : FLOWS;
  localparam realtime HI_PERIOD = 0.8889ns;

  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_dma = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dma_n = 1'b0;
  logic match_valid = 1'b0;
  logic [1:0] match_type = '0;
  logic [WORD_BITS-1:0] match_data = '0;
  logic [WORD_BITS-1:0] record_tdata;
  logic record_tvalid;
  logic record_tready = 1'b1;
  logic [8:0] scan_out;

  always #(HI_PERIOD / 2) clk_hi = !clk_hi;
  always #(1.3333ns / 2) clk_lo = !clk_lo;
  always #(1ns) clk_dma = !clk_dma;
  always #(5ns) scan_clk = !scan_clk;

  flow_counter #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_dma(clk_dma),
    .scan_clk(scan_clk),
    .rate_select(1'b0),
    .rst_core_n(rst_core_n),
    .rst_dma_n(rst_dma_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .match_valid(match_valid),
    .match_type(match_type),
    .match_data(match_data),
    .record_tdata(record_tdata),
    .record_tvalid(record_tvalid),
    .record_tready(record_tready)
  );

  // REFERENCE TOTALS
  longint unsigned sent_bytes [FLOWS] = '{default: 0};
  longint unsigned sent_packets [FLOWS] = '{default: 0};
  longint unsigned host_bytes [FLOWS] = '{default: 0};
  longint unsigned host_packets [FLOWS] = '{default: 0};
  bit touched [FLOWS] = '{default: 0};
  int timeouts [FLOWS] = '{default: 0};
  bit clear_valid [FLOWS] = '{default: 0};
  int errors = 0;
  int error_records = 0;
  int saturated = 0;
  int refused = 0;
  int status_records = 0;
  int blocked_words = 0;
  int forward_hits [1:5] = '{default: 0};
  int cancel_offsets [-5:5] = '{default: 0};
  int sweep_reads = 0;
  int sweep_cancels = 0;
  int pending_clears [$];
  logic [RECORD_BITS-1:0] evictions [$];
  logic [RECORD_BITS-1:0] sweeper_records [$];
  logic [RECORD_BITS-1:0] no_records [$];
  bit errors_expected = 1'b0;
  int refused_since_status = 0;
  int expected_refused [$];

  function automatic void fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // RECORDS AT THE QUEUE INPUTS
  task automatic take_eviction(input logic [RECORD_BITS-1:0] record);
    logic [3:0] kind;
    logic [FLOW_BITS-1:0] flow;
    logic [PAYLOAD_BITS-1:0] payload;
    {kind, flow, payload} = record;
    evictions.push_back(record);
    case (kind)
      KIND_BYTE_OVERFLOW: host_bytes[flow] += 64'd1 << 32;
      KIND_PACKET_OVERFLOW: host_packets[flow] += 64'd1 << 20;
      KIND_CLEAR_BYTES: host_bytes[flow] += payload[31:0];
      KIND_CLEAR_PACKETS: begin
        host_packets[flow] += payload[19:0];
        clear_valid[flow] = payload[21];
        if (payload[20]) begin
          saturated++;
        end
      end
      KIND_UNCORRECTABLE: begin
        error_records++;
        if (!errors_expected) begin
          fail($sformatf("uncorrectable record for flow %0d finder %0d", flow, payload[1:0]));
        end
      end
      KIND_STATUS: begin
        status_records++;
        if (status_records == 1 && (payload[7:0] != 8'(blocked_words) || blocked_words == 0)) begin
          fail($sformatf("first status record counts %0d blocked words, %0d were offered", payload[7:0], blocked_words));
        end
        if (expected_refused.size() == 0) begin
          fail("status record without a status operation");
        end else if (payload[31:24] != 8'(expected_refused.pop_front())) begin
          fail($sformatf("status record counts %0d refused read-and-clears", payload[31:24]));
        end
      end
      default: fail($sformatf("eviction record of kind %0d", kind));
    endcase
  endtask

  // Monitors start once the power-up reset has cleared the random start state.
  bit powered_up = 1'b0;

  always @(posedge dut.clk_core) begin
    if (powered_up && dut.evict_push[0]) begin
      take_eviction(dut.evict_record0);
    end
    if (powered_up && dut.evict_push[1]) begin
      take_eviction(dut.evict_record1);
    end
  end

  // The queue keeps the record that stood beside the grant, one edge before the commit.
  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] granted_record;

  always @(posedge dut.clk_core) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (powered_up && dut.sweep_grant[bank] && dut.sweep_commit[bank]) begin
        logic [3:0] kind;
        logic [FLOW_BITS-1:0] flow;
        logic [PAYLOAD_BITS-1:0] payload;
        {kind, flow, payload} = granted_record[bank];
        sweeper_records.push_back(granted_record[bank]);
        if (kind == KIND_IDLE_TIMEOUT) begin
          timeouts[flow]++;
        end else if (!(errors_expected && kind == KIND_UNCORRECTABLE)) begin
          fail($sformatf("timeout queue record of kind %0d flow %0d", kind, flow));
        end
      end
      granted_record[bank] <= dut.sweep_record[bank];
    end
  end

  // The count restarts at the first edge that sees the core reset and takes every word
  // sampled from that edge on while the reset or the table clear closes the port.
  logic core_reset_before = 1'b0;

  always @(posedge dut.clk_core) begin
    if (dut.core_reset === 1'b1 && core_reset_before !== 1'b1) begin
      blocked_words = 0;
    end
    if (match_valid && (dut.core_reset === 1'b1 || dut.table_clear)) begin
      blocked_words++;
    end
    core_reset_before <= dut.core_reset;
  end

  always @(posedge dut.clk_core) begin
    if (powered_up && dut.u_accumulate.refused_read_clear) begin
      refused++;
      refused_since_status++;
      pending_clears.push_back(flow_at(int'(dut.select_bank), int'(dut.select_row)));
    end
    if (powered_up && dut.u_accumulate.status_taken) begin
      expected_refused.push_back(refused_since_status > 255 ? 255 : refused_since_status);
      refused_since_status = 0;
    end
  end

  // FORWARDING AND CANCEL COVERAGE
  // Reads are logged per bank; each sweep read is matched against update reads of its row.
  localparam int LOG = 16;
  int read_cycle = 0;
  logic [NUM_BANKS-1:0][LOG-1:0] log_update = '0;
  logic [NUM_BANKS-1:0][LOG-1:0] log_sweep = '0;
  logic [NUM_BANKS-1:0][LOG-1:0][ROW_BITS-1:0] log_row;

  logic [NUM_BANKS-1:0] probe_sweep;
  logic [NUM_BANKS-1:0] probe_read;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] probe_row;

  logic [NUM_BANKS-1:0] probe_write;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] probe_write_row;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_probe
    assign probe_write[bank] = dut.g_bank[bank].u_bank.write_enable;
    assign probe_write_row[bank] = dut.g_bank[bank].u_bank.write_row;
    assign probe_sweep[bank] = dut.g_bank[bank].u_bank.u_sweeper.port_valid;
    assign probe_read[bank] = dut.g_bank[bank].u_bank.read_enable;
    assign probe_row[bank] = dut.g_bank[bank].u_bank.read_row;
  end

  always @(posedge dut.clk_core) begin
    for (int distance = 1; distance <= 5; distance++) begin
      if (powered_up && dut.u_select.data_hit[distance] && (dut.u_select.data_update || dut.u_select.data_read_clear)) begin
        forward_hits[distance]++;
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      log_update[bank] <= {log_update[bank][LOG-2:0], powered_up && probe_read[bank] && !probe_sweep[bank]};
      log_sweep[bank] <= {log_sweep[bank][LOG-2:0], powered_up && probe_sweep[bank]};
      log_row[bank] <= {log_row[bank][LOG-2:0], probe_row[bank]};
      // index 5 of the log is the sweep read, indexes 0 to 10 are offsets +5 to -5
      if (log_sweep[bank][5]) begin
        sweep_reads++;
        for (int offset = -5; offset <= 5; offset++) begin
          if (log_update[bank][5 - offset] && log_row[bank][5 - offset] == log_row[bank][5]) begin
            sweep_cancels++;
            break;
          end
        end
        for (int offset = -5; offset <= 5; offset++) begin
          if (log_update[bank][5 - offset] && log_row[bank][5 - offset] == log_row[bank][5]) begin
            cancel_offsets[offset]++;
          end
        end
      end
    end
  end


  // MACRO ACCESS FOR THE POLICY CASES
  // These cases preload entries of bank 2 and flip stored bits directly in the macro model.
  localparam int POLICY_BANK = 2;

  function automatic logic [WORD_BITS-1:0] encode(input logic [ENTRY_BITS-1:0] entry);
    logic [WORD_BITS-1:0] word;
    word = secded_place(entry);
    for (int check = 0; check < CHECK_BITS; check++) begin
      word[1 << check] = ^(word & secded_check_mask(check));
    end
    word[0] = ^word[WORD_BITS-1:1];
    return word;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] make_entry(input bit saturate, input bit valid, input int age, input int packets, input longint bytes);
    return {saturate, valid, AGE_BITS'(age), PACKET_BITS'(packets), BYTE_BITS'(bytes)};
  endfunction

  task automatic poke(input int row, input logic [ENTRY_BITS-1:0] entry, input logic [WORD_BITS-1:0] flip);
    dut.g_bank[POLICY_BANK].u_bank.u_ram.u_macro.mem[row] = encode(entry) ^ flip;
  endtask

  function automatic logic [WORD_BITS-1:0] stored(input int row);
    return dut.g_bank[POLICY_BANK].u_bank.u_ram.u_macro.mem[row];
  endfunction

  function automatic int policy_flow(input int row);
    return flow_at(POLICY_BANK, row);
  endfunction

  task automatic expect_entry(input string what, input int row, input logic [ENTRY_BITS-1:0] entry);
    if (stored(row) !== encode(entry)) begin
      fail($sformatf("%s: row %0d holds %016h, expected %016h", what, row, stored(row), encode(entry)));
    end
  endtask

  task automatic expect_records(input string what, input logic [RECORD_BITS-1:0] wanted [$]);
    if (evictions.size() != wanted.size()) begin
      fail($sformatf("%s: %0d eviction records, expected %0d", what, evictions.size(), wanted.size()));
    end else begin
      for (int index = 0; index < wanted.size(); index++) begin
        if (evictions[index] !== wanted[index]) begin
          fail($sformatf("%s: record %0d is %012h, expected %012h", what, index, evictions[index], wanted[index]));
        end
      end
    end
    evictions.delete();
  endtask

  // Status requests take one credit each, and one DMA cycle of tready returns one.
  task automatic set_credits(input int wanted);
    int guard;
    guard = 0;
    idle(40);
    while (int'(dut.u_accumulate.credits) != wanted && guard < 200) begin
      guard++;
      if (int'(dut.u_accumulate.credits) > wanted) begin
        configure(ADDR_STATUS_REQUEST, 32'd0);
      end else begin
        @(negedge clk_dma);
        record_tready = 1'b1;
        @(negedge clk_dma);
        record_tready = 1'b0;
      end
      idle(40);
    end
    if (int'(dut.u_accumulate.credits) != wanted) begin
      fail($sformatf("credits stuck at %0d, wanted %0d", dut.u_accumulate.credits, wanted));
    end
    evictions.delete();
  endtask

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge dut.clk_core);
      match_valid = 1'b0;
    end
  endtask

  task automatic send(input logic [1:0] kind, input logic [WORD_BITS-1:0] data);
    @(negedge dut.clk_core);
    match_valid = 1'b1;
    match_type = kind;
    match_data = data;
  endtask

  // An update of flow 1 with length 0. One that the port takes before it sees the reset
  // is wiped by the table clear that follows.
  task automatic offer_word();
    match_valid = 1'b1;
    match_type = TYPE_UPDATE;
    match_data = 64'd1;
    @(negedge dut.clk_core);
  endtask

  task automatic offer_until_open();
    @(negedge dut.clk_core);
    while (dut.core_reset || dut.table_clear) begin
      offer_word();
    end
    match_valid = 1'b0;
  endtask

  task automatic update(input int flow, input int length);
    send(TYPE_UPDATE, {40'd0, LENGTH_BITS'(length), FLOW_BITS'(flow)});
    sent_bytes[flow] += length;
    sent_packets[flow] += 1;
    touched[flow] = 1'b1;
  endtask

  task automatic read_clear(input int flow);
    send(TYPE_READ_CLEAR, {54'd0, FLOW_BITS'(flow)});
    touched[flow] = 1'b1;
  endtask

  task automatic wait_pass();
    @(posedge dut.clk_core);
    while (!dut.pass_start) begin
      @(posedge dut.clk_core);
    end
  endtask

  task automatic configure(input logic [7:0] address, input logic [31:0] value);
    send(TYPE_CONFIG, {24'd0, address, value});
  endtask

  function automatic int flow_at(input int bank, input int row);
    return int'(flow_of(BANK_INDEX_BITS'(bank), ROW_BITS'(row), NUM_BANKS));
  endfunction

  // Read-and-clear every touched flow at a pace the output can take, and again for refused ones.
  task automatic drain_counts();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (touched[flow]) begin
        read_clear(flow);
        idle(7);
      end
    end
    idle(200);
    while (pending_clears.size() != 0) begin
      read_clear(pending_clears.pop_front());
      idle(7);
      if (pending_clears.size() == 0) begin
        idle(200);
      end
    end
  endtask

  initial begin
    int length;
    int flow;
    int other;
    int watchdog_cycles;

    // RESET AND TABLE CLEAR
    // Assertions and monitors wait until the reset synchronizers have filled from the
    // random start. Words offered during the clear after power-up are dropped. A core
    // reset alone then restarts the count, and the first status record holds the words
    // offered through that reset and its clear.
    $assertoff;
    #(10ns);
    $asserton;
    powered_up = 1'b1;
    #(10ns);
    rst_dma_n = 1'b1;
    rst_core_n = 1'b1;
    wait (dut.core_reset == 1'b0);
    offer_until_open();
    idle(10);
    @(negedge dut.clk_core);
    rst_core_n = 1'b0;
    repeat (30) begin
      offer_word();
    end
    rst_core_n = 1'b1;
    wait (dut.core_reset == 1'b0);
    offer_until_open();
    configure(ADDR_STAGE_ID, 32'd5);
    idle(10);

    // WRITE LATENCY
    // Edges from the input register to the macro write of a lone update.
    begin
      int bank;
      int row;
      int edges;
      flow = 300;
      bank = int'(hash_bank(FLOW_BITS'(flow), NUM_BANKS));
      row = int'(hash_row(FLOW_BITS'(flow), NUM_BANKS));
      // The write enable seen after a falling edge acts at the next rising edge.
      update(flow, 64);
      edges = 0;
      do begin
        @(negedge dut.clk_core);
        match_valid = 1'b0;
        edges++;
      end while (!(probe_write[bank] && int'(probe_write_row[bank]) == row) && edges < 20);
      $display("write latency %0d edges after the input register", edges);
      if (edges != 7) begin
        fail($sformatf("update written %0d edges after the input register", edges));
      end
      idle(10);
    end

    // BACK TO BACK ON ONE FLOW
    for (int count = 0; count < 64; count++) begin
      update(5, $urandom_range(16383));
    end
    idle(8);

    // FORWARDING DISTANCES
    for (int distance = 1; distance <= 8; distance++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        flow = $urandom_range(FLOWS_IN_RANGE - 1);
        update(flow, $urandom_range(16383));
        for (int gap = 1; gap < distance; gap++) begin
          // other rows of the same bank half of the time, so its read port stays busy
          if (repeat_count % 2 == 0) begin
            other = flow_at(int'(hash_bank(FLOW_BITS'(flow), NUM_BANKS)), (int'(hash_row(FLOW_BITS'(flow), NUM_BANKS)) + gap) % ROWS);
          end else begin
            other = flow_at((int'(hash_bank(FLOW_BITS'(flow), NUM_BANKS)) + gap) % NUM_BANKS, int'(hash_row(FLOW_BITS'(flow), NUM_BANKS)));
          end
          update(other, $urandom_range(16383));
        end
        if (repeat_count == 3) begin
          read_clear(flow);
          idle(1);
        end
        update(flow, $urandom_range(16383));
        idle(6);
      end
    end

    // COUNTER WRAPS
    // 300 packets of the largest length wrap the byte counter of one flow once.
    for (int count = 0; count < 300; count++) begin
      update(77, 16383);
      if (count % 8 == 7) begin
        idle(1);
      end
    end
    idle(20);

    // SWEEPS BESIDE UPDATES
    // Updates aim at rows around the cursors of banks 0 and 5, so every offset occurs.
    watchdog_cycles = 0;
    repeat (5 * 2300) begin
      int bank;
      int row;
      watchdog_cycles++;
      bank = ($urandom_range(1) == 0) ? 0 : 5;
      if ($urandom_range(99) < 55) begin
        if (bank == 0) begin
          row = int'(dut.g_bank[0].u_bank.u_sweeper.cursor) + $urandom_range(12) - 6;
        end else begin
          row = int'(dut.g_bank[5].u_bank.u_sweeper.cursor) + $urandom_range(12) - 6;
        end
        row = row & (ROWS - 1);
        if ($urandom_range(99) < 4) begin
          read_clear(flow_at(bank, row));
        end else begin
          update(flow_at(bank, row), $urandom_range(1, 1500));
        end
      end else begin
        idle(1);
      end
    end
    idle(20);

    // FINAL COUNTS
    drain_counts();
    for (int index = 0; index < FLOWS; index++) begin
      if (touched[index] && (host_bytes[index] != sent_bytes[index] || host_packets[index] != sent_packets[index])) begin
        fail($sformatf("flow %0d sent %0d bytes %0d packets, host has %0d bytes %0d packets", index, sent_bytes[index], sent_packets[index], host_bytes[index], host_packets[index]));
      end
    end

    // IDLE TIMEOUTS
    // Every flow still valid after its read-and-clear times out once with an age limit of 2.
    // The queue takes about 90 timeouts a pass, so the wait allows several passes of backlog.
    configure(ADDR_AGE_LIMIT, 32'd2);
    idle(14 * 2200);
    for (int index = 0; index < FLOWS; index++) begin
      if (touched[index] && clear_valid[index] && timeouts[index] != 1) begin
        fail($sformatf("flow %0d timed out %0d times", index, timeouts[index]));
      end
      if (!touched[index] && timeouts[index] != 0) begin
        fail($sformatf("untouched flow %0d timed out", index));
      end
    end

    if (status_records != 1) begin
      fail($sformatf("%0d status records after the first configuration write", status_records));
    end
    if (saturated != 0) begin
      fail("saturate flag seen");
    end

    // OVERFLOW AND CREDIT POLICY
    // A long sweep period keeps the sweeper from aging the preloaded rows during the checks.
    configure(ADDR_AGE_LIMIT, 32'd0);
    configure(ADDR_SWEEP_PERIOD, 32'd65535);
    idle(1);
    wait_pass();
    idle(200);
    errors_expected = 1'b1;
    evictions.delete();

    poke(10, make_entry(0, 1, 3, 20'hfffff, 32'hffff_fff0), '0);
    update(policy_flow(10), 100);
    idle(12);
    expect_entry("two wraps, credits", 10, make_entry(0, 1, 0, 0, 32'h54));
    expect_records("two wraps, credits", '{{KIND_BYTE_OVERFLOW, FLOW_BITS'(policy_flow(10)), 34'd0}, {KIND_PACKET_OVERFLOW, FLOW_BITS'(policy_flow(10)), 34'd0}});

    record_tready = 1'b0;
    set_credits(1);
    poke(11, make_entry(0, 1, 0, 20'hfffff, 32'hffff_fff0), '0);
    update(policy_flow(11), 100);
    idle(12);
    expect_entry("two wraps, one credit", 11, make_entry(1, 1, 0, 20'hfffff, 32'h54));
    expect_records("two wraps, one credit", '{{KIND_BYTE_OVERFLOW, FLOW_BITS'(policy_flow(11)), 34'd0}});

    poke(12, make_entry(0, 1, 0, 20'hfffff, 32'hffff_fff0), '0);
    update(policy_flow(12), 100);
    idle(12);
    expect_entry("two wraps, no credit", 12, make_entry(1, 1, 0, 20'hfffff, 32'hffff_ffff));
    expect_records("two wraps, no credit", no_records);

    poke(13, make_entry(0, 1, 0, 20'hffffe, 32'hffff_fff0), '0);
    update(policy_flow(13), 100);
    idle(12);
    expect_entry("byte wrap, no credit", 13, make_entry(1, 1, 0, 20'hfffff, 32'hffff_ffff));
    expect_records("byte wrap, no credit", no_records);

    poke(14, make_entry(0, 1, 3, 7, 1234), '0);
    read_clear(policy_flow(14));
    idle(12);
    expect_entry("read-and-clear refused", 14, make_entry(0, 1, 3, 7, 1234));
    expect_records("read-and-clear refused", no_records);

    configure(ADDR_STATUS_REQUEST, 32'd0);
    idle(12);
    expect_records("status request, no credit", no_records);

    poke(15, make_entry(0, 1, 2, 9, 999), 64'h0000_0000_0300_0000);
    update(policy_flow(15), 100);
    idle(12);
    expect_entry("update error, no credit", 15, make_entry(1, 1, 0, 1, 100));
    expect_records("update error, no credit", no_records);

    poke(16, make_entry(0, 1, 2, 9, 999), 64'h0000_0000_0000_0110);
    read_clear(policy_flow(16));
    idle(12);
    expect_entry("read-and-clear error, no credit", 16, make_entry(1, 0, 0, 0, 0));
    expect_records("read-and-clear error, no credit", no_records);

    set_credits(1);
    poke(17, make_entry(0, 1, 2, 9, 999), 64'h8000_0000_0000_0001);
    update(policy_flow(17), 100);
    idle(12);
    expect_entry("update error, one credit", 17, make_entry(0, 1, 0, 1, 100));
    expect_records("update error, one credit", '{{KIND_UNCORRECTABLE, FLOW_BITS'(policy_flow(17)), 34'(FINDER_UPDATE)}});

    set_credits(1);
    poke(18, make_entry(0, 1, 2, 9, 999), 64'h0000_0000_0000_0006);
    read_clear(policy_flow(18));
    idle(12);
    expect_entry("read-and-clear error, one credit", 18, make_entry(0, 0, 0, 0, 0));
    expect_records("read-and-clear error, one credit", '{{KIND_UNCORRECTABLE, FLOW_BITS'(policy_flow(18)), 34'(FINDER_READ_CLEAR)}});

    set_credits(2);
    poke(19, make_entry(1, 1, 5, 77, 999), 64'h0000_0000_0000_1000);
    read_clear(policy_flow(19));
    idle(12);
    expect_entry("read-and-clear", 19, make_entry(0, 1, 5, 0, 0));
    expect_records("read-and-clear", '{{KIND_CLEAR_BYTES, FLOW_BITS'(policy_flow(19)), 34'd999}, {KIND_CLEAR_PACKETS, FLOW_BITS'(policy_flow(19)), 9'd0, 3'd5, 1'b1, 1'b1, 20'd77}});

    set_credits(1);
    send(TYPE_RESERVED, 64'd0);
    idle(4);
    configure(ADDR_STATUS_REQUEST, 32'd0);
    idle(12);
    if (evictions.size() != 1 || evictions[0][47:44] != KIND_STATUS || evictions[0][15:8] != 8'd1 || evictions[0][7:0] != 8'd0) begin
      fail("status record after a reserved word");
    end
    set_credits(1);
    configure(ADDR_STATUS_REQUEST, 32'd0);
    idle(12);
    expect_records("status request after a report", '{{KIND_STATUS, FLOW_BITS'(0), 34'd0}});
    record_tready = 1'b1;
    pending_clears.delete();
    idle(200);

    // SWEEPER SCRUB AND ERROR
    sweeper_records.delete();
    poke(30, make_entry(0, 1, 1, 3, 300), 64'h0000_0100_0000_0000);
    poke(31, make_entry(0, 1, 1, 3, 300), 64'h0000_0100_0000_0800);
    poke(32, make_entry(0, 0, 4, 3, 300), 64'h0000_0000_0000_0000);
    poke(33, make_entry(0, 0, 4, 3, 300), 64'h0000_0000_0020_0000);
    configure(ADDR_SWEEP_PERIOD, 32'd2200);
    idle(1);
    wait_pass();
    idle(200);
    expect_entry("sweeper scrub", 30, make_entry(0, 1, 2, 3, 300));
    expect_entry("sweeper error", 31, make_entry(0, 0, 0, 0, 0));
    expect_entry("sweeper skips invalid", 32, make_entry(0, 0, 4, 3, 300));
    expect_entry("sweeper scrubs invalid", 33, make_entry(0, 0, 4, 3, 300));
    if (sweeper_records.size() != 1 || sweeper_records[0] !== {KIND_UNCORRECTABLE, FLOW_BITS'(policy_flow(31)), 34'(FINDER_SWEEPER)}) begin
      fail($sformatf("sweeper error record missing, %0d records", sweeper_records.size()));
    end
    errors_expected = 1'b0;

    // REPORT
    $display("forwarding hits by distance: %0d %0d %0d %0d %0d", forward_hits[1], forward_hits[2], forward_hits[3], forward_hits[4], forward_hits[5]);
    $display("sweep reads %0d, same-row update reads at offsets -5..+5: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", sweep_reads,
      cancel_offsets[-5], cancel_offsets[-4], cancel_offsets[-3], cancel_offsets[-2], cancel_offsets[-1], cancel_offsets[0],
      cancel_offsets[1], cancel_offsets[2], cancel_offsets[3], cancel_offsets[4], cancel_offsets[5]);
    $display("refused read-and-clears %0d, saturated flags %0d, status records %0d, words blocked by the reset and clear %0d", refused, saturated, status_records, blocked_words);
    begin
      int flows_touched;
      int timeout_total;
      longint unsigned packet_total;
      flows_touched = 0;
      timeout_total = 0;
      packet_total = 0;
      for (int index = 0; index < FLOWS; index++) begin
        flows_touched += touched[index];
        timeout_total += timeouts[index];
        packet_total += host_packets[index];
      end
      $display("flows touched %0d, packets counted %0d, timeouts %0d, sweep cancels seen %0d", flows_touched, packet_total, timeout_total, sweep_cancels);
      if (packet_total == 0 || timeout_total == 0) begin
        fail("nothing was counted or timed out");
      end
    end
    for (int distance = 1; distance <= 5; distance++) begin
      if (forward_hits[distance] == 0) begin
        fail($sformatf("no forwarding at distance %0d", distance));
      end
    end
    for (int offset = -5; offset <= 5; offset++) begin
      if (offset != 0 && cancel_offsets[offset] == 0) begin
        fail($sformatf("no sweep with an update read at offset %0d", offset));
      end
    end
    if (cancel_offsets[0] != 0) begin
      fail("an update and a sweep read one bank at the same edge");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(600us);
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
