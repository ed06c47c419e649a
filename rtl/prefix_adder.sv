// Kogge-Stone adder with carry in and carry out.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0]   carry_generate;
  logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;  // the last level needs none
  logic [WIDTH-1:0]             half_sum;
  logic [WIDTH:0]               carry;

  // BIT TERMS
  // The carry in is folded into bit 0, so the tree needs no extra column.
  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_combine
        assign carry_generate[level][position] = carry_generate[level-1][position] | (carry_propagate[level-1][position] & carry_generate[level-1][position-SPAN]);
      end else begin : g_pass
        assign carry_generate[level][position] = carry_generate[level-1][position];
      end
      if (level < LEVELS && position >= SPAN) begin : g_propagate
        assign carry_propagate[level][position] = carry_propagate[level-1][position] & carry_propagate[level-1][position-SPAN];
      end else if (level < LEVELS) begin : g_propagate_pass
        assign carry_propagate[level][position] = carry_propagate[level-1][position];
      end
    end
  end

  // SUM
  assign carry = {carry_generate[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
