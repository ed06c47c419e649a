// Configuration registers and the drop counters reported in status records.
module config_registers
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     config_write,
  input  logic [7:0]               config_address,
  input  logic [15:0]              config_value,
  output logic                     first_config,

  output logic [STAGE_ID_BITS-1:0] stage_id,
  output logic [15:0]              sweep_period,
  output logic [AGE_BITS-1:0]      age_limit,

  input  logic                     blocked_word,
  input  logic                     fifo_clearing,    // both domains in reset
  input  logic                     reserved_word,
  input  logic                     range_word,       // never set with eight banks or more
  input  logic                     refused_read_clear,
  input  logic                     status_taken,     // counts go out in a status record at this edge
  output logic [31:0]              status_counts
);

  logic [7:0] blocked_count;
  logic [7:0] reserved_count;
  logic [7:0] range_count;
  logic [7:0] refused_count;
  logic       reset_delayed;
  logic       blocked_restart;
  logic [2:0] reserved_late;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      first_config <= 1'b1;
      stage_id <= '0;
      sweep_period <= 16'(MIN_SWEEP_PERIOD);
      age_limit <= '0;
    end else if (config_write) begin
      first_config <= 1'b0;
      case (config_address)
        ADDR_STAGE_ID: begin
          stage_id <= config_value[STAGE_ID_BITS-1:0];
        end
        ADDR_SWEEP_PERIOD: begin
          if (config_value < 16'(MIN_SWEEP_PERIOD)) begin
            sweep_period <= 16'(MIN_SWEEP_PERIOD);
          end else begin
            sweep_period <= config_value;
          end
        end
        ADDR_AGE_LIMIT: begin
          age_limit <= config_value[AGE_BITS-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // DROP COUNTERS
  // A count taken by a status record restarts from the event of the same edge, if any.
  function automatic logic [7:0] next_count(input logic [7:0] count, input logic clear, input logic increment);
    logic [7:0] base;
    base = clear ? 8'd0 : count;
    if (increment && base != 8'hff) begin
      return base + 8'd1;
    end
    return base;
  endfunction

  // Dropped words are seen at the issue stage, three edges before a status request in
  // the same slot reaches accumulate. They are delayed to that edge, so that a record
  // holds exactly the words that came before its request.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_late <= '0;
    end else begin
      reserved_late <= {reserved_late[1:0], reserved_word};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_count <= '0;
      refused_count <= '0;
    end else begin
      reserved_count <= next_count(reserved_count, status_taken, reserved_late[2]);
      refused_count <= next_count(refused_count, status_taken, refused_read_clear);
    end
  end

  // BLOCKED WORDS
  // The count runs on through the core reset and restarts at the first edge that sees it.
  // It is also held at zero while both domains are in reset, because the edge detect
  // powers up in an unknown state and a power-up always holds both resets.
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  assign blocked_restart = reset && (!reset_delayed || fifo_clearing);

  always_ff @(posedge clk) begin
    if (blocked_restart) begin
      blocked_count <= '0;
    end else begin
      blocked_count <= next_count(blocked_count, status_taken, blocked_word);
    end
  end

  // Eight banks or more hold every flow index, so nothing is out of range.
  if (ROWS * NUM_BANKS >= (1 << FLOW_BITS)) begin : g_no_range
    assign range_count = '0;
  end else begin : g_range
    logic [2:0] range_late;

    always_ff @(posedge clk) begin
      if (reset) begin
        range_late <= '0;
        range_count <= '0;
      end else begin
        range_late <= {range_late[1:0], range_word};
        range_count <= next_count(range_count, status_taken, range_late[2]);
      end
    end
  end

  assign status_counts = {refused_count, range_count, reserved_count, blocked_count};

endmodule
