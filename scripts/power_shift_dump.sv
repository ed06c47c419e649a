// Scan shift run that dumps the activity of the design under test.
module power_shift_dump #(
  parameter int CHAINS = 9
);

  scan_shift_tb #(.CHAINS(CHAINS)) bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "activity.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
