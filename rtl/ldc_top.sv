// Link delay and ring calibration engine of the four-port hub.
module ldc_top #(
  parameter int N_CONTAINERS = ldc_release_pkg::N_CONTAINERS,
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  // WEST STREAMS
  input  logic [15:0] rx0_data,
  input  logic [1:0]  rx0_k,
  input  logic [4:0]  rx0_comma,
  input  logic [5:0]  rx0_phase,
  input  logic [3:0]  rx0_fill,
  input  logic [15:0] rx1_data,
  input  logic [1:0]  rx1_k,
  input  logic [4:0]  rx1_comma,
  input  logic [5:0]  rx1_phase,
  input  logic [3:0]  rx1_fill,
  input  logic [15:0] rx2_data,
  input  logic [1:0]  rx2_k,
  input  logic [4:0]  rx2_comma,
  input  logic [5:0]  rx2_phase,
  input  logic [3:0]  rx2_fill,
  input  logic [15:0] rx3_data,
  input  logic [1:0]  rx3_k,
  input  logic [4:0]  rx3_comma,
  input  logic [5:0]  rx3_phase,
  input  logic [3:0]  rx3_fill,
  input  logic [3:0]  txhf,

  // EAST STREAMS
  output logic [15:0] cmb0_data,
  output logic [1:0]  cmb0_k,
  output logic [15:0] cmb1_data,
  output logic [1:0]  cmb1_k,
  output logic [15:0] cmb2_data,
  output logic [1:0]  cmb2_k,
  output logic [15:0] cmb3_data,
  output logic [1:0]  cmb3_k,

  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        rst_core_n,

  // REGISTER PORT
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,        // no field uses bits 31 to 28
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST ACCESS PORT
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // TEST CONTROL
  logic test_mode;
  logic scan_shift;
  logic scan_mode;

  ldc_test_ctrl u_test (
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_shift(scan_shift)
  );

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;
  logic tck_rst_n;

  ldc_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ldc_reset_sync u_rst_reg (
    .clk(clk_reg),
    .rst_n_in(rst_reg_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n)
  );

  ldc_reset_sync u_rst_tck (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(tck_rst_n)
  );

  // PIN GROUPS PER PORT
  logic [3:0][15:0] rx_data;
  logic [3:0][1:0]  rx_k;
  logic [3:0][4:0]  rx_comma;
  logic [3:0][5:0]  rx_phase;
  logic [3:0][3:0]  rx_fill;
  logic [3:0][15:0] cmb_data;
  logic [3:0][1:0]  cmb_k;

  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_k = {rx3_k, rx2_k, rx1_k, rx0_k};
  assign rx_comma = {rx3_comma, rx2_comma, rx1_comma, rx0_comma};
  assign rx_phase = {rx3_phase, rx2_phase, rx1_phase, rx0_phase};
  assign rx_fill = {rx3_fill, rx2_fill, rx1_fill, rx0_fill};
  assign {cmb3_data, cmb2_data, cmb1_data, cmb0_data} = cmb_data;
  assign {cmb3_k, cmb2_k, cmb1_k, cmb0_k} = cmb_k;

  // CYCLE COUNTER
  logic [31:0] cycle_count;

  ldc_cycle_counter u_cycle (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .count(cycle_count)
  );

  // EAST TIMING
  logic        east_enable;
  logic [1:0]  east_source;
  logic [12:0] east_offset;
  logic        east_run;
  logic [4:0]  east_word;
  logic [7:0]  east_bf;
  logic [7:0]  east_hfn;
  logic [11:0] east_bfn;

  ldc_east_timing u_east (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_shift),
    .txhf(txhf),
    .enable(east_enable),
    .source(east_source),
    .offset(east_offset),
    .east_run(east_run),
    .east_word(east_word),
    .east_bf(east_bf),
    .east_hfn(east_hfn),
    .east_bfn(east_bfn)
  );

  // PORT SIGNALS
  logic [3:0]       meas_valid;
  logic [3:0]       meas_found;
  logic [3:0][31:0] meas_delta;
  logic [3:0][4:0]  meas_comma;
  logic [3:0][5:0]  meas_phase;
  logic [3:0][3:0]  meas_fill;
  logic [3:0]       locked;
  logic [3:0]       tx_synced;
  logic [3:0]       map_active;
  logic [3:0]       swap_pending;
  logic [3:0][7:0]  lock_losses;
  logic [3:0]       lock_losses_clear;
  logic [3:0][4:0]  phase;
  logic [3:0][7:0]  rx_hfn;
  logic [3:0][15:0] open_mask;
  logic [3:0]       map_req;
  logic             map_we;
  logic [5:0]       map_addr;
  logic [16:0]      map_wdata;
  logic [3:0]       map_ack;
  logic [3:0][16:0] map_rdata;
  logic [3:0]       swap_req;
  logic [3:0][15:0] comp;
  logic [3:0]       comp_valid;
  logic [7:0]       bank_fail;
  logic [7:0][8:0]  bank_fail_addr;
  logic [3:0]       map_fail;
  logic [3:0][5:0]  map_fail_addr;

  // MBIST BUS
  logic       mbist_active;
  logic       mbist_clear;
  logic       bist2p_en;
  logic       bist2p_wr;
  logic [8:0] bist2p_waddr;
  logic       bist2p_wbit;
  logic       bist2p_rd;
  logic [8:0] bist2p_raddr;
  logic       bist2p_rbit;
  logic       bist1p_en;
  logic       bist1p_wr;
  logic       bist1p_rd;
  logic [5:0] bist1p_addr;
  logic       bist1p_wbit;
  logic       bist1p_rbit;

  // PORTS
  for (genvar index = 0; index < 4; index++) begin : u_port
    ldc_port #(
      .PORT_INDEX(index),
      .N_CONTAINERS(N_CONTAINERS)
    ) u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_shift(scan_shift),
      .cycle_count(cycle_count),
      .rx_data(rx_data[index]),
      .rx_k(rx_k[index]),
      .rx_comma(rx_comma[index]),
      .rx_phase(rx_phase[index]),
      .rx_fill(rx_fill[index]),
      .txhf(txhf[index]),
      .east_run(east_run),
      .east_word(east_word),
      .east_bf(east_bf),
      .east_hfn(east_hfn),
      .east_bfn(east_bfn),
      .cmb_data(cmb_data[index]),
      .cmb_k(cmb_k[index]),
      .comp(comp[index]),
      .comp_valid(comp_valid[index]),
      .meas_valid(meas_valid[index]),
      .meas_found(meas_found[index]),
      .meas_delta(meas_delta[index]),
      .meas_comma(meas_comma[index]),
      .meas_phase(meas_phase[index]),
      .meas_fill(meas_fill[index]),
      .locked(locked[index]),
      .tx_synced(tx_synced[index]),
      .map_active(map_active[index]),
      .swap_pending(swap_pending[index]),
      .lock_losses(lock_losses[index]),
      .lock_losses_clear(lock_losses_clear[index]),
      .phase(phase[index]),
      .rx_hfn(rx_hfn[index]),
      .open_mask(open_mask[index]),
      .map_req(map_req[index]),
      .map_we(map_we),
      .map_addr(map_addr),
      .map_wdata(map_wdata),
      .map_ack(map_ack[index]),
      .map_rdata(map_rdata[index]),
      .swap_req(swap_req[index]),
      .mbist_active(mbist_active),
      .mbist_clear(mbist_clear),
      .bist2p_en(bist2p_en),
      .bist2p_wr(bist2p_wr),
      .bist2p_waddr(bist2p_waddr),
      .bist2p_wbit(bist2p_wbit),
      .bist2p_rd(bist2p_rd),
      .bist2p_raddr(bist2p_raddr),
      .bist2p_rbit(bist2p_rbit),
      .bist1p_en(bist1p_en),
      .bist1p_wr(bist1p_wr),
      .bist1p_rd(bist1p_rd),
      .bist1p_addr(bist1p_addr),
      .bist1p_wbit(bist1p_wbit),
      .bist1p_rbit(bist1p_rbit),
      .bank_fail(bank_fail[2 * index +: 2]),
      .bank0_fail_addr(bank_fail_addr[2 * index]),
      .bank1_fail_addr(bank_fail_addr[2 * index + 1]),
      .map_fail(map_fail[index]),
      .map_fail_addr(map_fail_addr[index])
    );
  end

  // DELAY CALCULATOR
  logic [3:0][23:0] toffset;
  logic [3:0][23:0] asym;
  logic [27:0]      ring_target;
  logic [3:0][26:0] t14;
  logic [3:0][27:0] cable;
  logic [3:0]       result_valid;
  logic [3:0]       pair_error;

  ldc_delay_calc u_calc (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_shift),
    .meas_valid(meas_valid),
    .meas_found(meas_found),
    .meas_delta(meas_delta),
    .meas_comma(meas_comma),
    .meas_phase(meas_phase),
    .meas_fill(meas_fill),
    .locked(locked),
    .toffset(toffset),
    .asym(asym),
    .ring_target(ring_target),
    .t14(t14),
    .cable(cable),
    .comp(comp),
    .result_valid(result_valid),
    .comp_valid(comp_valid),
    .pair_error(pair_error)
  );

  // REGISTER PORT
  logic        core_start;
  logic        core_we;
  logic [15:0] core_addr;
  logic [27:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  ldc_reg_if u_regif (
    .clk_reg(clk_reg),
    .rst_reg_n(reg_rst_n),
    .test_enable(scan_shift),
    .rst_core_pin_n(rst_core_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[27:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .core_start(core_start),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  ldc_regfile u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_shift),
    .core_start(core_start),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .cycle_count(cycle_count),
    .east_run(east_run),
    .mbist_active(mbist_active),
    .locked(locked),
    .tx_synced(tx_synced),
    .map_active(map_active),
    .swap_pending(swap_pending),
    .lock_losses(lock_losses),
    .lock_losses_clear(lock_losses_clear),
    .phase(phase),
    .rx_hfn(rx_hfn),
    .open_mask(open_mask),
    .t14(t14),
    .cable(cable),
    .comp(comp),
    .result_valid(result_valid),
    .comp_valid(comp_valid),
    .pair_error(pair_error),
    .east_enable(east_enable),
    .east_source(east_source),
    .east_offset(east_offset),
    .ring_target(ring_target),
    .toffset(toffset),
    .asym(asym),
    .swap_req(swap_req),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata)
  );

  // MBIST
  logic mbist_run;
  logic mbist_done;

  ldc_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_shift),
    .tck(tck),
    .rst_tck_n(tck_rst_n),
    .run_tck(mbist_run),
    .done_tck(mbist_done),
    .mbist_active(mbist_active),
    .mbist_clear(mbist_clear),
    .bist2p_en(bist2p_en),
    .bist2p_wr(bist2p_wr),
    .bist2p_waddr(bist2p_waddr),
    .bist2p_wbit(bist2p_wbit),
    .bist2p_rd(bist2p_rd),
    .bist2p_raddr(bist2p_raddr),
    .bist2p_rbit(bist2p_rbit),
    .bist1p_en(bist1p_en),
    .bist1p_wr(bist1p_wr),
    .bist1p_rd(bist1p_rd),
    .bist1p_addr(bist1p_addr),
    .bist1p_wbit(bist1p_wbit),
    .bist1p_rbit(bist1p_rbit)
  );

  // TEST ACCESS PORT
  // The TAP takes trst_n straight from the pin, as IEEE 1149.1 asks. Through
  // u_rst_tck its own SCAN_MODE register would select the bypass of its reset.
  ldc_tap #(
    .MANUFACTURER_ID(MANUFACTURER_ID)
  ) u_tap (
    .tck(tck),
    .rst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .mbist_run(mbist_run),
    .scan_mode(scan_mode),
    .mbist_done(mbist_done),
    .bank_fail(bank_fail),
    .bank_fail_addr(bank_fail_addr),
    .map_fail(map_fail),
    .map_fail_addr(map_fail_addr)
  );

endmodule
