// MBIST on all twelve macros through the TAP pins, dumped for the power of the MBIST load.
`timescale 1ns / 1ps

module ldc_mbist_activity_tb;

`include "ldc_netsim.svh"

  localparam int MACROS = 12;
  localparam int STATUS_BITS = 110;
  localparam int RUN_LIMIT = 8000;
  localparam int MIN_WINDOW = 500;

  // MACRO ACCESS
  // A macro is busy in a cycle when BIST_EN is set and one of its ports is enabled on the BIST side.
  // 0 to 7 are the delay banks, 8 to 11 the map SRAMs, in the order of MBIST_STATUS.
  wire [MACROS-1:0] bist_on;
  wire [MACROS-1:0] bist_access;

  `define LDC_BANK(INDEX, RAM) \
    assign bist_on[INDEX] = RAM.A_BIST_EN === 1'b1 && RAM.B_BIST_EN === 1'b1; \
    assign bist_access[INDEX] = RAM.A_BIST_MEN === 1'b1 || RAM.B_BIST_MEN === 1'b1;
  `define LDC_MAP(INDEX, RAM) \
    assign bist_on[INDEX] = RAM.A_BIST_EN === 1'b1; \
    assign bist_access[INDEX] = RAM.A_BIST_MEN === 1'b1;

  `LDC_BANK(0, dut.\u_port[0].u_lane.u_dbuf.u_bank0.u_ram )
  `LDC_BANK(1, dut.\u_port[0].u_lane.u_dbuf.u_bank1.u_ram )
  `LDC_BANK(2, dut.\u_port[1].u_lane.u_dbuf.u_bank0.u_ram )
  `LDC_BANK(3, dut.\u_port[1].u_lane.u_dbuf.u_bank1.u_ram )
  `LDC_BANK(4, dut.\u_port[2].u_lane.u_dbuf.u_bank0.u_ram )
  `LDC_BANK(5, dut.\u_port[2].u_lane.u_dbuf.u_bank1.u_ram )
  `LDC_BANK(6, dut.\u_port[3].u_lane.u_dbuf.u_bank0.u_ram )
  `LDC_BANK(7, dut.\u_port[3].u_lane.u_dbuf.u_bank1.u_ram )
  `LDC_MAP(8, dut.\u_port[0].u_lane.u_hitless.u_map.u_ram )
  `LDC_MAP(9, dut.\u_port[1].u_lane.u_hitless.u_map.u_ram )
  `LDC_MAP(10, dut.\u_port[2].u_lane.u_hitless.u_map.u_ram )
  `LDC_MAP(11, dut.\u_port[3].u_lane.u_hitless.u_map.u_ram )

  wire all_busy = &(bist_on & bist_access);

  // STEADY WINDOW
  // The dump covers the cycles in which all twelve macros are accessed, which ends when the map
  // SRAMs finish their 640-cycle March C-. The bank runs go on alone after that.
  string dump_file = "mbist_activity.vcd";
  int core_cycles = 0;
  int window_cycles = 0;
  realtime window_start = 0;
  realtime window_end = 0;
  bit in_window = 1'b0;
  bit window_done = 1'b0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (!window_done && !in_window && all_busy) begin
      in_window = 1'b1;
      window_start = $realtime;
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end else if (in_window && !all_busy) begin
      in_window = 1'b0;
      window_done = 1'b1;
      window_end = $realtime;
      $dumpflush;
    end
    if (in_window) window_cycles++;
  end

  // The dump stops half a cycle after the window, so the power run reads it only up to the window's end.
  bit dump_stopped = 1'b0;
  always @(negedge clk_core) if (window_done && !dump_stopped) begin
    dump_stopped = 1'b1;
    $dumpoff;
  end

  // STATUS
  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] data_out;
    tap_dr(STATUS_BITS, '0, data_out);
    status = data_out[STATUS_BITS-1:0];
  endtask

  initial begin
    logic [127:0] data_out;
    logic [STATUS_BITS-1:0] status;
    int started;

    void'($value$plusargs("dump=%s", dump_file));
    reset_all();
    tap_reset_tms();

    // START
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd1, data_out);
    started = core_cycles;

    // DONE AND PASS
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    while (status[0] !== 1'b1 && core_cycles - started < RUN_LIMIT) read_status(status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST not done after %0d clk_core cycles", RUN_LIMIT));
    if (status[1] !== 1'b1) fail($sformatf("MBIST pass is %b on fault-free macros", status[1]));
    if (!window_done) fail("all twelve macros were never seen busy together until the end of the window");
    if (window_cycles < MIN_WINDOW) fail($sformatf("window of %0d cycles, shorter than %0d", window_cycles, MIN_WINDOW));

    if (window_done) $display("ACTIVITY WINDOW %0d %0d ps, %0d clk_core cycles with all %0d macros busy",
        longint'(window_start / 1ps), longint'(window_end / 1ps), window_cycles, MACROS);
    finish_test("mbist_activity");
  end

endmodule
