// Port trace of the workload

module port_trace;
  echo_canceller_tb bench ();

  // Dump the top's and each partition's own level, so that a placement can price their ports' activity
  initial begin
    string file;
    if ($value$plusargs("trace=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.u_slice_a);
      $dumpvars(1, bench.dut.u_far_echo);
    end
  end
endmodule
