// Dumps the design's signals from the start of the workload's measured load to the end of the run.
module power_dump;

  string file_name = "power.vcd";

  initial begin
    void'($value$plusargs("power_vcd=%s", file_name));
    @(posedge deint_tb.measure_latency);
    $dumpfile(file_name);
    $dumpvars(0, deint_tb.dut);
    $display("FIGURE dump_start_ns %0d", longint'($realtime));
  end

endmodule
