// Per-bank sweeper: table clear, aging, scrubbing and idle timeouts.
module sweeper
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   pass_start,
  input  logic [AGE_BITS-1:0]    age_limit,

  // read port of the bank
  input  logic                   update_read,       // issue stage takes the port at the next edge
  input  logic [ROW_BITS-1:0]    update_row,
  input  logic                   port_update,       // the read address register holds an update read
  input  logic [ROW_BITS-1:0]    port_row,
  output logic                   sweep_read,        // port free and a sweep wants it
  output logic [ROW_BITS-1:0]    sweep_row,

  // corrected word from the data register
  input  logic [ENTRY_BITS-1:0]  read_entry,
  input  logic                   read_corrected,
  input  logic                   read_uncorrectable,

  // write port of the bank
  output logic                   write_load,        // write register takes row and entry
  output logic                   write_request,     // and the write goes ahead
  output logic [ROW_BITS-1:0]    write_row,
  output logic [ENTRY_BITS-1:0]  write_entry,
  output logic                   write_needs_grant,

  // timeout queue
  output logic                   sweep_req,
  output logic [RECORD_BITS-1:0] sweep_record,
  output logic                   sweep_commit,

  output logic                   clearing
);

  localparam int HISTORY = 4;

  logic [ROW_BITS-1:0] cursor;
  logic active;
  logic pass_pending;

  // update reads two to five edges before the read now in the port register
  logic [HISTORY-1:0]               history_valid;
  logic [HISTORY-1:0][ROW_BITS-1:0] history_row;

  // sweep operations, one stage for each edge from the port register on
  logic                  port_valid;
  logic                  port_cancel;
  logic                  read_valid;
  logic [ROW_BITS-1:0]   read_row;
  logic                  read_cancel;
  logic                  data_valid;
  logic [ROW_BITS-1:0]   data_row;
  logic                  data_cancel;
  logic                  check_valid;
  logic [ROW_BITS-1:0]   check_row;
  logic                  check_cancel;
  logic [ENTRY_BITS-1:0] check_entry;
  logic                  check_corrected;
  logic                  check_uncorrectable;
  logic                  decide_write;
  logic [ROW_BITS-1:0]   decide_row;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic                  decide_needs_record;
  logic                  decide_error;        // uncorrectable record, else a timeout
  logic [AGE_BITS-1:0]   decide_age;
  logic [FLOW_BITS-1:0]  decide_flow;

  logic early_hit;
  logic port_hit;
  logic read_hit;
  logic data_hit;
  logic check_hit;
  logic decide_hit;

  logic [AGE_BITS-1:0]   old_age;
  logic [AGE_BITS-1:0]   new_age;
  logic                  timeout;
  logic [ENTRY_BITS-1:0] new_entry;

  // PASS CONTROL
  // A pass start that finds the previous pass still running is kept and taken when it ends.
  assign sweep_read = !clearing && active && !update_read;
  assign sweep_row = cursor;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      cursor <= '0;
      active <= 1'b0;
      pass_pending <= 1'b0;
    end else if (clearing) begin
      cursor <= cursor + 1'b1;
      if (cursor == ROW_BITS'(ROWS - 1)) begin
        clearing <= 1'b0;
      end
    end else begin
      if (sweep_read) begin
        cursor <= cursor + 1'b1;
      end
      if (sweep_read && cursor == ROW_BITS'(ROWS - 1)) begin
        active <= pass_pending || pass_start;
        pass_pending <= 1'b0;
      end else if (pass_start) begin
        active <= 1'b1;
        pass_pending <= active;
      end
    end
  end

  // UPDATE READ HISTORY
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], port_update};
    end
  end

  always_ff @(posedge clk) begin
    history_row <= {history_row[HISTORY-2:0], port_row};
  end

  // CANCEL COMPARES
  // The early side takes update reads one to five edges before the sweep read, from the
  // port register and its history. The late side compares every sweep stage with the
  // issue stage's next read, so a read five edges after the sweep read is seen before
  // the commit edge.
  always_comb begin
    early_hit = port_update && port_row == cursor;
    for (int index = 0; index < HISTORY; index++) begin
      early_hit = early_hit || (history_valid[index] && history_row[index] == cursor);
    end
  end

  assign port_hit = update_read && update_row == port_row;
  assign read_hit = update_read && update_row == read_row;
  assign data_hit = update_read && update_row == data_row;
  assign check_hit = update_read && update_row == check_row;
  assign decide_hit = update_read && update_row == decide_row;

  // SWEEP PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      check_valid <= 1'b0;
      decide_write <= 1'b0;
      decide_needs_record <= 1'b0;
    end else begin
      port_valid <= sweep_read;
      read_valid <= port_valid;
      data_valid <= read_valid;
      check_valid <= data_valid;
      decide_write <= check_valid && !check_cancel && !check_hit && (check_entry[VALID_BIT] || check_corrected || check_uncorrectable);
      decide_needs_record <= check_valid && !check_cancel && !check_hit && (timeout || check_uncorrectable);
    end
  end

  always_ff @(posedge clk) begin
    port_cancel <= early_hit;
    read_row <= port_row;
    read_cancel <= port_cancel || port_hit;
    data_row <= read_row;
    data_cancel <= read_cancel || read_hit;
    check_row <= data_row;
    check_cancel <= data_cancel || data_hit;
    check_entry <= read_entry;
    check_corrected <= read_corrected;
    check_uncorrectable <= read_uncorrectable;
    decide_row <= check_row;
    decide_entry <= new_entry;
    decide_error <= check_uncorrectable;
    decide_age <= new_age;
  end

  // AGING DECISION
  assign old_age = check_entry[AGE_LSB +: AGE_BITS];
  assign new_age = (old_age == '1) ? old_age : old_age + 1'b1;
  assign timeout = check_entry[VALID_BIT] && age_limit != '0 && new_age >= age_limit;

  always_comb begin
    new_entry = check_entry;
    if (check_uncorrectable) begin
      new_entry = '0;
    end else if (check_entry[VALID_BIT]) begin
      new_entry[AGE_LSB +: AGE_BITS] = new_age;
      new_entry[VALID_BIT] = !timeout;
    end
  end

  // QUEUE HANDSHAKE
  // The request goes out before the last late compare, and the commit one edge later
  // withdraws it if an update read of the row five edges after the sweep read turned up.
  assign sweep_req = decide_needs_record;
  assign decide_flow = flow_of(BANK_INDEX_BITS'(BANK), decide_row, NUM_BANKS);

  always_comb begin
    if (decide_error) begin
      sweep_record = {KIND_UNCORRECTABLE, decide_flow, PAYLOAD_BITS'(FINDER_SWEEPER)};
    end else begin
      sweep_record = {KIND_IDLE_TIMEOUT, decide_flow, PAYLOAD_BITS'(decide_age)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_commit <= 1'b0;
    end else begin
      sweep_commit <= decide_needs_record && !decide_hit;
    end
  end

  // WRITE REQUEST
  // The row and entry load without the last compare, which only withdraws the write.
  // The table clear writes a zero entry, whose codeword is all zeros.
  assign write_load = clearing || decide_write;
  assign write_request = clearing || (decide_write && !decide_hit);
  assign write_row = clearing ? cursor : decide_row;
  assign write_entry = clearing ? '0 : decide_entry;
  assign write_needs_grant = !clearing && decide_needs_record;

endmodule
