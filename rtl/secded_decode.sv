// Single-error correction and double-error detection from a precomputed syndrome.
module secded_decode
  import flow_counter_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] stored,          // data bits as read, check bits dropped
  input  logic [CHECK_BITS-1:0] syndrome,
  input  logic                  parity_error,
  output logic [ENTRY_BITS-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  // A single error in a check bit or in the overall parity bit leaves the data as read.
  for (genvar index = 0; index < ENTRY_BITS; index++) begin : g_correct
    assign data[index] = stored[index] ^ (parity_error && syndrome == CHECK_BITS'(secded_position(index)));
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != '0);

endmodule
