`timescale 1ns/1ps

package fakeregfile_inject_pkg;

  // Requests from the testbench, applied by every macro instance at its next falling wclk
  int unsigned request_count = 0;
  int unsigned reported_count = 0;
  bit plusargs_taken = 1'b0;
  logic [6:0] request_row [256];
  logic [63:0] request_bits [256];

  function automatic void request(logic [6:0] row, logic [63:0] bits);
    request_row[request_count % 256] = row;
    request_bits[request_count % 256] = bits;
    request_count++;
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
  function automatic void flip(logic [6:0] row, logic [63:0] bits, int unsigned index);
    real now;
    mem[row] = mem[row] ^ bits;
    if (fakeregfile_inject_pkg::reported_count <= index) begin
      fakeregfile_inject_pkg::reported_count = index + 1;
      now = $realtime;
      $display("TRACE INJECT %0d %0d %016h", longint'(now * 1000.0), row, bits);
    end
  endfunction

endmodule
