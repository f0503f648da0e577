// The MBIST clear taken out of port 2 bank 0's collar alone, on a netlist, for the MBIST bench.
`timescale 1ns / 1ps

module ldc_collar_clear_force;

  // Synthesis merges the enable logic clear || (mismatch && !fail) into other gates, so the clear is
  // masked at the latch input inside the kit's model of the gate cell, whose name survives. This equals
  // the sign-off's control mutant 92 in every cycle but one where a read mismatch meets the clear.
  initial begin
    force ldc_mbist_tb.dut.\u_port[2].u_lane.u_dbuf.u_bank0.u_collar.u_result_gate.u_cell .int_fwire_test =
        (ldc_mbist_tb.dut.\u_port[2].u_lane.u_dbuf.u_bank0.u_collar.u_result_gate.u_cell .GATE
         && !ldc_mbist_tb.dut.\u_mbist.mbist_clear )
        || ldc_mbist_tb.dut.\u_port[2].u_lane.u_dbuf.u_bank0.u_collar.u_result_gate.u_cell .SCE;
    $display("collar clear force: port 2 bank 0 result gate opens without the MBIST clear");
  end

endmodule

bind ldc_mbist_tb ldc_collar_clear_force u_collar_clear_force ();
