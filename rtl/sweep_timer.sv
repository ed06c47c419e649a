// Pass timer shared by the bank sweepers.
module sweep_timer (
  input  logic        clk,
  input  logic        reset,
  input  logic        clearing,
  input  logic [15:0] sweep_period,
  output logic        pass_start
);

  logic [15:0] remaining;

  // The first pass starts as the table clear ends, then one every sweep_period cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      pass_start <= 1'b0;
    end else if (clearing) begin
      remaining <= '0;
      pass_start <= 1'b0;
    end else if (remaining == '0) begin
      remaining <= sweep_period - 16'd1;
      pass_start <= 1'b1;
    end else begin
      remaining <= remaining - 16'd1;
      pass_start <= 1'b0;
    end
  end

endmodule
