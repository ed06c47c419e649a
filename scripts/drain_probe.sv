// Measurement probe for the all-idle timeout drain (run record of release 1.2.1).
// Bound into flow_counter next to the locked bench, it changes nothing in the design and
// prints, for each sweep pass, the grants of the timeout queue by row, the cycles in which
// a sweeper asked and was refused, the occupancy of the timeout queue and the FIFO, and the
// queue's peak over every cycle of the pass.
// scripts/drain_figures.py reads its lines.
`timescale 1ps / 1ps
module drain_probe
  import flow_counter_pkg::*;
#(
  parameter int NUM_BANKS = 10,
  parameter int POINTER_BITS = $clog2(FIFO_DEPTH) + 1
) (
  input logic                                  clk,
  input logic                                  reset,
  input logic                                  pass_start,
  input logic [NUM_BANKS-1:0]                  sweep_req,
  input logic [NUM_BANKS-1:0][RECORD_BITS-1:0] sweep_record,
  input logic [NUM_BANKS-1:0]                  sweep_grant,
  input logic [NUM_BANKS-1:0]                  sweep_commit,
  input logic [$clog2(QUEUE_DEPTH):0]          queue_count,
  input logic [POINTER_BITS-1:0]               fifo_write_pointer,
  input logic [POINTER_BITS-1:0]               fifo_read_pointer
);

  localparam int TRACE_CYCLES = 512;

  int pass_number = -1;
  int cycle = 0;
  int granted [ROWS];
  int refused [ROWS];
  int queue_trace [TRACE_CYCLES];
  int fifo_trace [TRACE_CYCLES];
  int requested_row [NUM_BANKS];
  int queue_peak = 0;                  // every cycle of the pass, not only the traced ones
  longint pass_start_ps = 0;

  function automatic int row_of_record(input logic [RECORD_BITS-1:0] record);
    int flow;
    flow = int'(record[RECORD_BITS-5 -: FLOW_BITS]);
    return flow / NUM_BANKS;
  endfunction

  task automatic report();
    string grants;
    string refusals;
    int total;
    int refused_total;
    grants = "";
    refusals = "";
    total = 0;
    refused_total = 0;
    for (int row = 0; row < ROWS; row++) begin
      grants = {grants, $sformatf("%0d", granted[row])};
      refusals = {refusals, $sformatf("%0d", refused[row] > 9 ? 9 : refused[row])};
      total += granted[row];
      refused_total += refused[row];
    end
    $display("DRAIN PASS %0d start_ps %0d grants %0d refused %0d", pass_number, pass_start_ps, total, refused_total);
    $display("DRAIN GRANTS %0d %s", pass_number, grants);
    $display("DRAIN REFUSED %0d %s", pass_number, refusals);
    begin
      string queue_line;
      string fifo_line;
      queue_line = "";
      fifo_line = "";
      for (int index = 0; index < TRACE_CYCLES; index += 4) begin
        queue_line = {queue_line, $sformatf(" %0d", queue_trace[index])};
        fifo_line = {fifo_line, $sformatf(" %0d", fifo_trace[index])};
      end
      $display("DRAIN QUEUE %0d%s", pass_number, queue_line);
      $display("DRAIN FIFO %0d%s", pass_number, fifo_line);
    end
    $display("DRAIN PEAK %0d %0d", pass_number, queue_peak);
  endtask

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if (pass_start) begin
        if (pass_number >= 0) begin
          report();
        end
        pass_number++;
        pass_start_ps = longint'($time);
        cycle = 0;
        queue_peak = 0;
        foreach (granted[row]) begin
          granted[row] = 0;
          refused[row] = 0;
        end
      end else begin
        cycle++;
      end
      if (int'(queue_count) > queue_peak) begin
        queue_peak = int'(queue_count);
      end
      if (cycle < TRACE_CYCLES) begin
        queue_trace[cycle] = int'(queue_count);
        fifo_trace[cycle] = int'(POINTER_BITS'(fifo_write_pointer - fifo_read_pointer));
      end
      // A request at this edge is granted or refused at the next one.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (sweep_grant[bank] && requested_row[bank] >= 0) begin
          granted[requested_row[bank]]++;
        end else if (requested_row[bank] >= 0) begin
          refused[requested_row[bank]]++;
        end
        requested_row[bank] = sweep_req[bank] ? row_of_record(sweep_record[bank]) : -1;
      end
    end else begin
      foreach (requested_row[bank]) begin
        requested_row[bank] = -1;
      end
    end
  end

endmodule

bind flow_counter drain_probe #(
  .NUM_BANKS(NUM_BANKS)
) u_drain_probe (
  .clk(clk_core),
  .reset(core_reset),
  .pass_start(pass_start),
  .sweep_req(sweep_req),
  .sweep_record(sweep_record),
  .sweep_grant(sweep_grant),
  .sweep_commit(sweep_commit),
  .queue_count(u_timeout_queue.count),
  .fifo_write_pointer(u_fifo.write_pointer),
  .fifo_read_pointer(u_fifo.read_pointer)
);
