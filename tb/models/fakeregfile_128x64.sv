`timescale 1ns/1ps

package fakeregfile_inject_pkg;

  // Requests from the testbench, applied by every macro instance at its next falling wclk
  int unsigned request_count = 0;
  int unsigned reported_count = 0;
  bit plusargs_taken = 1'b0;
  logic [6:0] request_row [256];
  logic [63:0] request_bits [256];
  bit request_preload [256];           // a codeword, so no error and no TRACE INJECT line

  function automatic void request(logic [6:0] row, logic [63:0] bits, bit preload = 1'b0);
    request_row[request_count % 256] = row;
    request_bits[request_count % 256] = bits;
    request_preload[request_count % 256] = preload;
    request_count++;
  endfunction

endpackage

package fakeregfile_log_pkg;

  // Writes of every instance, kept in a ring for the testbench's write timing check. A
  // testbench that does not read it loses nothing.
  localparam int WRITE_LOG = 1024;
  longint unsigned write_count = 0;
  real write_ns [WRITE_LOG];
  int write_bank [WRITE_LOG];
  logic [6:0] write_row [WRITE_LOG];
  logic [63:0] write_word [WRITE_LOG];

  function automatic void log_write(real at_ns, int bank, logic [6:0] row, logic [63:0] word);
    write_ns[write_count % WRITE_LOG] = at_ns;
    write_bank[write_count % WRITE_LOG] = bank;
    write_row[write_count % WRITE_LOG] = row;
    write_word[write_count % WRITE_LOG] = word;
    write_count++;
  endfunction

  // The bank is the index in g_bank[N] of the instance path, or -1 where the path has none.
  function automatic int bank_in_path(string path);
    string marker;
    int value;
    marker = "g_bank";
    for (int start = 0; start + marker.len() < path.len(); start++) begin
      if (path.substr(start, start + marker.len() - 1) == marker) begin
        value = 0;
        for (int index = start + marker.len(); index < path.len(); index++) begin
          if (path.getc(index) >= "0" && path.getc(index) <= "9") begin
            value = value * 10 + int'(path.getc(index) - "0");
          end else if (path.getc(index) == "]") begin
            return value;
          end else if (path.getc(index) != "[" && path.getc(index) != "\\") begin
            return -1;
          end
        end
      end
    end
    return -1;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  inout  wire         VDD,
  inout  wire         VSS
);

  logic [63:0] mem [0:127];

  realtime read_ns = -1.0;
  logic [6:0] read_row = 7'd0;
  realtime write_ns = -1.0;
  logic [6:0] write_row = 7'd0;
  int unsigned applied = 0;
  int bank = -1;
  real write_at;

  initial begin
    bank = fakeregfile_log_pkg::bank_in_path($sformatf("%m"));
  end

  // POWER-UP CONTENTS
  // Rows and the output start random, so a table clear that misses a row shows up as
  // garbage or an ECC error instead of a quiet zero.
  initial begin
    for (int row = 0; row < 128; row++) begin
      mem[row] = {$urandom, $urandom};
    end
    rdata_out = {$urandom, $urandom};
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_ns = $realtime;
      read_row = raddr_in;
      if (write_ns == $realtime && write_row == raddr_in) begin
        rdata_out <= mem[raddr_in] ^ 64'd3;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // WRITE PORT
  // The array is written with a nonblocking assignment, so a read at the same edge sees
  // the old word whichever clock process runs first. Whichever runs second spots the
  // collision and replaces the read data with the old word, bits 0 and 1 inverted.
  always @(posedge wclk) begin
    if (wen_in) begin
      write_ns = $realtime;
      write_row = waddr_in;
      write_at = $realtime;
      fakeregfile_log_pkg::log_write(write_at, bank, waddr_in, wdata_in);
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_ns == $realtime && read_row == waddr_in) begin
        rdata_out <= mem[waddr_in] ^ 64'd3;
      end
    end
  end

  // FAULT INJECTION
  // Flips are applied on the falling edge, clear of any write to the same row.
  always @(negedge wclk) begin
    while (applied < fakeregfile_inject_pkg::request_count) begin
      flip(fakeregfile_inject_pkg::request_row[applied % 256],
           fakeregfile_inject_pkg::request_bits[applied % 256],
           fakeregfile_inject_pkg::request_preload[applied % 256],
           applied);
      applied++;
    end
  end

  // +inject=ROW:BITS:NS[,ROW:BITS:NS...] flips BITS (hex) of ROW at the first falling wclk
  // edge at or after NS nanoseconds. The first instance to start reads the list for all.
  initial begin
    string spec;
    string item;
    int start;
    int stop;
    int row;
    longint unsigned bits;
    longint unsigned at_ns;
    if (!fakeregfile_inject_pkg::plusargs_taken && $value$plusargs("inject=%s", spec)) begin
      fakeregfile_inject_pkg::plusargs_taken = 1'b1;
      start = 0;
      while (start < spec.len()) begin
        stop = start;
        while (stop < spec.len() && spec.getc(stop) != ",") begin
          stop++;
        end
        item = spec.substr(start, stop - 1);
        if ($sscanf(item, "%d:%h:%d", row, bits, at_ns) != 3 || row < 0 || row > 127) begin
          $error("fakeregfile_128x64: bad +inject item '%s'", item);
        end else begin
          fork
            timed_flip(row[6:0], bits, at_ns);
          join_none
        end
        start = stop + 1;
      end
    end
  end

  task automatic timed_flip(input logic [6:0] row, input logic [63:0] bits, input longint unsigned at_ns);
    #(at_ns * 1.0ns);
    @(negedge wclk);
    fakeregfile_inject_pkg::request(row, bits);
  endtask

  // The time goes through a real variable, because the simulator truncates $realtime to
  // whole nanoseconds in arithmetic inside a function.
  function automatic void flip(logic [6:0] row, logic [63:0] bits, bit preload, int unsigned index);
    real now;
    mem[row] = mem[row] ^ bits;
    if (fakeregfile_inject_pkg::reported_count <= index && !preload) begin
      fakeregfile_inject_pkg::reported_count = index + 1;
      now = $realtime;
      $display("TRACE INJECT %0d %0d %016h", longint'(now * 1000.0), row, bits);
    end
  endfunction

endmodule
