// Hamming(63,57) encoder with an overall parity bit.
module secded_encode
  import flow_counter_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] data,
  output logic [WORD_BITS-1:0]  word
);

  logic [WORD_BITS-1:0] placed;
  logic [CHECK_BITS-1:0] check;
  logic parity;

  assign placed = secded_place(data);

  for (genvar index = 0; index < CHECK_BITS; index++) begin : g_check
    assign check[index] = ^(placed & secded_check_mask(index));
  end

  assign parity = ^(placed & secded_parity_mask());

  // CODEWORD
  always_comb begin
    word = placed;
    for (int index = 0; index < CHECK_BITS; index++) begin
      word[1 << index] = check[index];
    end
    word[0] = parity;
  end

endmodule
