// Functional models of the kit cells that the RTL wrappers instantiate.

// CLOCK GATE
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// INVERTER
module INVx1_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule

// AND-OR 2-2
module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// LATCH, OPEN WHILE THE CLOCK IS LOW
module DLLx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

// NAND2
module NAND2x1_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = ~(A & B);

endmodule

// NAND3
module NAND3x2_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = ~(A & B & C);

endmodule

module NAND3x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = ~(A & B & C);

endmodule
