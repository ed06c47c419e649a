// AXI4-Stream output register on the DMA clock.
module stream_output
  import flow_counter_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 fifo_valid,
  input  logic [WORD_BITS-1:0] fifo_data,
  output logic                 fifo_accept,
  output logic [WORD_BITS-1:0] record_tdata,
  output logic                 record_tvalid,
  input  logic                 record_tready
);

  logic                        output_valid;
  logic [WORD_STORED_BITS-1:0] output_data;

  // No reset here. The register reloads the FIFO head every cycle and the head moves only
  // on an accepted transfer, so the word held through a DMA reset is presented again in the
  // first cycle after it.
  always_ff @(posedge clk) begin
    output_valid <= fifo_valid;
    output_data <= word_store(fifo_data);
  end

  assign record_tvalid = output_valid & ~reset;
  assign record_tdata = word_load(output_data) & {WORD_BITS{record_tvalid}};
  assign fifo_accept = record_tvalid & record_tready;

  // ASSERTIONS
  // The sampled reset in the property covers a one-cycle reset, which disable iff misses
  // because it reads the reset after the edge.
  stable_data: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !$past(record_tvalid & ~record_tready) || reset
    || record_tvalid && record_tdata == $past(record_tdata));

endmodule
