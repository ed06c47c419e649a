// Read and data stages of an operation, bank read mux and forwarding pre-select.
module select_stage
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // issue register
  input  logic                                 issue_update,
  input  logic                                 issue_read_clear,
  input  logic                                 issue_status,
  input  logic [BANK_BITS-1:0]                 issue_bank,
  input  logic [ROW_BITS-1:0]                  issue_row,
  input  logic [LENGTH_BITS-1:0]               issue_length,

  // corrected words from the bank data registers
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] bank_entry,
  input  logic [NUM_BANKS-1:0]                 bank_uncorrectable,

  // results still in flight, youngest first: the loop register, then the history
  input  logic                                 accum_write,
  input  logic [BANK_BITS-1:0]                 accum_bank,
  input  logic [ROW_BITS-1:0]                  accum_row,
  input  logic [ENTRY_BITS-1:0]                accum_entry,
  input  logic [1:0]                           history_write,
  input  logic [1:0][BANK_BITS-1:0]            history_bank,
  input  logic [1:0][ROW_BITS-1:0]             history_row,
  input  logic [2:0][ENTRY_BITS-1:0]           history_entry,

  // select register
  output logic                                 select_update,
  output logic                                 select_read_clear,
  output logic                                 select_status,
  output logic [BANK_BITS-1:0]                 select_bank,
  output logic [ROW_BITS-1:0]                  select_row,
  output logic [LENGTH_BITS-1:0]               select_length,
  output logic [ENTRY_BITS-1:0]                select_entry,
  output logic                                 select_uncorrectable,
  output logic                                 select_same       // same entry as the loop register
);

  logic                   read_update;
  logic                   read_read_clear;
  logic                   read_status;
  logic [BANK_BITS-1:0]   read_bank;
  logic [ROW_BITS-1:0]    read_row;
  logic [LENGTH_BITS-1:0] read_length;

  logic                   data_update;
  logic                   data_read_clear;
  logic                   data_status;
  logic [BANK_BITS-1:0]   data_bank;
  logic [ROW_BITS-1:0]    data_row;
  logic [LENGTH_BITS-1:0] data_length;
  logic [5:1]             data_hit;          // same entry as the operation this many places ahead

  logic                   read_write;
  logic                   data_write;
  logic                   select_write;
  logic [5:1]             hit;
  logic [ENTRY_BITS-1:0]  bank_word;
  logic                   bank_error;
  logic [ENTRY_BITS-1:0]  forward_word;

  // READ STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_update <= 1'b0;
      read_read_clear <= 1'b0;
      read_status <= 1'b0;
    end else begin
      read_update <= issue_update;
      read_read_clear <= issue_read_clear;
      read_status <= issue_status;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_update || issue_read_clear) begin
      read_bank <= issue_bank;
      read_row <= issue_row;
      read_length <= issue_length;
    end
  end

  // SAME-ENTRY COMPARE
  // Done a stage ahead of its use, against the operations one to five places ahead.
  assign read_write = read_update || read_read_clear;
  assign data_write = data_update || data_read_clear;
  assign select_write = select_update || select_read_clear;

  assign hit[1] = data_write && data_bank == read_bank && data_row == read_row;
  assign hit[2] = select_write && select_bank == read_bank && select_row == read_row;
  assign hit[3] = accum_write && accum_bank == read_bank && accum_row == read_row;
  assign hit[4] = history_write[0] && history_bank[0] == read_bank && history_row[0] == read_row;
  assign hit[5] = history_write[1] && history_bank[1] == read_bank && history_row[1] == read_row;

  // DATA STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      data_update <= 1'b0;
      data_read_clear <= 1'b0;
      data_status <= 1'b0;
      data_hit <= '0;
    end else begin
      data_update <= read_update;
      data_read_clear <= read_read_clear;
      data_status <= read_status;
      data_hit <= read_write ? hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_write) begin
      data_bank <= read_bank;
      data_row <= read_row;
      data_length <= read_length;
    end
  end

  // BANK READ MUX
  always_comb begin
    bank_word = '0;
    bank_error = 1'b0;
    for (int index = 0; index < NUM_BANKS; index++) begin
      if (data_bank == BANK_BITS'(index)) begin
        bank_word = bank_word | bank_entry[index];
        bank_error = bank_error | bank_uncorrectable[index];
      end
    end
  end

  // FORWARDING PRE-SELECT
  // The results two to five places ahead now sit in the loop register and the history.
  // The youngest wins, and any hit hides an error flag from the macro read.
  always_comb begin
    if (data_hit[2]) begin
      forward_word = accum_entry;
    end else if (data_hit[3]) begin
      forward_word = history_entry[0];
    end else if (data_hit[4]) begin
      forward_word = history_entry[1];
    end else if (data_hit[5]) begin
      forward_word = history_entry[2];
    end else begin
      forward_word = bank_word;
    end
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      select_update <= 1'b0;
      select_read_clear <= 1'b0;
      select_status <= 1'b0;
      select_same <= 1'b0;
      select_uncorrectable <= 1'b0;
    end else begin
      select_update <= data_update;
      select_read_clear <= data_read_clear;
      select_status <= data_status;
      select_same <= data_hit[1];
      select_uncorrectable <= data_write && bank_error && data_hit == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      select_bank <= data_bank;
      select_row <= data_row;
      select_length <= data_length;
    end
  end

  // The entry register has no enable, to keep a mux off the bank read path.
  always_ff @(posedge clk) begin
    select_entry <= forward_word;
  end

endmodule
