// IEEE 1149.1 test access port with MBIST and scan mode control.
module ldc_tap #(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic           tck,
  input  logic           rst_n,            // trst_n from the pin
  input  logic           tms,
  input  logic           tdi,
  output logic           tdo,
  output logic           tdo_en,
  output logic           mbist_run,
  output logic           scan_mode,

  // MBIST RESULTS, HELD WHILE MBIST_DONE IS 1
  input  logic           mbist_done,       // synchronised to tck
  input  logic [7:0]     bank_fail,        // port 0 bank 0, port 0 bank 1, port 1 bank 0 and so on
  input  logic [7:0][8:0] bank_fail_addr,
  input  logic [3:0]     map_fail,
  input  logic [3:0][5:0] map_fail_addr
);

  // The version field of IDCODE is wired from metal-programmable ties.
  logic [3:0] version;

  ldc_revision #(
    .WIDTH(4),
    .VALUE(ldc_release_pkg::IDCODE_VERSION)
  ) u_version (
    .value(version)
  );

  // INSTRUCTIONS
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1010;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // TAP CONTROLLER
  // tap_state, tap_ir_shift, tap_ir and tap_scan_mode stay off the scan chains.
  logic [3:0] tap_state;
  logic [3:0] next_state;

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] tap_ir_shift;
  logic [3:0] tap_ir;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_ir_shift <= '0;
      tap_ir <= IR_IDCODE;
    end else begin
      if (tap_state == CAPTURE_IR) begin
        tap_ir_shift <= IR_CAPTURE;
      end else if (tap_state == SHIFT_IR) begin
        tap_ir_shift <= {tdi, tap_ir_shift[3:1]};
      end
      if (tap_state == TEST_LOGIC_RESET) begin
        tap_ir <= IR_IDCODE;
      end else if (tap_state == UPDATE_IR) begin
        tap_ir <= tap_ir_shift;
      end
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, with tdi entering at the selected length.
  logic [109:0] dr_shift;
  logic [107:0] results;
  logic [109:0] status_capture;
  logic         select_idcode;
  logic         select_status;
  logic         mbist_pass;
  logic         tap_scan_mode;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      results[10 * bank +: 10] = {bank_fail_addr[bank], bank_fail[bank]};
    end
    for (int map = 0; map < 4; map++) begin
      results[80 + 7 * map +: 7] = {map_fail_addr[map], map_fail[map]};
    end
  end

  assign select_idcode = (tap_ir == IR_IDCODE);
  assign select_status = (tap_ir == IR_MBIST_STATUS);
  assign mbist_pass = !(|bank_fail) && !(|map_fail);
  assign status_capture = mbist_done ? {results, mbist_pass, 1'b1} : 110'd0;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (tap_state == CAPTURE_DR) begin
      case (tap_ir)
        IR_IDCODE: dr_shift <= {78'd0, version, ldc_release_pkg::IDCODE_PART, MANUFACTURER_ID, 1'b1};
        IR_MBIST_CTRL: dr_shift <= {109'd0, mbist_run};
        IR_MBIST_STATUS: dr_shift <= status_capture;
        IR_SCAN_MODE: dr_shift <= {109'd0, tap_scan_mode};
        default: dr_shift <= '0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[109:1]};
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end
      if (!select_idcode && !select_status) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // UPDATE REGISTERS
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_run <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if ((tap_state == UPDATE_DR) && (tap_ir == IR_MBIST_CTRL)) begin
      mbist_run <= dr_shift[0];
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_scan_mode <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      tap_scan_mode <= 1'b0;
    end else if ((tap_state == UPDATE_DR) && (tap_ir == IR_SCAN_MODE)) begin
      tap_scan_mode <= dr_shift[0];
    end
  end

  assign scan_mode = tap_scan_mode;

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (tap_state == SHIFT_IR) ? tap_ir_shift[0] : dr_shift[0];
      tdo_en <= (tap_state == SHIFT_IR) || (tap_state == SHIFT_DR);
    end
  end

endmodule
