// Merge of the switch's two gated clocks and the scan clock into the core clock root.
module clock_merge (
  input  logic gated_hi_n,
  input  logic gated_lo_n,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_gated_n;

  // TEST CLOCK GATE
  NAND2x1_ASAP7_75t_SL u_test_gate (
    .A(clk_test),
    .B(test_mode),
    .Y(test_gated_n)
  );

  // MERGE
  // Every input idles high, so each one passes its low pulses as high pulses. The merge
  // drives the clock tree's root through one buffer that the layout puts beside it.
  NAND3x2_ASAP7_75t_SL u_cell (
    .A(gated_hi_n),
    .B(gated_lo_n),
    .C(test_gated_n),
    .Y(clk_out)
  );

endmodule
