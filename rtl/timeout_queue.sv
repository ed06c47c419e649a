// Timeout record queue shared by the bank sweepers.
module timeout_queue
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [NUM_BANKS-1:0]                  sweep_req,
  input  logic [NUM_BANKS-1:0][RECORD_BITS-1:0] sweep_record,
  output logic [NUM_BANKS-1:0]                  sweep_grant,
  input  logic [NUM_BANKS-1:0]                  sweep_commit,
  output logic                                  out_valid,
  output logic [RECORD_BITS-1:0]                out_record,
  input  logic                                  out_ready
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  logic [ADDRESS_BITS-1:0]        write_address;
  logic [ADDRESS_BITS-1:0]        read_address;
  logic [ADDRESS_BITS:0]          count;
  logic [TIMEOUT_STORED_BITS-1:0] granted_record;
  logic [BANK_BITS-1:0]           last_bank;
  logic [BANK_BITS-1:0]           winner;
  logic                           winner_found;
  logic                           slot_free;
  logic                           write_enable;
  logic                           pop;
  logic [TIMEOUT_STORED_BITS-1:0] storage [QUEUE_DEPTH];

  // ROUND ROBIN
  // Lowest requester above the last winner, else the lowest requester.
  always_comb begin
    logic [NUM_BANKS-1:0] above;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      above[bank] = sweep_req[bank] && bank > int'(last_bank);
    end
    winner_found = |sweep_req;
    winner = '0;
    for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
      if (sweep_req[bank]) begin
        winner = BANK_BITS'(bank);
      end
    end
    if (|above) begin
      for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
        if (above[bank]) begin
          winner = BANK_BITS'(bank);
        end
      end
    end
  end

  // A grant still waiting for its commit holds a slot, so the queue can't be overrun at t+5.
  assign slot_free = int'(count) + int'(|sweep_grant) < QUEUE_DEPTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_grant <= '0;
      last_bank <= '0;
    end else begin
      sweep_grant <= '0;
      if (winner_found && slot_free) begin
        sweep_grant[winner] <= 1'b1;
        last_bank <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (winner_found && slot_free) begin
      granted_record <= timeout_store(sweep_record[winner]);
    end
  end

  // STORAGE
  assign write_enable = |(sweep_grant & sweep_commit);
  assign pop = out_valid & out_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                           entry_clk;
    logic [TIMEOUT_STORED_BITS-1:0] word;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_enable & (write_address == ADDRESS_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= granted_record;
    end

    assign storage[entry] = word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
    end else begin
      write_address <= write_address + ADDRESS_BITS'(write_enable);
      read_address <= read_address + ADDRESS_BITS'(pop);
      count <= count + (ADDRESS_BITS + 1)'(write_enable) - (ADDRESS_BITS + 1)'(pop);
    end
  end

  // OUTPUT
  assign out_valid = count != '0;
  assign out_record = timeout_load(storage[read_address]);

  // ASSERTIONS
  one_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (sweep_grant & (sweep_grant - 1'b1)) == '0);
  grant_requested: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (sweep_grant & ~$past(sweep_req)) == '0);
  no_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    int'(count) + int'(write_enable) <= QUEUE_DEPTH + int'(pop));
  stored_form: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !winner_found || timeout_load(timeout_store(sweep_record[winner])) == sweep_record[winner]);

endmodule
