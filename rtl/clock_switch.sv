// Glitch-free switch between clk_hi and clk_lo.
module clock_switch (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic rate_select,  // asynchronous, 1 selects clk_lo
  input  logic test_mode,    // static, 1 shuts both gates
  output logic gated_hi_n,
  output logic gated_lo_n
);

  logic enable_hi;
  logic enable_lo;
  logic functional_mode;

  // ENABLE SYNCHRONIZERS
  // Each side asks only while the other side's enable is low. There is no reset, because
  // rate_select is part of both requests and the pair settles from any state within three
  // cycles of each clock. Both gates can run together for those cycles after power-up,
  // while the core is still held in reset.
  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell_hi (
    .clk(clk_hi),
    .data_in(~rate_select & ~enable_lo),
    .data_out(enable_hi)
  );

  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell_lo (
    .clk(clk_lo),
    .data_in(rate_select & ~enable_hi),
    .data_out(enable_lo)
  );

  // GATES
  // The gate latches hold the enable through the high phase, so every pulse that leaves
  // is a whole source pulse.
  INVx1_ASAP7_75t_SL u_invert (
    .A(test_mode),
    .Y(functional_mode)
  );

  switch_gate u_gate_hi (
    .clk(clk_hi),
    .enable(enable_hi),
    .allow(functional_mode),
    .gated_clk_n(gated_hi_n)
  );

  switch_gate u_gate_lo (
    .clk(clk_lo),
    .enable(enable_lo),
    .allow(functional_mode),
    .gated_clk_n(gated_lo_n)
  );

endmodule
