`timescale 1ns/1ps

// Port probe bound into flow_counter that records or checks a lockstep trace.
module lockstep_probe
  import flow_counter_pkg::*;
#(
  parameter int SCAN_CHAINS = 9
) (
  input logic                   clk_hi,
  input logic                   clk_lo,
  input logic                   clk_dma,
  input logic                   scan_clk,
  input logic                   rate_select,
  input logic                   rst_core_n,
  input logic                   rst_dma_n,
  input logic                   scan_mode,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in,
  input logic [SCAN_CHAINS-1:0] scan_out,
  input logic                   match_valid,
  input logic [1:0]             match_type,
  input logic [WORD_BITS-1:0]   match_data,
  input logic [WORD_BITS-1:0]   record_tdata,
  input logic                   record_tvalid,
  input logic                   record_tready
);

  localparam int INPUT_BITS = 9 + SCAN_CHAINS + WORD_BITS;
  localparam int EVENT = 0;
  localparam int FINAL = 1;

  typedef struct {
    int kind;
    longint index;
    longint ps;
    logic [WORD_BITS-1:0] record_tdata;
    logic record_tvalid;
    logic [SCAN_CHAINS-1:0] scan_out;
    logic [INPUT_BITS-1:0] inputs;
  } sample_t;

  // MODE
  // +lockstep_record=FILE writes the trace of the reference release, +lockstep_check=FILE
  // holds this run to it.
  string path;
  bit recording;
  int trace;

  initial begin
    if ($value$plusargs("lockstep_record=%s", path)) begin
      recording = 1'b1;
      trace = $fopen(path, "w");
    end else if ($value$plusargs("lockstep_check=%s", path)) begin
      recording = 1'b0;
      trace = $fopen(path, "r");
    end else begin
      $display("BENCH FAIL at 0 ps: lockstep probe given neither +lockstep_record nor +lockstep_check");
      $fatal(1, "lockstep: no mode");
    end
    if (trace == 0) begin
      $display("BENCH FAIL at 0 ps: lockstep trace %s cannot be opened", path);
      $fatal(1, "lockstep: no trace");
    end
  end

  // SAMPLES
  // A step is sampled as it stood at the end of the previous time step ($sampled), once per
  // time step with a clock edge or input change. Gated registers of one release switch some
  // delta cycles later than another's in the same step, so a sample inside the step races.
  sample_t now;
  sample_t last;
  sample_t expected;
  sample_t next;
  bit have_next = 1'b0;
  bit failed = 1'b0;
  longint steps = 0;
  longint step_ps = -1;
  longint settled_ps = 0;               // step whose end state the sample holds

  function automatic longint ps_of(real at_ns);
    return longint'(at_ns * 1000.0);
  endfunction

  always @(clk_hi, clk_lo, clk_dma, scan_clk, rate_select, rst_core_n, rst_dma_n, scan_mode, scan_en, scan_in,
           match_valid, match_type, match_data, record_tready) begin
    real at_ns;
    longint at_ps;
    at_ns = $realtime;
    at_ps = ps_of(at_ns);
    if (at_ps != step_ps) begin
      settled_ps = step_ps < 0 ? at_ps : step_ps;
      step_ps = at_ps;
      steps++;
      now.kind = EVENT;
      now.index = steps;
      now.ps = at_ps;
      now.record_tdata = $sampled(record_tdata);
      now.record_tvalid = $sampled(record_tvalid);
      now.scan_out = $sampled(scan_out);
      now.inputs = {$sampled(rate_select), $sampled(rst_core_n), $sampled(rst_dma_n), $sampled(scan_mode),
                    $sampled(scan_en), $sampled(scan_in), $sampled(match_valid), $sampled(match_type),
                    $sampled(match_data), $sampled(record_tready)};
      if (recording) begin
        record(now);
      end else begin
        check(now, settled_ps);
      end
    end
  end

  final begin
    real at_ns;
    at_ns = $realtime;
    now.kind = FINAL;
    now.index = steps;
    now.ps = ps_of(at_ns);
    now.record_tdata = record_tdata;
    now.record_tvalid = record_tvalid;
    now.scan_out = scan_out;
    now.inputs = {rate_select, rst_core_n, rst_dma_n, scan_mode, scan_en, scan_in, match_valid, match_type,
                  match_data, record_tready};
    if (recording) begin
      $fwrite(trace, "%0d %0d %0d %h %h %h %h\n", now.kind, now.index, now.ps, now.record_tdata, now.record_tvalid,
              now.scan_out, now.inputs);
      $fclose(trace);
      $display("LOCKSTEP recorded %0d steps", steps);
    end else begin
      check(now, step_ps);
      if (!failed) begin
        $display("LOCKSTEP %0d steps compared, no difference", steps);
      end
    end
  end

  // RECORD
  // Only steps that change a port are written, with their index and time.
  function automatic void record(sample_t sample);
    if (sample.index == 1 || sample.record_tdata !== last.record_tdata || sample.record_tvalid !== last.record_tvalid
        || sample.scan_out !== last.scan_out || sample.inputs !== last.inputs) begin
      $fwrite(trace, "%0d %0d %0d %h %h %h %h\n", sample.kind, sample.index, sample.ps, sample.record_tdata,
              sample.record_tvalid, sample.scan_out, sample.inputs);
      last = sample;
    end
  endfunction

  // CHECK
  function automatic void read_next();
    int count;
    count = $fscanf(trace, "%d %d %d %h %h %h %h\n", next.kind, next.index, next.ps, next.record_tdata,
                    next.record_tvalid, next.scan_out, next.inputs);
    have_next = count == 7;
    if (!have_next && !$feof(trace)) begin
      fail(now.ps, $sformatf("unreadable line in lockstep trace %s", path));
    end
  endfunction

  function automatic void fail(longint at_ps, string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0d ps: %s", at_ps, message);
      $fatal(1, "%s", message);
    end
  endfunction

  function automatic void differ(sample_t sample, string port, logic [WORD_BITS-1:0] reference,
                                 logic [WORD_BITS-1:0] value, longint settled);
    fail(settled, $sformatf("lockstep port %s differs, release 1.4 %0h, release 1.5 %0h (sampled at step %0d, %0d ps)",
                            port, reference, value, sample.index, sample.ps));
  endfunction

  function automatic void check(sample_t sample, longint settled);
    if (failed) begin
      return;
    end
    if (sample.index == 1 || sample.kind == FINAL) begin
      if (sample.index == 1) begin
        read_next();
      end
      if (!have_next) begin
        fail(sample.ps, $sformatf("lockstep trace %s ends before step %0d", path, sample.index));
        return;
      end
    end
    if (sample.kind == FINAL) begin
      if (next.kind != FINAL || next.index != sample.index) begin
        fail(sample.ps, $sformatf("run ends after step %0d, release 1.4's ended after step %0d%s", sample.index,
                                  next.index, next.kind == FINAL ? "" : " or later"));
        return;
      end
      expected = next;
    end else if (have_next && next.kind == EVENT && next.index == sample.index) begin
      if (next.ps != sample.ps) begin
        fail(sample.ps, $sformatf("step %0d at %0d ps, release 1.4's at %0d ps", sample.index, sample.ps, next.ps));
        return;
      end
      expected = next;
      read_next();
    end else if (have_next && next.kind == FINAL && next.index < sample.index) begin
      fail(sample.ps, $sformatf("run goes on past step %0d, where release 1.4's ended", next.index));
      return;
    end
    if (sample.record_tvalid !== expected.record_tvalid) begin
      differ(sample, "record_tvalid", WORD_BITS'(expected.record_tvalid), WORD_BITS'(sample.record_tvalid), settled);
    end else if (sample.record_tdata !== expected.record_tdata) begin
      differ(sample, "record_tdata", expected.record_tdata, sample.record_tdata, settled);
    end else if (sample.scan_out !== expected.scan_out) begin
      differ(sample, "scan_out", WORD_BITS'(expected.scan_out), WORD_BITS'(sample.scan_out), settled);
    end else if (sample.inputs !== expected.inputs) begin
      fail(settled, $sformatf("stimulus differs from release 1.4's run, inputs %0h, release 1.4's %0h (sampled at step %0d, %0d ps)",
                              sample.inputs, expected.inputs, sample.index, sample.ps));
    end
  endfunction

endmodule

bind flow_counter lockstep_probe #(.SCAN_CHAINS(SCAN_CHAINS)) u_lockstep_probe (.*);
