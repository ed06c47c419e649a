// Counter bank memory behind the register-file macro.
module bank_ram
  import flow_counter_pkg::*;
(
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 write_enable,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WORD_BITS-1:0] write_word
);

  // Supply pins are left to the layout, which connects them from the LEF.
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_row),
    .rdata_out(read_word),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_row),
    .wdata_in(write_word),
    .wmask_in({WORD_BITS{1'b1}})
  );

endmodule
