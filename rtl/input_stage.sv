// Port register of the match-result bus.
module input_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_open,
  input  logic        match_valid,
  input  logic [1:0]  match_type,
  input  logic [7:0]  match_address,  // configuration address field of the match word
  input  logic [23:0] match_value,    // flow and length, or a configuration value
  output logic        in_valid,
  output logic [1:0]  in_type,
  output logic [23:0] in_data,
  output logic [7:0]  in_address,
  output logic        blocked_word    // a valid word arrived while the port was closed
);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= match_valid && port_open;
    end
  end

  // Words are counted during the core reset too, so this flag has no reset of its own.
  always_ff @(posedge clk) begin
    blocked_word <= match_valid && (reset || !port_open);
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      in_type <= match_type;
      in_data <= match_value;
      in_address <= match_address;
    end
  end

endmodule
