// Testbench run that dumps the activity of the design under test.
module power_workload_dump;

  flow_counter_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "activity.vcd";
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
