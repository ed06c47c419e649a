// One counter bank with its read and write registers, ECC and sweeper.
module bank_slice
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK = 0,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       pass_start,
  input  logic [AGE_BITS-1:0]        age_limit,

  // issue stage, read at the edge after next
  input  logic                       update_read,
  input  logic [ROW_BITS-1:0]        update_row,

  // corrected word from the data register
  output logic [ENTRY_BITS-1:0]      read_entry,
  output logic                       read_uncorrectable,

  // accumulate stage result, written at the edge after next
  input  logic                       result_write,
  input  logic [BANK_BITS-1:0]       result_bank,
  input  logic [ROW_BITS-1:0]        result_row,
  input  logic [ENTRY_BITS-1:0]      result_entry,

  // timeout queue
  output logic                       sweep_req,
  output logic [RECORD_BITS-1:0]     sweep_record,
  input  logic                       sweep_grant,
  output logic                       sweep_commit,

  output logic                       clearing
);

  logic                  sweep_read;
  logic [ROW_BITS-1:0]   sweep_row;
  logic                  sweep_load;
  logic                  sweep_write;
  logic [ROW_BITS-1:0]   sweep_write_row;
  logic [ENTRY_BITS-1:0] sweep_write_entry;
  logic                  sweep_needs_grant;

  logic                  read_enable;
  logic                  read_update;
  logic [ROW_BITS-1:0]   read_row;
  logic                  read_done;
  logic [WORD_BITS-1:0]  read_word;
  logic [CHECK_BITS-1:0] read_syndrome;
  logic                  read_parity_error;
  logic [ENTRY_BITS-1:0] data_stored;
  logic [CHECK_BITS-1:0] data_syndrome;
  logic                  data_parity_error;
  logic                  read_corrected;

  logic                  write_valid;
  logic                  write_needs_grant;
  logic [ROW_BITS-1:0]   write_row;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [WORD_BITS-1:0]  write_word;
  logic                  write_enable;
  logic                  result_here;

  // READ ADDRESS REGISTER
  // Updates and read-and-clears take the port first, the sweeper gets the free cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      read_update <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= update_read || sweep_read;
      read_update <= update_read;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (update_read) begin
      read_row <= update_row;
    end else if (sweep_read) begin
      read_row <= sweep_row;
    end
  end

  // MACRO
  bank_ram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_row(read_row),
    .read_word(read_word),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_word(write_word)
  );

  // DATA REGISTER
  // The syndrome is formed beside the macro so that the select stage only corrects.
  secded_syndrome u_syndrome (
    .word(read_word),
    .syndrome(read_syndrome),
    .parity_error(read_parity_error)
  );

  always_ff @(posedge clk) begin
    if (read_done) begin
      data_stored <= secded_extract(read_word);
      data_syndrome <= read_syndrome;
      data_parity_error <= read_parity_error;
    end
  end

  secded_decode u_decode (
    .stored(data_stored),
    .syndrome(data_syndrome),
    .parity_error(data_parity_error),
    .data(read_entry),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // SWEEPER
  sweeper #(
    .NUM_BANKS(NUM_BANKS),
    .BANK(BANK)
  ) u_sweeper (
    .clk(clk),
    .reset(reset),
    .pass_start(pass_start),
    .age_limit(age_limit),
    .update_read(update_read),
    .update_row(update_row),
    .port_update(read_update),
    .port_row(read_row),
    .sweep_read(sweep_read),
    .sweep_row(sweep_row),
    .read_entry(read_entry),
    .read_corrected(read_corrected),
    .read_uncorrectable(read_uncorrectable),
    .write_load(sweep_load),
    .write_request(sweep_write),
    .write_row(sweep_write_row),
    .write_entry(sweep_write_entry),
    .write_needs_grant(sweep_needs_grant),
    .sweep_req(sweep_req),
    .sweep_record(sweep_record),
    .sweep_commit(sweep_commit),
    .clearing(clearing)
  );

  // WRITE REGISTER
  // A sweep write lands five edges after its read, in the slot that the update pipeline
  // leaves empty because the sweep had the read port, so the two never meet here.
  assign result_here = result_write && result_bank == BANK_BITS'(BANK);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_needs_grant <= 1'b0;
    end else begin
      write_valid <= result_here || sweep_write;
      write_needs_grant <= !result_here && sweep_needs_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (result_here) begin
      write_row <= result_row;
      write_entry <= result_entry;
    end else if (sweep_load) begin
      write_row <= sweep_write_row;
      write_entry <= sweep_write_entry;
    end
  end

  secded_encode u_encode (
    .data(write_entry),
    .word(write_word)
  );

  // A sweep write that needed a queue slot goes ahead only with the grant of the same edge.
  assign write_enable = write_valid && (!write_needs_grant || sweep_grant);

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(update_read && sweep_read));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(result_here && sweep_write));

endmodule
