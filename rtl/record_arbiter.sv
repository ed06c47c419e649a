// Round-robin merge of the two record queues into stream words.
module record_arbiter
  import flow_counter_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [STAGE_ID_BITS-1:0] stage_id,
  input  logic                     evict_valid,
  input  logic [RECORD_BITS-1:0]   evict_record,
  output logic                     evict_ready,
  input  logic                     timeout_valid,
  input  logic [RECORD_BITS-1:0]   timeout_record,
  output logic                     timeout_ready,
  output logic                     fifo_write,
  output logic [WORD_BITS-1:0]     fifo_word,
  input  logic                     fifo_ready
);

  logic                     last_timeout;  // timeout queue served last
  logic                     pick_timeout;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic [1:0]               source;
  logic [RECORD_BITS-1:0]   record;

  // CHOICE
  assign pick_timeout = timeout_valid & (~evict_valid | ~last_timeout);
  assign fifo_write = fifo_ready & (evict_valid | timeout_valid);
  assign evict_ready = fifo_ready & ~pick_timeout;
  assign timeout_ready = fifo_ready & pick_timeout;

  // WORD
  assign source = pick_timeout ? SOURCE_TIMEOUT : SOURCE_EVICTION;
  assign record = pick_timeout ? timeout_record : evict_record;
  assign fifo_word = {stage_id, source, sequence_number, record};

  always_ff @(posedge clk) begin
    if (reset) begin
      last_timeout <= 1'b0;
      sequence_number <= '0;
    end else if (fifo_write) begin
      last_timeout <= pick_timeout;
      sequence_number <= sequence_number + 1'b1;
    end
  end

endmodule
