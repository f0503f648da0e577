// One read data pin of one map macro held at a fixed value while the MBIST bench runs a fault.
`timescale 1ns / 1ps

module ldc_map_stuck;

  int   stuck_port = -1;
  int   stuck_bit = 40;
  logic stuck_value = 1'b0;

  initial begin
    int value;
    value = 0;
    void'($value$plusargs("stuck_port=%d", stuck_port));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", value));
    stuck_value = value[0];
    if (stuck_port >= 0) begin
      $display("map stuck pin: port %0d map A_DOUT[%0d] at %b during the fault runs", stuck_port, stuck_bit,
          stuck_value);
    end
  end

  // The pin is forced only while the bench runs a fault (fault_on), so its clean run stays clean.
  `define LDC_STUCK_PIN(PORT, MACRO) \
    for (genvar pin = 0; pin < 64; pin++) begin : g_port``PORT \
      always @(ldc_mbist_tb.fault_on or stuck_port or stuck_bit) begin \
        if (ldc_mbist_tb.fault_on && stuck_port == PORT && stuck_bit == pin) force MACRO.A_DOUT[pin] = stuck_value; \
        else release MACRO.A_DOUT[pin]; \
      end \
    end

  `LDC_STUCK_PIN(0, ldc_mbist_tb.dut.\u_port[0].u_lane.u_hitless.u_map.u_ram )
  `LDC_STUCK_PIN(1, ldc_mbist_tb.dut.\u_port[1].u_lane.u_hitless.u_map.u_ram )
  `LDC_STUCK_PIN(2, ldc_mbist_tb.dut.\u_port[2].u_lane.u_hitless.u_map.u_ram )
  `LDC_STUCK_PIN(3, ldc_mbist_tb.dut.\u_port[3].u_lane.u_hitless.u_map.u_ram )

endmodule

bind ldc_mbist_tb ldc_map_stuck u_map_stuck ();
