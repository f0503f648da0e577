// TAP instructions, data registers and both TAP resets on the netlist.
`timescale 1ns / 1ps

module ldc_tap_tb;

`include "ldc_netsim.svh"

  localparam int STATUS_BITS = 110;
  localparam int STATUS_POLLS = 20;

  logic [3:0]   captured;
  logic [127:0] data_out;
  logic [127:0] pattern;

  task automatic expect_idcode(input string when);
    tap_dr(32, '0, data_out);
    if (data_out[31:0] !== idcode_value) begin
      fail($sformatf("%s: IDCODE %h, expected %h", when, data_out[31:0], idcode_value));
    end
  endtask

  task automatic expect_scan_mode(input logic value, input string when);
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'(value), data_out);
    if (data_out[0] !== value) fail($sformatf("%s: SCAN_MODE reads %b, expected %b", when, data_out[0], value));
  endtask

  // A one-bit register delays the pattern by one clock, and its capture value comes out first.
  task automatic expect_bypass(input logic [3:0] instruction);
    tap_instruction(instruction);
    pattern = 128'h0123_4567_89AB_CDEF_F00D_CAFE_1357_9BDF;
    tap_dr(40, pattern, data_out);
    if (data_out[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("instruction %b: bypass gave %h, expected %h", instruction, data_out[39:0],
          {pattern[38:0], 1'b0}));
    end
  endtask

  initial begin
    require_release("tap");
    reset_all();
    repeat (4) @(posedge tck);

    // IDCODE AFTER TRST_N
    if (tdo_en !== 1'b0) fail($sformatf("tdo_en is %b after trst_n", tdo_en));
    tap_move(1'b0);
    expect_idcode("after trst_n");

    // INSTRUCTION CAPTURE
    tap_ir(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("instruction capture %b, expected %b", captured, IR_CAPTURE));
    expect_idcode("IDCODE loaded");

    // BYPASS
    expect_bypass(IR_BYPASS);
    expect_bypass(4'b0011);
    expect_bypass(4'b0000);

    // SCAN_MODE WRITE AND READ BACK
    expect_scan_mode(1'b0, "after trst_n");
    tap_dr(1, 128'd1, data_out);
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1) fail($sformatf("SCAN_MODE reads %b after writing 1", data_out[0]));
    tap_dr(1, 128'd0, data_out);
    if (data_out[0] !== 1'b1) fail("SCAN_MODE lost its 1 before the write of 0");
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b0) fail($sformatf("SCAN_MODE reads %b after writing 0", data_out[0]));

    // MBIST_CTRL WRITE AND READ BACK
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd0, data_out);
    if (data_out[0] !== 1'b0) fail($sformatf("MBIST_CTRL reads %b after reset", data_out[0]));

    // MBIST START AND STATUS
    // MBIST runs for about 5,800 clk_core cycles, far longer than the first status read, and every
    // macro of the clean netlist must pass. test_mode holds BIST_EN low, so SCAN_MODE is cleared for
    // the run and set again after it.
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'd0, data_out);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd1, data_out);
    tap_dr(1, 128'd1, data_out);
    if (data_out[0] !== 1'b1) fail($sformatf("MBIST_CTRL reads %b after writing 1", data_out[0]));
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, data_out);
    if (data_out[STATUS_BITS-1:0] !== '0) fail($sformatf("MBIST_STATUS %h while running", data_out[STATUS_BITS-1:0]));
    for (int poll = 0; poll < STATUS_POLLS && data_out[0] !== 1'b1; poll++) tap_dr(STATUS_BITS, '0, data_out);
    if (data_out[1:0] !== 2'b11 || data_out[STATUS_BITS-1:2] !== '0) begin
      fail($sformatf("MBIST_STATUS %h after the run, expected done and pass alone", data_out[STATUS_BITS-1:0]));
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd0, data_out);
    tap_dr(1, 128'd0, data_out);
    if (data_out[0] !== 1'b0) fail($sformatf("MBIST_CTRL reads %b after writing 0", data_out[0]));
    tap_instruction(IR_SCAN_MODE);
    tap_dr(1, 128'd1, data_out);

    // FIVE TMS CLOCKS
    // SCAN_MODE is set (left at 1 by the last write) and BYPASS loaded, then five clocks with tms high
    // must restore IDCODE and clear test_mode.
    expect_scan_mode(1'b1, "before the TMS reset");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_reset_tms();
    expect_idcode("after five TMS clocks");
    expect_scan_mode(1'b0, "after five TMS clocks");

    // TRST_N
    // The same state again, left in Shift-DR, then trst_n alone.
    tap_dr(1, 128'd1, data_out);
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    @(negedge tck) trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    if (tdo_en !== 1'b0) fail($sformatf("tdo_en is %b after trst_n", tdo_en));
    tap_move(1'b0);
    expect_idcode("after trst_n in Shift-DR");
    expect_scan_mode(1'b0, "after trst_n");

    finish_test("tap");
  end

endmodule
