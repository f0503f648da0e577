// Scan flush of all eight chains with the three clocks pulsed from one source, aligned and skewed.
`timescale 1ns / 1ps

module ldc_scan_tb;

`include "ldc_netsim.svh"
`include "scan_chains.svh"

  localparam int TAIL = 64;
  localparam int CYCLES = 2 * CHAIN_MAX + TAIL;
  localparam int ONE_AT = CHAIN_MAX + 8;
  localparam logic [3:0] BACKGROUND = 4'b1100;

  // A clock domain that is late by less than the high phase must still take the old bit where a
  // chain crosses into it, which only the lockup latch between the two domains ensures.
  localparam realtime SKEW = 6ns;
  localparam int ALIGNED = 0;
  localparam int CORE_EARLY = 1;
  localparam int CORE_LATE = 2;

  int checked [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];

  // PATTERN
  // Each chain first takes 0011 repeated, which flips every flop both ways, then one 1 in a field of
  // 0 at its own place, which fixes the length exactly and tells the chains apart.
  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < ONE_AT) return BACKGROUND[(cycle + chain) % 4];
    return cycle == ONE_AT + 3 * chain + 5;
  endfunction

  // SKEWED CLOCKS
  task automatic pulse_skewed(input int mode);
    #(SHIFT_HALF);
    if (mode == CORE_EARLY) begin
      clk_core = 1'b1;
      #(SKEW);
      clk_reg = 1'b1;
      tck = 1'b1;
    end else begin
      clk_reg = 1'b1;
      tck = 1'b1;
      #(SKEW);
      clk_core = 1'b1;
    end
    #(SHIFT_HALF - SKEW);
    clk_core = 1'b0;
    clk_reg = 1'b0;
    tck = 1'b0;
  endtask

  // FLUSH
  // scan_out is compared with what went in exactly CHAIN_LENGTH clocks earlier, from then on.
  task automatic flush(input int mode, input string name);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              fail($sformatf("%s flush, chain %0d, shift %0d: scan_out %b, expected %b", name, chain, cycle,
                  scan_out[chain], expected));
            end else begin
              errors++;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      if (mode == ALIGNED) pulse_all();
      else pulse_skewed(mode);
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("%s flush, chain %0d: length %0d, %0d bits compared, %0d wrong", name, chain, CHAIN_LENGTH[chain],
          checked[chain], mismatches[chain]);
    end
  endtask

  initial begin
    logic [127:0] data_out;

    reset_all();
    tap_reset_tms();
    enter_test_mode();
    stop_clocks();
    scan_en = 1'b1;

    // SHIFT
    flush(ALIGNED, "aligned");
    flush(CORE_EARLY, "clk_core early");
    flush(CORE_LATE, "clk_core late");

    // TAP UNDISTURBED
    // tck took every shift clock with tms low, so the TAP must still hold test_mode in Run-Test/Idle.
    scan_en = 1'b0;
    start_tck();
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1) fail($sformatf("SCAN_MODE reads %b after the flush", data_out[0]));

    finish_test("scan");
  end

endmodule
