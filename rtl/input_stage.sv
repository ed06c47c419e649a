// Port register of the match-result bus.
module input_stage
  import flow_counter_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_open,
  input  logic                 match_valid,
  input  logic [1:0]           match_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0] match_data,     // bits 63:40 and 31:24 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 in_valid,
  output logic [1:0]           in_type,
  output logic [23:0]          in_data,        // flow and length, or a configuration value
  output logic [7:0]           in_address,     // configuration address
  output logic                 blocked_word    // a valid word arrived during the table clear
);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      blocked_word <= 1'b0;
    end else begin
      in_valid <= match_valid && port_open;
      blocked_word <= match_valid && !port_open;
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      in_type <= match_type;
      in_data <= match_data[23:0];
      in_address <= match_data[39:32];
    end
  end

endmodule
