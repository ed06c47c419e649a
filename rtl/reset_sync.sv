// Reset synchronizer with both assertion and release taken on the tree clock.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,  // asynchronous, active low
  output logic reset_out    // active high, registered
);

  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell (
    .clk(clk),
    .data_in(~reset_in_n),
    .data_out(reset_out)
  );

endmodule
