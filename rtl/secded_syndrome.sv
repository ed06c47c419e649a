// Syndrome and overall parity of a stored word.
module secded_syndrome
  import flow_counter_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [CHECK_BITS-1:0] syndrome,
  output logic                  parity_error
);

  for (genvar index = 0; index < CHECK_BITS; index++) begin : g_syndrome
    assign syndrome[index] = ^(word & secded_check_mask(index));
  end

  assign parity_error = ^word;

endmodule
