// The top-level testbench's workload run, dumped over its throughput window for the power of the traffic load.
`timescale 1ns / 1ps

module ldc_traffic_activity_tb;

  ldc_tb bench ();

  // STEADY WINDOW
  // The workload opens every container of every port before its throughput window, and the run
  // ends one basic frame after that window, so the dump starts at the window's first cycle.
  string dump_file = "traffic_activity.vcd";
  realtime window_start = 0;

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    wait (bench.meas_to != bench.NEVER);
    wait (bench.cyc >= bench.meas_from);
    @(posedge bench.clk_core);
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
  end

  final begin
    if (window_start == 0) $error("TRAFFIC FAIL the workload ended before its throughput window");
    else $display("ACTIVITY WINDOW %0d %0d ps, %0d clk_core cycles of the workload's throughput window",
        longint'(window_start / 1ps), longint'($realtime / 1ps), bench.meas_to - bench.meas_from);
  end

endmodule
