// Asynchronous FIFO from the core clock to the DMA clock.
module async_fifo
  import flow_counter_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_reset,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic [WORD_BITS-1:0] write_data,
  output logic                 write_ready,
  output logic                 write_clearing,  // both domains seen in reset
  input  logic                 read_clk,
  input  logic                 read_reset,
  output logic                 read_valid,      // head after this cycle's accept
  output logic [WORD_BITS-1:0] read_data,       // zero when read_valid is low
  input  logic                 read_accept
);

  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int HOLD_CYCLES = 16;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // WRITE SIDE STATE
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_seen;   // Gray
  logic [4:0]              hold_count;
  logic                    clear_request_seen;
  logic                    clear_accept;
  logic                    write_blocked;
  logic                    full;
  logic                    write_accept;

  // READ SIDE STATE
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_seen;  // Gray
  logic                    core_reset_seen;
  logic                    clear_accept_seen;
  logic                    clear_request;
  logic                    clear_wait;
  logic                    read_blocked;

  logic [WORD_STORED_BITS-1:0] storage [FIFO_DEPTH];

  // CLEAR HANDSHAKE, READ SIDE
  // The read side alone starts a clear, and only from inside its own reset, so a clear
  // never withdraws a presented word. The request is a level held until the write side
  // answers, so both pointers are zeroed or neither.
  always_ff @(posedge read_clk) begin
    clear_request <= (read_reset & core_reset_seen) | (clear_request & ~clear_accept_seen);
    clear_wait <= (clear_request | clear_wait) & clear_accept_seen;
  end

  // A DMA reset alone does not block, so the head is presented again in the first cycle
  // after it. The clear's own start condition blocks in the same cycle that starts it.
  assign read_blocked = (read_reset & core_reset_seen) | clear_request | clear_wait;

  // CLEAR HANDSHAKE, WRITE SIDE
  always_ff @(posedge write_clk) begin
    clear_accept <= clear_request_seen;
  end

  // Writes wait 16 cycles after a core reset. The read side may still see that reset for
  // up to 10 ns and start a clear, which would drop a word written in that time.
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      hold_count <= 5'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // WRITE POINTER
  assign write_blocked = write_reset | (hold_count != '0) | clear_request_seen | clear_accept;
  assign full = write_pointer_gray == {~read_pointer_seen[POINTER_BITS-1:POINTER_BITS-2],
                                       read_pointer_seen[POINTER_BITS-3:0]};
  assign write_ready = ~write_blocked & ~full;
  assign write_accept = write_enable & write_ready;
  assign write_clearing = clear_request_seen;

  always_ff @(posedge write_clk) begin
    if (clear_request_seen) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_pointer_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                        entry_clk;
    logic [WORD_STORED_BITS-1:0] word;

    clock_gate u_clock_gate (
      .clk(write_clk),
      .enable(write_accept & (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= word_store(write_data);
    end

    assign storage[entry] = word;
  end

  // READ POINTER
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_accept);

  always_ff @(posedge read_clk) begin
    if (clear_request) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= to_gray(read_pointer_next);
    end
  end

  assign read_valid = ~read_blocked & (to_gray(read_pointer_next) != write_pointer_seen);
  assign read_data = read_valid ? word_load(storage[read_pointer_next[ADDRESS_BITS-1:0]]) : '0;

  // SYNCHRONIZERS
  sync_cell #(
    .STAGES(2),
    .WIDTH(POINTER_BITS)
  ) u_sync_cell_read_pointer (
    .clk(write_clk),
    .data_in(read_pointer_gray),
    .data_out(read_pointer_seen)
  );

  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell_clear_request (
    .clk(write_clk),
    .data_in(clear_request),
    .data_out(clear_request_seen)
  );

  sync_cell #(
    .STAGES(2),
    .WIDTH(POINTER_BITS)
  ) u_sync_cell_write_pointer (
    .clk(read_clk),
    .data_in(write_pointer_gray),
    .data_out(write_pointer_seen)
  );

  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell_core_reset (
    .clk(read_clk),
    .data_in(write_reset),
    .data_out(core_reset_seen)
  );

  sync_cell #(
    .STAGES(2),
    .WIDTH(1)
  ) u_sync_cell_clear_accept (
    .clk(read_clk),
    .data_in(clear_accept),
    .data_out(clear_accept_seen)
  );

  // ASSERTIONS
  write_when_ready: assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0)
    !write_enable || write_ready);
  stored_form: assert property (@(posedge write_clk) disable iff (write_reset !== 1'b0)
    !write_accept || word_load(word_store(write_data)) == write_data);
  accept_when_open: assert property (@(posedge read_clk) disable iff (read_reset !== 1'b0)
    !read_accept || !read_blocked);

endmodule
