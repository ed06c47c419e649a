// Test clock mux built from kit cells so synthesis keeps its structure.
module clock_mux #(
  parameter int FUNCTIONAL_CLOCKS = 1  // 1 or 2, two are ORed inside the same cell
) (
  input  logic [FUNCTIONAL_CLOCKS-1:0] clk_functional,
  input  logic                         clk_test,
  input  logic                         test_mode,
  output logic                         clk_out
);

  logic functional_mode;

  INVx1_ASAP7_75t_SL u_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  // CELL CHOICE
  if (FUNCTIONAL_CLOCKS == 2) begin : g_merged
    AO222x2_ASAP7_75t_SL u_cell (
      .A1(clk_functional[0]),
      .A2(functional_mode),
      .B1(clk_functional[1]),
      .B2(functional_mode),
      .C1(clk_test),
      .C2(test_mode),
      .Y(clk_out)
    );
  end else begin : g_single
    AO22x2_ASAP7_75t_SL u_cell (
      .A1(clk_functional[0]),
      .A2(functional_mode),
      .B1(clk_test),
      .B2(test_mode),
      .Y(clk_out)
    );
  end

endmodule
