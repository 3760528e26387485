// A second top for the testbench's runs at another LANES value: it sets the parameter of the design under
// test from the macro BENCH_LANES, so that the testbench itself stays as it is.
module bench_lanes;
  defparam greenockite_tb.dut.LANES = `BENCH_LANES;
  initial $display("bench_lanes: design under test at LANES = %0d", greenockite_tb.dut.LANES);
endmodule
