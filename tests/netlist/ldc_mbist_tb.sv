// MBIST through the TAP pins, clean, with a stuck cell in one macro and with one in every macro.
`timescale 1ns / 1ps

module ldc_mbist_tb;

`include "ldc_netsim.svh"

  // MACRO INDEX
  // 0 to 7 are the delay banks (port 0 bank 0, port 0 bank 1, port 1 bank 0 and so on), 8 to 11 the
  // map SRAMs of ports 0 to 3, in the order of MBIST_STATUS.
  localparam int MACROS = 12;
  localparam int STATUS_BITS = 110;
  localparam int RUN_LIMIT = 8000;

  int          stuck_address [MACROS] = '{default: -1};  // -1 for a good array
  int          stuck_bit [MACROS] = '{default: 0};
  logic        stuck_value [MACROS] = '{default: 1'b0};
  bit          fault_on = 1'b0;
  bit          inject = 1'b1;
  int          core_cycles = 0;
  logic        previous_fail [MACROS] = '{default: 1'b0};
  int          previous_address [MACROS] = '{default: 0};

  always @(posedge clk_core) core_cycles++;

  // STUCK CELL
  // The kit's behavioural cores declare P_FORCE_ERROR, P_ERROR_ADDR and P_ERROR_PATTERN but never
  // read them, so the bench forces the cell itself. Rewriting it after every falling edge holds it
  // against writes, and the next rising edge reads the stuck value.
  `define LDC_STUCK_BANK(INDEX, ARRAY) \
    always @(negedge clk_core) if (fault_on && inject && stuck_address[INDEX] >= 0) \
      ARRAY[stuck_address[INDEX]][stuck_bit[INDEX]] = stuck_value[INDEX];

  `LDC_STUCK_BANK(0, dut.\u_port[0].u_lane.u_dbuf.u_bank0.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(1, dut.\u_port[0].u_lane.u_dbuf.u_bank1.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(2, dut.\u_port[1].u_lane.u_dbuf.u_bank0.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(3, dut.\u_port[1].u_lane.u_dbuf.u_bank1.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(4, dut.\u_port[2].u_lane.u_dbuf.u_bank0.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(5, dut.\u_port[2].u_lane.u_dbuf.u_bank1.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(6, dut.\u_port[3].u_lane.u_dbuf.u_bank0.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(7, dut.\u_port[3].u_lane.u_dbuf.u_bank1.u_ram .i_SRAM_2P_behavioral_bm_bist.mem_arr)
  `LDC_STUCK_BANK(8, dut.\u_port[0].u_lane.u_hitless.u_map.u_ram .i_SRAM_1P_behavioral_bm_bist.memory)
  `LDC_STUCK_BANK(9, dut.\u_port[1].u_lane.u_hitless.u_map.u_ram .i_SRAM_1P_behavioral_bm_bist.memory)
  `LDC_STUCK_BANK(10, dut.\u_port[2].u_lane.u_hitless.u_map.u_ram .i_SRAM_1P_behavioral_bm_bist.memory)
  `LDC_STUCK_BANK(11, dut.\u_port[3].u_lane.u_hitless.u_map.u_ram .i_SRAM_1P_behavioral_bm_bist.memory)

  // STATUS FIELDS
  function automatic logic macro_fail(input logic [STATUS_BITS-1:0] status, input int macro);
    return macro < 8 ? status[2 + 10 * macro] : status[82 + 7 * (macro - 8)];
  endfunction

  function automatic int macro_address(input logic [STATUS_BITS-1:0] status, input int macro);
    return macro < 8 ? int'(status[3 + 10 * macro +: 9]) : int'(status[83 + 7 * (macro - 8) +: 6]);
  endfunction

  function automatic string macro_name(input int macro);
    return macro < 8 ? $sformatf("port %0d bank %0d", macro / 2, macro % 2) : $sformatf("port %0d map", macro - 8);
  endfunction

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] data_out;
    tap_dr(STATUS_BITS, '0, data_out);
    status = data_out[STATUS_BITS-1:0];
  endtask

  task automatic write_run(input logic run);
    logic [127:0] data_out;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'(run), data_out);
    tap_dr(1, 128'(run), data_out);
    if (data_out[0] !== run) fail($sformatf("MBIST_CTRL reads %b after writing %b", data_out[0], run));
  endtask

  task automatic clear_faults();
    for (int macro = 0; macro < MACROS; macro++) stuck_address[macro] = -1;
  endtask

  task automatic stick_cell(input int macro, input int address, input int bit_index, input logic value);
    stuck_address[macro] = address;
    stuck_bit[macro] = bit_index;
    stuck_value[macro] = value;
  endtask

  // ONE MBIST RUN
  // Every macro with a stuck cell must fail at exactly that address, and every other macro must pass:
  // March C- first reads a stuck-at-1 cell wrong in its r0 of element 1 and a stuck-at-0 cell in its
  // r1 of element 2, and every address below it reads right before that. A macro that still shows the
  // failure of the run before was not cleared at the start of this run, which the message says.
  task automatic mbist_run(input string name, input int faulty, input int address);
    int fail_address [MACROS] = '{default: -1};
    if (faulty >= 0 && faulty < MACROS) fail_address[faulty] = address;
    mbist_run_expect(name, fail_address, faulty >= 0);
  endtask

  task automatic mbist_run_expect(input string name, input int fail_address [MACROS], input bit faults);
    logic [STATUS_BITS-1:0] status;
    logic [127:0] data_out;
    int started;
    bit expect_pass;

    write_run(1'b0);
    fault_on = faults;
    tap_dr(1, 128'd1, data_out);
    started = core_cycles;
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== '0) fail($sformatf("%s: MBIST_STATUS %h while running, expected 0", name, status));
    while (status[0] !== 1'b1 && core_cycles - started < RUN_LIMIT) read_status(status);
    $display("%s: done seen %0d clk_core cycles after run was set (status polled every %0d tck)",
        name, core_cycles - started, STATUS_BITS + 5);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: MBIST not done after %0d clk_core cycles", name, RUN_LIMIT));
      return;
    end

    expect_pass = !faults;
    if (status[1] !== expect_pass) fail($sformatf("%s: pass is %b, expected %b", name, status[1], expect_pass));
    for (int macro = 0; macro < MACROS; macro++) begin
      logic expected_fail;
      int expected_address;
      bit kept;
      expected_fail = (fail_address[macro] >= 0);
      expected_address = expected_fail ? fail_address[macro] : 0;
      if (macro_fail(status, macro) !== expected_fail || macro_address(status, macro) != expected_address) begin
        kept = previous_fail[macro] === 1'b1 && macro_fail(status, macro) === 1'b1
            && macro_address(status, macro) == previous_address[macro];
        fail($sformatf("%s: %s fail %b address %0d, expected fail %b address %0d%s", name, macro_name(macro),
            macro_fail(status, macro), macro_address(status, macro), expected_fail, expected_address,
            kept ? ", the result of the run before was not cleared" : ""));
      end
      previous_fail[macro] = macro_fail(status, macro);
      previous_address[macro] = macro_address(status, macro);
    end
    $display("%s: pass %b, failing macros:%s", name, status[1], failing_list(status));
  endtask

  function automatic string failing_list(input logic [STATUS_BITS-1:0] status);
    string list = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_fail(status, macro) !== 1'b0) begin
        list = {list, $sformatf(" %s at %0d", macro_name(macro), macro_address(status, macro))};
      end
    end
    return list == "" ? " none" : list;
  endfunction

  int bank_fault = 2;
  int bank_address = 301;
  int bank_bit = 17;
  int bank_value = 0;
  int map_fault = 10;
  int map_address = 45;
  int map_bit = 40;
  int map_value = 1;
  int every_macro = 1;

  // STUCK CELL OF EVERY MACRO
  // Addresses, bits and values differ from macro to macro and from the single faults above, so a
  // result left from an earlier run cannot match the expected one.
  function automatic int every_address(input int macro);
    return macro < 8 ? 40 + 59 * macro : 3 + 17 * (macro - 8);
  endfunction

  function automatic int every_bit(input int macro);
    return (5 + 7 * macro) % (macro < 8 ? 32 : 64);
  endfunction

  initial begin
    logic [127:0] data_out;
    logic [STATUS_BITS-1:0] status;

    require_release("mbist");

    // A fault placed by other means than the bench (+inject=0) is still expected in the status.
    void'($value$plusargs("inject=%d", inject));
    void'($value$plusargs("bank_fault=%d", bank_fault));
    void'($value$plusargs("bank_address=%d", bank_address));
    void'($value$plusargs("bank_bit=%d", bank_bit));
    void'($value$plusargs("bank_value=%d", bank_value));
    void'($value$plusargs("map_fault=%d", map_fault));
    void'($value$plusargs("map_address=%d", map_address));
    void'($value$plusargs("map_bit=%d", map_bit));
    void'($value$plusargs("map_value=%d", map_value));
    void'($value$plusargs("every_macro=%d", every_macro));

    reset_all();
    tap_reset_tms();

    // IDCODE AND IDLE STATUS
    tap_dr(32, '0, data_out);
    if (data_out[31:0] !== idcode_value) fail($sformatf("IDCODE %h, expected %h", data_out[31:0], idcode_value));
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %h after reset, expected 0", status));

    // CLEAN RUN
    mbist_run("clean run", -1, 0);

    // STUCK CELL IN A DELAY BANK
    if (bank_fault >= 0) begin
      clear_faults();
      stick_cell(bank_fault, bank_address, bank_bit, bank_value[0]);
      mbist_run($sformatf("%s stuck at %0d, address %0d bit %0d", macro_name(bank_fault), bank_value,
          bank_address, bank_bit), bank_fault, bank_address);
    end

    // STUCK CELL IN A MAP SRAM
    if (map_fault >= 0) begin
      clear_faults();
      stick_cell(map_fault, map_address, map_bit, map_value[0]);
      mbist_run($sformatf("%s stuck at %0d, address %0d bit %0d", macro_name(map_fault), map_value,
          map_address, map_bit), map_fault, map_address);
    end

    // STUCK CELL IN EVERY MACRO, THEN CLEAN
    // Each collar must drop the failure of the run before at the clear and fail at its own address,
    // and then pass with address 0 in the clean run that follows.
    if (every_macro != 0) begin
      int fail_address [MACROS];
      clear_faults();
      for (int macro = 0; macro < MACROS; macro++) begin
        stick_cell(macro, every_address(macro), every_bit(macro), 1'(macro % 2));
        fail_address[macro] = every_address(macro);
      end
      mbist_run_expect("every macro stuck", fail_address, 1'b1);
      clear_faults();
      mbist_run("clean run after every macro", -1, 0);
    end

    // MBIST OFF
    fault_on = 1'b0;
    write_run(1'b0);
    finish_test("mbist");
  end

endmodule
