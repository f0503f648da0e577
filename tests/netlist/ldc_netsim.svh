// Pins, clocks, resets and TAP access shared by the netlist testbenches.

// PINS
logic [15:0] rx_data [4];
logic [1:0]  rx_k [4];
logic [4:0]  rx_comma [4];
logic [5:0]  rx_phase [4];
logic [3:0]  rx_fill [4];
logic [3:0]  txhf = '0;
wire  [15:0] cmb_data [4];
wire  [1:0]  cmb_k [4];
logic        clk_core = 1'b0;
logic        rst_core_n = 1'b1;
logic        clk_reg = 1'b0;
logic        rst_reg_n = 1'b1;
logic        reg_req = 1'b0;
logic        reg_we = 1'b0;
logic [15:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
wire         reg_ack;
wire  [31:0] reg_rdata;
logic        tck = 1'b0;
logic        trst_n = 1'b1;
logic        tms = 1'b1;
logic        tdi = 1'b0;
wire         tdo;
wire         tdo_en;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = '0;
wire  [7:0]  scan_out;

initial begin
  for (int port = 0; port < 4; port++) begin
    rx_data[port] = '0;
    rx_k[port] = '0;
    rx_comma[port] = '0;
    rx_phase[port] = '0;
    rx_fill[port] = '0;
  end
end

ldc_top dut (
  .rx0_data(rx_data[0]), .rx0_k(rx_k[0]), .rx0_comma(rx_comma[0]), .rx0_phase(rx_phase[0]), .rx0_fill(rx_fill[0]),
  .rx1_data(rx_data[1]), .rx1_k(rx_k[1]), .rx1_comma(rx_comma[1]), .rx1_phase(rx_phase[1]), .rx1_fill(rx_fill[1]),
  .rx2_data(rx_data[2]), .rx2_k(rx_k[2]), .rx2_comma(rx_comma[2]), .rx2_phase(rx_phase[2]), .rx2_fill(rx_fill[2]),
  .rx3_data(rx_data[3]), .rx3_k(rx_k[3]), .rx3_comma(rx_comma[3]), .rx3_phase(rx_phase[3]), .rx3_fill(rx_fill[3]),
  .txhf(txhf),
  .cmb0_data(cmb_data[0]), .cmb0_k(cmb_k[0]), .cmb1_data(cmb_data[1]), .cmb1_k(cmb_k[1]),
  .cmb2_data(cmb_data[2]), .cmb2_k(cmb_k[2]), .cmb3_data(cmb_data[3]), .cmb3_k(cmb_k[3]),
  .clk_core(clk_core), .rst_core_n(rst_core_n),
  .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
  .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
  .reg_ack(reg_ack), .reg_rdata(reg_rdata),
  .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
  .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
);

// CLOCKS
// Each free-running clock finishes its high phase when it is switched off, so it always stops low.
// Once all three have stopped, the bench drives the clock pins itself.
localparam realtime CORE_HALF = 4.069ns;
localparam realtime REG_HALF = 10ns;
localparam realtime TCK_HALF = 20ns;
localparam realtime SHIFT_HALF = 20ns;

bit core_on = 1'b1;
bit reg_on = 1'b1;
bit tck_on = 1'b1;
bit manual_clocks = 1'b0;

always #(CORE_HALF) if (!manual_clocks && (core_on || clk_core)) clk_core = !clk_core;
always #(REG_HALF) if (!manual_clocks && (reg_on || clk_reg)) clk_reg = !clk_reg;
always #(TCK_HALF) if (!manual_clocks && (tck_on || tck)) tck = !tck;

task automatic stop_clocks();
  core_on = 1'b0;
  reg_on = 1'b0;
  tck_on = 1'b0;
  #(4 * TCK_HALF);
  manual_clocks = 1'b1;
endtask

task automatic start_tck();
  manual_clocks = 1'b0;
  tck_on = 1'b1;
endtask

// One period of a single source on all three clock pins, for shift.
task automatic pulse_all();
  #(SHIFT_HALF);
  clk_core = 1'b1;
  clk_reg = 1'b1;
  tck = 1'b1;
  #(SHIFT_HALF);
  clk_core = 1'b0;
  clk_reg = 1'b0;
  tck = 1'b0;
endtask

task automatic pulse_core();
  #(SHIFT_HALF);
  clk_core = 1'b1;
  #(SHIFT_HALF);
  clk_core = 1'b0;
endtask

// RESETS
// All three resets fall together and each rises after two rising edges of its own clock, its
// minimum length. The core domain samples MBIST_CTRL.run, which only trst_n clears, so a core reset
// released before trst_n falls would leave the MBIST sequencer unknown in a four-state run.
task automatic reset_all();
  rst_core_n = 1'b0;
  rst_reg_n = 1'b0;
  trst_n = 1'b0;
  fork
    begin
      repeat (2) @(posedge clk_core);
      @(negedge clk_core) rst_core_n = 1'b1;
    end
    begin
      repeat (2) @(posedge clk_reg);
      @(negedge clk_reg) rst_reg_n = 1'b1;
    end
    begin
      repeat (2) @(posedge tck);
      @(negedge tck) trst_n = 1'b1;
    end
  join
endtask

// CHECKS
int errors = 0;

task automatic fail(input string message);
  errors++;
  $error("%s", message);
endtask

task automatic finish_test(input string name);
  if (errors == 0) begin
    $display("NETSIM PASS %s", name);
  end else begin
    $display("NETSIM FAIL %s: %0d errors", name, errors);
  end
  $finish;
endtask

// TAP
// The bench drives tms and tdi after the falling edge and samples tdo at the rising edge, where
// the block's tdo, changed on the falling edge, is stable.
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_SCAN_MODE = 4'b1010;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [3:0] IR_CAPTURE = 4'b0101;

// RELEASE
// The IDCODE version and part number come from the bench defines LDC_EXPECT_IDCODE_VERSION and
// LDC_EXPECT_IDCODE_PART of the design description, one and four hex digits, read as text.
`define LDC_NETSIM_TEXT(value) `"value`"
`ifdef LDC_EXPECT_IDCODE_VERSION
localparam string IDCODE_VERSION_TEXT = `LDC_NETSIM_TEXT(`LDC_EXPECT_IDCODE_VERSION);
`else
localparam string IDCODE_VERSION_TEXT = "";
`endif
`ifdef LDC_EXPECT_IDCODE_PART
localparam string IDCODE_PART_TEXT = `LDC_NETSIM_TEXT(`LDC_EXPECT_IDCODE_PART);
`else
localparam string IDCODE_PART_TEXT = "";
`endif
logic [3:0] idcode_version = '0;
logic [15:0] idcode_part = '0;
logic [31:0] idcode_value = '0;

// Fails, and gives 0, unless the text is exactly the given number of hex digits.
task automatic hex_text(input string name, input string text, input int digits, input string meaning,
                        output logic [31:0] value);
  bit good;
  value = '0;
  good = (text.len() == digits);
  for (int index = 0; index < text.len() && good; index++) begin
    byte digit;
    digit = text[index];
    if (digit >= "0" && digit <= "9") value = {value[27:0], 4'(digit - "0")};
    else if (digit >= "A" && digit <= "F") value = {value[27:0], 4'(digit - "A" + 10)};
    else if (digit >= "a" && digit <= "f") value = {value[27:0], 4'(digit - "a" + 10)};
    else good = 1'b0;
  end
  if (!good) begin
    fail($sformatf("%s is %s: it must hold %s", name, (text == "") ? "not defined or empty" : {"'", text, "'"}, meaning));
    value = '0;
  end
endtask

// A bench that expects the IDCODE stops here when the version or the part number is not given.
task automatic require_release(input string name);
  logic [31:0] value;
  hex_text("LDC_EXPECT_IDCODE_VERSION", IDCODE_VERSION_TEXT, 1, "the expected IDCODE version as one hex digit", value);
  idcode_version = value[3:0];
  hex_text("LDC_EXPECT_IDCODE_PART", IDCODE_PART_TEXT, 4, "the expected IDCODE part number as four hex digits", value);
  idcode_part = value[15:0];
  idcode_value = {idcode_version, idcode_part, 11'h000, 1'b1};
  if (errors != 0) finish_test(name);
endtask

task automatic tap_clock(input logic tms_bit, input logic tdi_bit, output logic tdo_bit, output logic tdo_en_bit);
  @(negedge tck);
  tms = tms_bit;
  tdi = tdi_bit;
  @(posedge tck);
  tdo_bit = tdo;
  tdo_en_bit = tdo_en;
endtask

task automatic tap_move(input logic tms_bit);
  logic unused_tdo;
  logic unused_en;
  tap_clock(tms_bit, 1'b0, unused_tdo, unused_en);
endtask

// Five clocks with tms high reach Test-Logic-Reset from any state, then Run-Test/Idle.
task automatic tap_reset_tms();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// Shifts from Run-Test/Idle through Shift-xR and back. tdo_en must be high at every shift sample
// and low again in Run-Test/Idle.
task automatic tap_shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  logic enable;
  data_out = '0;
  for (int index = 0; index < length; index++) begin
    tap_clock(index == length - 1, data_in[index], data_out[index], enable);
    if (enable !== 1'b1) fail($sformatf("tdo_en is %b at shift bit %0d", enable, index));
  end
  tap_move(1'b1);
  tap_move(1'b0);
  tap_clock(1'b0, 1'b0, enable, enable);
  if (tdo_en !== 1'b0) fail($sformatf("tdo_en is %b in Run-Test/Idle", tdo_en));
endtask

task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
  logic [127:0] data_out;
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_shift(4, 128'(instruction), data_out);
  captured = data_out[3:0];
endtask

task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  tap_shift(length, data_in, data_out);
endtask

task automatic tap_instruction(input logic [3:0] instruction);
  logic [3:0] captured;
  tap_ir(instruction, captured);
  if (captured !== IR_CAPTURE) fail($sformatf("instruction capture %b, expected %b", captured, IR_CAPTURE));
endtask

// Sets test_mode and leaves the TAP in Run-Test/Idle with tms low.
task automatic enter_test_mode();
  logic [127:0] data_out;
  tap_instruction(IR_SCAN_MODE);
  tap_dr(1, 128'd1, data_out);
  tap_dr(1, 128'd1, data_out);
  if (data_out[0] !== 1'b1) fail($sformatf("SCAN_MODE reads %b after writing 1", data_out[0]));
  tms = 1'b0;
endtask

// WATCHDOG
int watchdog_us = 2000;

initial begin
  void'($value$plusargs("watchdog_us=%d", watchdog_us));
  #(watchdog_us * 1us);
  $fatal(1, "NETSIM FAIL watchdog at %t", $realtime);
end
