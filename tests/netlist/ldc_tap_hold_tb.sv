// The TAP data register, parked in Pause-DR, holds its value while the scan chains shift.
`timescale 1ns / 1ps

module ldc_tap_hold_tb;

`include "ldc_netsim.svh"
`ifdef LDC_SCAN_CHAINS
`include "scan_chains.svh"
`endif

  localparam int DR_BITS = 110;

  // Every flop of the chains is loaded twice over. Without a chain description (RTL, synthesized
  // netlist) the shift takes about as many clocks as on the release layout.
`ifdef LDC_SCAN_CHAINS
  localparam int SHIFTS = 2 * CHAIN_MAX + 64;
`else
  localparam int SHIFTS = 2200;
`endif

  logic [DR_BITS-1:0] loaded;

  // CHAIN CHECK
  // With the chains known, scan_out must show what went in exactly a chain length earlier, so the
  // chains are seen to shift while the TAP holds.
`ifdef LDC_SCAN_CHAINS
  logic history [SCAN_CHAINS][SHIFTS];
  int   compared [SCAN_CHAINS];
  int   wrong [SCAN_CHAINS];

  task automatic check_chains(input int shift);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (shift >= CHAIN_LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (history[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain])) begin
          wrong[chain]++;
        end
      end
    end
  endtask
`endif

  initial begin
    logic [127:0] data_out;
    logic [127:0] pattern;
    logic unused_tdo;
    logic unused_en;

    reset_all();
    tap_reset_tms();
    enter_test_mode();

    // LOAD
    // MBIST_STATUS shifts all 110 bits of the register, so every bit takes its own pattern bit. The
    // TAP then goes from Exit1-DR to Pause-DR and stays there with tms low.
    pattern = {$urandom, $urandom, $urandom, $urandom};
    loaded = pattern[DR_BITS-1:0];
    tap_instruction(IR_MBIST_STATUS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < DR_BITS; index++) begin
      tap_clock(index == DR_BITS - 1, loaded[index], unused_tdo, unused_en);
    end
    tap_move(1'b0);
    tms = 1'b0;

    // SCAN SHIFT
    // All three clock pins pulse from one source as in shift mode, with random scan_in and tdi.
    stop_clocks();
    scan_en = 1'b1;
`ifdef LDC_SCAN_CHAINS
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end
`endif
    for (int shift = 0; shift < SHIFTS; shift++) begin
      #1;
      scan_in = 8'($urandom);
      tdi = 1'($urandom);
`ifdef LDC_SCAN_CHAINS
      check_chains(shift);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) history[chain][shift] = scan_in[chain];
`endif
      pulse_all();
    end
    scan_en = 1'b0;
    tdi = 1'b0;
`ifdef LDC_SCAN_CHAINS
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain], compared[chain],
          wrong[chain]);
      if (compared[chain] == 0 || wrong[chain] != 0) begin
        fail($sformatf("chain %0d did not shift: %0d of %0d bits wrong", chain, wrong[chain], compared[chain]));
      end
    end
`else
    $display("%0d shift clocks without a chain description", SHIFTS);
`endif

    // UNLOAD
    // Pause-DR, Exit2-DR and back into Shift-DR, where the register comes out bit 0 first.
    start_tck();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_shift(DR_BITS, '0, data_out);
    $display("data register loaded %h", loaded);
    $display("data register after %0d shift clocks %h", SHIFTS, data_out[DR_BITS-1:0]);
    if (data_out[DR_BITS-1:0] !== loaded) begin
      fail($sformatf("the data register changed during scan shift in %0d bits",
          $countones(data_out[DR_BITS-1:0] ^ loaded)));
    end

    // TAP UNDISTURBED
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1) fail($sformatf("SCAN_MODE reads %b after the shift", data_out[0]));

    finish_test("tap_hold");
  end

endmodule
