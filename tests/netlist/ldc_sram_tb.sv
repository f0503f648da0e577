// Functional pins of every SRAM macro, written and read back through scan capture.
`timescale 1ns / 1ps

module ldc_sram_tb;

`include "ldc_netsim.svh"
`include "sram_patterns.svh"

  localparam int VECTORS = SRAM_PATTERNS * SRAM_SHIFT;

  logic [7:0]  load_vector [VECTORS];
  logic [15:0] expect_vector [VECTORS];
  logic [31:0] owner [SRAM_SHIFT];
  int          wrong [SRAM_MACROS];
  int          first_wrong [SRAM_MACROS];
  int          compared = 0;
  int          fault = 0;
  bit          stop_on_fail = 1'b0;
  string       folder;

  // UNLOAD CHECK
  // The upper byte of an expected vector masks the chains that show a capture register of a macro
  // in that cycle, and the owner table tells which macro.
  task automatic compare(input int pattern, input int cycle);
    logic [15:0] vector;
    vector = expect_vector[pattern * SRAM_SHIFT + cycle];
    for (int chain = 0; chain < 8; chain++) begin
      if (vector[8 + chain]) begin
        int macro;
        macro = int'(owner[cycle][4 * chain +: 4]);
        compared++;
        if (scan_out[chain] !== vector[chain]) begin
          if (macro >= SRAM_MACROS) begin
            fail($sformatf("pattern %0d, shift %0d: chain %0d masked in but owned by no macro", pattern, cycle,
                chain));
          end else begin
            if (wrong[macro] == 0) first_wrong[macro] = pattern;
            wrong[macro]++;
            if (errors < 10) begin
              fail($sformatf("pattern %0d, shift %0d: %s read bit on chain %0d is %b, expected %b", pattern, cycle,
                  SRAM_MACRO_NAME[macro], chain, scan_out[chain], vector[chain]));
            end else begin
              errors++;
            end
          end
        end
      end
    end
  endtask

  initial begin
    string failing;

    if (!$value$plusargs("patterns=%s", folder)) $fatal(1, "NETSIM FAIL sram: no +patterns folder given");
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("stop_on_fail=%d", stop_on_fail));
    if (fault < 0 || fault > SRAM_FAULTS) $fatal(1, "NETSIM FAIL sram: no fault %0d", fault);
    $readmemh({folder, "/sram_load.hex"}, load_vector);
    $readmemh({folder, "/sram_expect.hex"}, expect_vector);
    $readmemh({folder, "/sram_owner.hex"}, owner);
    if ($isunknown(load_vector[VECTORS - 1]) || $isunknown(expect_vector[VECTORS - 1])
        || $isunknown(owner[SRAM_SHIFT - 1])) begin
      $fatal(1, "NETSIM FAIL sram: pattern files in %s are short", folder);
    end

    reset_all();
    tap_reset_tms();
    enter_test_mode();
    stop_clocks();
    if (fault > 0) begin
      $display("fault %0d: %s in %s", fault, SRAM_FAULT_NAME[fault], SRAM_MACRO_NAME[SRAM_FAULT_MACRO[fault]]);
      if (SRAM_FAULT_IN_SHIFT[fault]) plant_fault(fault);
    end

    // SHIFT AND CAPTURE
    // The unload of each pattern shares its cycles with the load of the next. Each capture pulses
    // clk_core alone, which clocks the macros and their capture registers. A fault that cannot act
    // in shift is forced from the fall of scan_en to the end of the capture pulse only.
    scan_en = 1'b1;
    for (int pattern = 0; pattern <= SRAM_PATTERNS; pattern++) begin
      for (int cycle = 0; cycle < SRAM_SHIFT; cycle++) begin
        #1;
        if (pattern > 0) compare(pattern - 1, cycle);
        scan_in = pattern < SRAM_PATTERNS ? load_vector[pattern * SRAM_SHIFT + cycle] : 8'h00;
        pulse_all();
      end
      if (stop_on_fail && errors > 0) begin
        $display("stopped after the unload of pattern %0d", pattern - 1);
        break;
      end
      if (pattern < SRAM_PATTERNS) begin
        scan_en = 1'b0;
        if (fault > 0 && !SRAM_FAULT_IN_SHIFT[fault]) plant_fault(fault);
        pulse_core();
        if (fault > 0 && !SRAM_FAULT_IN_SHIFT[fault]) release_fault(fault);
        scan_en = 1'b1;
      end
    end

    // RESULT
    failing = "";
    for (int macro = 0; macro < SRAM_MACROS; macro++) begin
      if (wrong[macro] > 0) begin
        $display("%s: %0d wrong read bits, the first in pattern %0d", SRAM_MACRO_NAME[macro], wrong[macro],
            first_wrong[macro]);
        failing = {failing, failing == "" ? "" : " ", SRAM_MACRO_NAME[macro]};
      end
    end
    $display("%0d patterns, %0d read bits compared", SRAM_PATTERNS, compared);
    $display("failing macros: %s", failing == "" ? "none" : failing);
    if (compared == 0) fail("no read bit was compared");
    finish_test("sram");
  end

endmodule
