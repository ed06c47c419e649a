// Clock switch gate with a held enable and an output that pulses low.
module switch_gate (
  input  logic clk,
  input  logic enable,
  input  logic allow,      // 0 holds the output high at once, whatever the enable
  output logic gated_clk_n
);

  logic enable_held;

  // ENABLE LATCH
  // Open while the clock is low, so the enable is held through every high phase.
  DLLx1_ASAP7_75t_SL u_latch (
    .CLK(clk),
    .D(enable),
    .Q(enable_held)
  );

  // GATE
  // The clock takes the A input of a NAND3, as it does in the merge behind it. Each edge
  // then passes one rising and one falling output through the pair, whose cells and loads
  // are chosen so that the rise and fall times add up to the same delay.
  NAND3x2_ASAP7_75t_L u_nand (
    .A(clk),
    .B(enable_held),
    .C(allow),
    .Y(gated_clk_n)
  );

endmodule
