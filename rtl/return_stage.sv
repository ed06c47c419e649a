// Result history for forwarding and the eviction queue push register.
module return_stage
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS)
) (
  input  logic                       clk,
  input  logic                       reset,

  // loop register
  input  logic                       accum_write,
  input  logic [BANK_BITS-1:0]       accum_bank,
  input  logic [ROW_BITS-1:0]        accum_row,
  input  logic [ENTRY_BITS-1:0]      accum_entry,
  input  logic [1:0]                 accum_push,
  input  logic [2:0]                 accum_kind,
  input  logic [31:0]                accum_payload,
  input  logic                       accum_clear_packets,
  input  logic [24:0]                accum_packets_payload,

  // results one, two and three edges older than the loop register
  output logic [1:0]                 history_write,
  output logic [1:0][BANK_BITS-1:0]  history_bank,
  output logic [1:0][ROW_BITS-1:0]   history_row,
  output logic [2:0][ENTRY_BITS-1:0] history_entry,

  // eviction queue
  output logic [1:0]                 evict_push,
  output logic [RECORD_BITS-1:0]     evict_record0,
  output logic [RECORD_BITS-1:0]     evict_record1
);

  logic [2:0]           evict_kind;
  logic [FLOW_BITS-1:0] evict_flow;
  logic [31:0]          evict_payload;
  logic                 evict_clear_packets;
  logic [24:0]          evict_packets_payload;

  // HISTORY
  // The oldest entry needs no tag because its compare was made a stage earlier.
  always_ff @(posedge clk) begin
    if (reset) begin
      history_write <= '0;
    end else begin
      history_write <= {history_write[0], accum_write};
    end
  end

  always_ff @(posedge clk) begin
    history_bank <= {history_bank[0], accum_bank};
    history_row <= {history_row[0], accum_row};
    history_entry <= {history_entry[1:0], accum_entry};
  end

  // EVICTION PUSH
  // Only the fields that vary are registered, and the records are put together here.
  always_ff @(posedge clk) begin
    if (reset) begin
      evict_push <= 2'b00;
    end else begin
      evict_push <= accum_push;
    end
  end

  always_ff @(posedge clk) begin
    if (accum_push[0]) begin
      evict_kind <= accum_kind;
      evict_payload <= accum_payload;
      evict_clear_packets <= accum_clear_packets;
      evict_packets_payload <= accum_packets_payload;
      if (accum_kind == KIND_STATUS[2:0]) begin
        evict_flow <= '0;
      end else begin
        evict_flow <= flow_of(BANK_INDEX_BITS'(accum_bank), accum_row, NUM_BANKS);
      end
    end
  end

  assign evict_record0 = {1'b0, evict_kind, evict_flow, 2'b00, evict_payload};
  assign evict_record1 = {evict_clear_packets ? KIND_CLEAR_PACKETS : KIND_PACKET_OVERFLOW, evict_flow, 9'd0, evict_clear_packets ? evict_packets_payload : 25'd0};

endmodule
