// Decode and hash of the match word, and the bank read requests.
module issue_stage
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         in_valid,
  input  logic [1:0]                   in_type,
  input  logic [23:0]                  in_data,
  input  logic [7:0]                   in_address,
  input  logic                         first_config,     // no configuration write since reset

  // bank read ports, registered in the banks
  output logic [NUM_BANKS-1:0]         update_read,
  output logic [ROW_BITS-1:0]          update_row,

  // configuration registers, written at this edge
  output logic                         config_write,
  output logic [7:0]                   config_address,
  output logic [15:0]                  config_value,     // no register is wider

  // drop counts
  output logic                         reserved_word,
  output logic                         range_word,

  // operation entering the pipeline
  output logic                         issue_update,
  output logic                         issue_read_clear,
  output logic                         issue_status,
  output logic [$clog2(NUM_BANKS)-1:0] issue_bank,
  output logic [ROW_BITS-1:0]          issue_row,
  output logic [LENGTH_BITS-1:0]       issue_length
);

  logic [FLOW_BITS-1:0] flow;
  logic [BANK_INDEX_BITS-1:0] bank;
  logic in_range;
  logic update;
  logic read_clear;
  logic status;

  // DECODE
  assign flow = in_data[FLOW_BITS-1:0];
  assign bank = hash_bank(flow, NUM_BANKS);
  assign update_row = hash_row(flow, NUM_BANKS);
  assign in_range = NUM_BANKS == 8 || 32'(flow) < ROWS * NUM_BANKS;

  assign update = in_valid && in_type == TYPE_UPDATE && in_range;
  assign read_clear = in_valid && in_type == TYPE_READ_CLEAR && in_range;
  assign config_write = in_valid && in_type == TYPE_CONFIG;
  assign config_address = in_address;
  assign config_value = in_data[15:0];
  assign status = config_write && (first_config || config_address == ADDR_STATUS_REQUEST);

  assign reserved_word = in_valid && in_type == TYPE_RESERVED;
  assign range_word = in_valid && !in_range && (in_type == TYPE_UPDATE || in_type == TYPE_READ_CLEAR);

  for (genvar index = 0; index < NUM_BANKS; index++) begin : g_read
    assign update_read[index] = (update || read_clear) && bank == BANK_INDEX_BITS'(index);
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_update <= 1'b0;
      issue_read_clear <= 1'b0;
      issue_status <= 1'b0;
    end else begin
      issue_update <= update;
      issue_read_clear <= read_clear;
      issue_status <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (update || read_clear) begin
      issue_bank <= bank[$clog2(NUM_BANKS)-1:0];
      issue_row <= update_row;
      issue_length <= in_data[FLOW_BITS +: LENGTH_BITS];
    end
  end

endmodule
