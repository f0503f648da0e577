// Capture in test mode, where a register behind a closed clock gate must hold.
`timescale 1ns / 1ps

module ldc_capture_tb;

`include "ldc_netsim.svh"
`include "scan_chains.svh"

  int min_rounds = 4;
  int max_rounds = 40;
  int rounds = 0;
  int holds = 0;
  int loads = 0;
  int open_gates = 0;

  initial begin
    logic [127:0]           data_out;
    logic [CLOCK_GATES-1:0] enable_before;
    logic [GATED_FLOPS-1:0] d_before;
    logic [GATED_FLOPS-1:0] q_before;

    void'($value$plusargs("min_rounds=%d", min_rounds));
    reset_all();
    tap_reset_tms();
    enter_test_mode();
    stop_clocks();

    // A gate is open in only a few random loads, so rounds go on until one has been seen.
    for (int round = 0; round < max_rounds && (round < min_rounds || loads == 0); round++) begin
      rounds++;
      // LOAD
      // Random chain contents set the read sequencer's stage registers, and with them every gate
      // enable, to values that the testbench then reads at the gates.
      scan_en = 1'b1;
      repeat (CHAIN_MAX) begin
        #1;
        scan_in = 8'($urandom);
        pulse_all();
      end

      // CAPTURE
      // scan_en is low while test_mode is 1, so each gate's test enable must be low and its own
      // enable alone decides. All three clocks pulse, as from the tester's one source, since gates sit
      // on clk_reg as well as on clk_core.
      scan_en = 1'b0;
      #1;
      if (gate_test_enable !== '0) fail($sformatf("round %0d: clock gate test enables %b with scan_en low", round,
          gate_test_enable));
      if ($isunknown(gate_enable)) fail($sformatf("round %0d: clock gate enables unknown: %b", round, gate_enable));
      enable_before = gate_enable;
      d_before = gated_d;
      q_before = gated_q;
      pulse_all();
      #1;

      for (int flop = 0; flop < GATED_FLOPS; flop++) begin
        logic expected;
        bit enabled;
        enabled = enable_before[GATED_BY[flop]];
        expected = enabled ? d_before[flop] : q_before[flop];
        if (gated_q[flop] !== expected && errors >= 20) begin
          errors++;
        end else if (gated_q[flop] !== expected) begin
          fail($sformatf("round %0d: flop %0d behind %s (enable %b) holds %b, expected %b (D %b, Q %b)", round, flop,
              GATE_NAME[GATED_BY[flop]], enabled, gated_q[flop], expected, d_before[flop], q_before[flop]));
        end else if (d_before[flop] !== q_before[flop]) begin
          if (enabled) loads++;
          else holds++;
        end
      end
      for (int gate = 0; gate < CLOCK_GATES; gate++) open_gates += enable_before[gate];
    end

    $display("%0d rounds: %0d gated flops held against a different D, %0d loaded, %0d gates open of %0d",
        rounds, holds, loads, open_gates, rounds * CLOCK_GATES);
    if (holds == 0) fail("no gated flop was seen holding against a different D");
    if (loads == 0) fail("no gated flop was seen loading through an open gate");

    // TEST MODE KEPT
    start_tck();
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1) fail($sformatf("SCAN_MODE reads %b after capture", data_out[0]));

    finish_test("capture");
  end

endmodule
