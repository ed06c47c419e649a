// Eviction record queue taking up to two records a cycle.
module eviction_queue
  import flow_counter_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             push,          // bit 1 only with bit 0
  input  logic [RECORD_BITS-1:0] push_record0,  // older of the two
  input  logic [RECORD_BITS-1:0] push_record1,
  output logic                   out_valid,
  output logic [RECORD_BITS-1:0] out_record,
  input  logic                   out_ready,
  output logic                   evict_pop      // credit return, one cycle after the pop
);

  localparam int ADDRESS_BITS = $clog2(QUEUE_DEPTH);

  logic [ADDRESS_BITS-1:0]         write_address;
  logic [ADDRESS_BITS-1:0]         second_address;
  logic [ADDRESS_BITS-1:0]         read_address;
  logic [ADDRESS_BITS:0]           count;
  logic [1:0]                      push_count;
  logic                            pop;
  logic [EVICTION_STORED_BITS-1:0] storage [QUEUE_DEPTH];

  assign second_address = write_address + 1'b1;
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign pop = out_valid & out_ready;

  // STORAGE
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                            take_first;
    logic                            take_second;
    logic                            entry_clk;
    logic [EVICTION_STORED_BITS-1:0] word;

    assign take_first = push[0] & (write_address == ADDRESS_BITS'(entry));
    assign take_second = push[1] & (second_address == ADDRESS_BITS'(entry));

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(take_first | take_second),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= eviction_store(take_first ? push_record0 : push_record1);
    end

    assign storage[entry] = word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      evict_pop <= 1'b0;
    end else begin
      write_address <= write_address + ADDRESS_BITS'(push_count);
      read_address <= read_address + ADDRESS_BITS'(pop);
      count <= count + (ADDRESS_BITS + 1)'(push_count) - (ADDRESS_BITS + 1)'(pop);
      evict_pop <= pop;
    end
  end

  // OUTPUT
  assign out_valid = count != '0;
  assign out_record = eviction_load(storage[read_address]);

  // ASSERTIONS
  push_order: assert property (@(posedge clk) disable iff (reset !== 1'b0) !push[1] || push[0]);
  no_overrun: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    int'(count) + int'(push_count) <= QUEUE_DEPTH + int'(pop));
  stored_form: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (!push[0] || eviction_load(eviction_store(push_record0)) == push_record0)
    && (!push[1] || eviction_load(eviction_store(push_record1)) == push_record1));

endmodule
