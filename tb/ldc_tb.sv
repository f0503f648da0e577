`timescale 1ns/1ps

// Self-checking top-level testbench of the link delay and ring calibration engine.
module ldc_tb;

  // SIZES AND LIMITS
  localparam int PORTS = 4;
  localparam int MAX_CONTAINERS = 16;      // containers per port that the interface allows at most
  localparam longint HF = 8192;
  localparam longint BF = 32;
  localparam longint LAT = 11;
  localparam longint DMIN = 64;
  localparam longint DMAX = 4028;
  localparam longint NEVER = 64'sd1 <<< 60;
  localparam longint SLACK = 76;           // two east basic frames and the latency
  localparam longint DECIDE = 7;           // decision cycle before an east basic frame start
  localparam longint FILL = 2018;          // decision cycle after the first counted receive frame start
  localparam longint READ_LEAD = 6;        // bank read before a sample's first word at the east pins
  localparam longint STOP_LAT = 8;         // east words are zero from W + 8
  localparam real EDGE_GAP = 2.0;          // ns between the tck edge that leaves Update-DR and clk_core edges
  localparam longint CALC = 292;           // receive basic frames 64 to 72 and a margin
  localparam longint TRAIN = 608;          // strobe train of 150 pulses, four cycles apart
  localparam longint MARCH = 5120;         // March C- on a bank: ten operations on each of 512 words
  localparam longint REPEAT = 10000;       // clk_core and clk_reg edges repeat every 81.38 us

  // RELEASE
  // The container count, the identification that the design must report and whether a PORT_STATUS
  // write clears lock_losses come from the bench defines of the design description, so that the
  // bench names no release. Each value is read as text and checked at time 0.
`define LDC_DEFINE_TEXT(value) `"value`"
`ifdef LDC_EXPECT_ID
  localparam bit ID_GIVEN = 1'b1;
  localparam string ID_TEXT = `LDC_DEFINE_TEXT(`LDC_EXPECT_ID);
`else
  localparam bit ID_GIVEN = 1'b0;
  localparam string ID_TEXT = "";
`endif
`ifdef LDC_EXPECT_IDCODE_VERSION
  localparam bit VERSION_GIVEN = 1'b1;
  localparam string VERSION_TEXT = `LDC_DEFINE_TEXT(`LDC_EXPECT_IDCODE_VERSION);
`else
  localparam bit VERSION_GIVEN = 1'b0;
  localparam string VERSION_TEXT = "";
`endif
`ifdef LDC_EXPECT_IDCODE_PART
  localparam bit PART_GIVEN = 1'b1;
  localparam string PART_TEXT = `LDC_DEFINE_TEXT(`LDC_EXPECT_IDCODE_PART);
`else
  localparam bit PART_GIVEN = 1'b0;
  localparam string PART_TEXT = "";
`endif
`ifdef LDC_CHECK_LOSS_CLEAR
  localparam bit CLEAR_GIVEN = 1'b1;
  localparam string CLEAR_TEXT = `LDC_DEFINE_TEXT(`LDC_CHECK_LOSS_CLEAR);
`else
  localparam bit CLEAR_GIVEN = 1'b0;
  localparam string CLEAR_TEXT = "";
`endif
`ifdef LDC_CONTAINERS
  localparam bit COUNT_GIVEN = 1'b1;
  localparam string COUNT_TEXT = `LDC_DEFINE_TEXT(`LDC_CONTAINERS);
`else
  localparam bit COUNT_GIVEN = 1'b0;
  localparam string COUNT_TEXT = "";
`endif
  logic [31:0] id_value = '0;                // LDC_ID
  logic [3:0] idcode_version = '0;
  logic [15:0] idcode_part = '0;
  logic [31:0] idcode_value = '0;
  bit check_loss_clear = 1'b0;               // a PORT_STATUS write clears lock_losses

  // CONTAINER GEOMETRY
  // Container k carries I in payload bits 2Wk to 2Wk + W - 1 and Q in the next W bits, with the
  // sample width W = min(16, 240 / N). At 16 containers a field spans up to three words, and a
  // word can carry the end of one container and the start of the next.
  int width = 16;
  int used_bits = 0;                         // payload bits of all containers
  longint samples = 64'sd1 <<< 16;           // sample values, 2 ** W
  int first_word [MAX_CONTAINERS];
  int last_word [MAX_CONTAINERS];

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_EAST_CTRL = 16'h0001;
  localparam logic [15:0] A_EAST_OFFSET = 16'h0002;
  localparam logic [15:0] A_RING_TARGET = 16'h0003;
  localparam logic [15:0] A_SWAP = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0005;
  localparam logic [15:0] A_CYCLE = 16'h0006;

  // TRACKED FIELDS
  localparam int F_LOCK = 0;
  localparam int F_CV = 1;
  localparam int F_TXS = 2;
  localparam int F_PERR = 3;
  localparam int F_ACT = 4;
  localparam int F_SWP = 5;
  localparam int F_LOSS = 6;
  localparam int F_PHASE = 7;
  localparam int F_HFN = 8;
  localparam int F_T14 = 9;
  localparam int F_CABLE = 10;
  localparam int F_COMP = 11;
  localparam int FIELDS = 12;
  localparam int G_EAST = PORTS * FIELDS;
  localparam int G_MBIST = G_EAST + 1;
  localparam int TRACKED = G_MBIST + 1;

  // CLOCKS, RESETS AND PINS
  real period_ns = 8.138;
  real half_core = 4.069;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic trst_n = 1'b0;
  longint cyc = 0;

  logic [15:0] rx_data [PORTS];
  logic [1:0] rx_k [PORTS];
  logic [4:0] rx_comma [PORTS];
  logic [5:0] rx_phase [PORTS];
  logic [3:0] rx_fill [PORTS];
  logic [3:0] txhf = 4'b0;
  wire [15:0] cmb_data [PORTS];
  wire [1:0] cmb_k [PORTS];

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  ldc_top dut (
    .rx0_data(rx_data[0]), .rx0_k(rx_k[0]), .rx0_comma(rx_comma[0]), .rx0_phase(rx_phase[0]), .rx0_fill(rx_fill[0]),
    .rx1_data(rx_data[1]), .rx1_k(rx_k[1]), .rx1_comma(rx_comma[1]), .rx1_phase(rx_phase[1]), .rx1_fill(rx_fill[1]),
    .rx2_data(rx_data[2]), .rx2_k(rx_k[2]), .rx2_comma(rx_comma[2]), .rx2_phase(rx_phase[2]), .rx2_fill(rx_fill[2]),
    .rx3_data(rx_data[3]), .rx3_k(rx_k[3]), .rx3_comma(rx_comma[3]), .rx3_phase(rx_phase[3]), .rx3_fill(rx_fill[3]),
    .txhf(txhf),
    .cmb0_data(cmb_data[0]), .cmb0_k(cmb_k[0]),
    .cmb1_data(cmb_data[1]), .cmb1_k(cmb_k[1]),
    .cmb2_data(cmb_data[2]), .cmb2_k(cmb_k[2]),
    .cmb3_data(cmb_data[3]), .cmb3_k(cmb_k[3]),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // LOOP BOUNDS
  // Loop bounds are variables so that the simulator keeps one copy of each loop body.
  int np = PORTS;
  int nc = 0;                              // containers per port, from LDC_CONTAINERS
  int nk = MAX_CONTAINERS;
  int nf = FIELDS;
  int ne = 64;
  int nh = 32;
  int nhint = 5;
  int nseg = 2;
  int nw = 30;
  int n_ro = 9;
  int n_unmapped = 10;
  int n_reg_sweep = 20;
  int n_core_sweep = 30;
  int n_tap_noise = 80;
  int n_first = 4;
  int n_stop_phases = 10;
  int n_reload_sweep = 16;
  int n_load_sweep = 31;
  int n_spare = 0;

  // RESULTS
  string test_name = "workload";
  string then_name = "";                   // a test that follows in the same run
  int errors = 0;
  int fail_count [string];
  longint wd_cycles = 40000;

  function automatic void fail(string key, string msg);
    errors++;
    if (!fail_count.exists(key)) fail_count[key] = 0;
    fail_count[key]++;
    if (fail_count[key] <= 3)
      $display("BENCH FAIL t=%0t cycle %0d %s: %s", $time, cyc, key, msg);
  endfunction

  // BENCH DEFINES
  // Returns 1 and reports the define when it is missing or is not exactly the given number of hex digits.
  function automatic bit hex_define(string name, bit given, string text, int digits, string meaning,
                                    output logic [31:0] value);
    value = '0;
    if (!given) begin
      fail("bench_define", $sformatf("%s is not defined: it must hold %s", name, meaning));
      return 1'b1;
    end
    if (text.len() != digits) begin
      fail("bench_define", $sformatf("%s is '%s': it must hold %s", name, text, meaning));
      return 1'b1;
    end
    for (int i = 0; i < digits; i++) begin
      byte c;
      logic [3:0] nibble;
      c = text[i];
      if (c >= "0" && c <= "9") nibble = 4'(c - "0");
      else if (c >= "A" && c <= "F") nibble = 4'(c - "A" + 10);
      else if (c >= "a" && c <= "f") nibble = 4'(c - "a" + 10);
      else begin
        fail("bench_define", $sformatf("%s is '%s': it must hold %s", name, text, meaning));
        return 1'b1;
      end
      value = {value[27:0], nibble};
    end
    return 1'b0;
  endfunction

  // Returns 1 and reports the define when it is missing or is not a container count the interface allows.
  function automatic bit count_define(string name, bit given, string text, string meaning, output int value);
    value = 0;
    if (!given) begin
      fail("bench_define", $sformatf("%s is not defined: it must hold %s", name, meaning));
      return 1'b1;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text[i];
      if (c < "0" || c > "9" || i >= 2) begin
        value = 0;
        break;
      end
      value = value * 10 + int'(c - "0");
    end
    if (value < 12 || value > MAX_CONTAINERS) begin
      fail("bench_define", $sformatf("%s is '%s': it must hold %s", name, text, meaning));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ARITHMETIC
  function automatic longint fdiv(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b) != 0 && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint fmod(longint a, longint b);
    return a - fdiv(a, b) * b;
  endfunction

  function automatic longint sgn(longint a);
    return (a > 0) ? 64'sd1 : ((a < 0) ? -64'sd1 : 64'sd0);
  endfunction

  function automatic longint sx(longint v, int bits);
    longint m;
    m = (64'sd1 <<< bits) - 1;
    v = v & m;
    if (v >= (64'sd1 <<< (bits - 1))) v = v - (64'sd1 <<< bits);
    return v;
  endfunction

  function automatic longint clampd(longint v);
    if (v < DMIN) return DMIN;
    if (v > DMAX) return DMAX;
    return v;
  endfunction

  function automatic longint interp(longint a, longint b, longint f);
    longint y;
    y = a + ((f * (b - a) + 32) >>> 6);
    if (y > samples / 2 - 1) y = samples / 2 - 1;
    if (y < -samples / 2) y = -samples / 2;
    return y;
  endfunction

  function automatic int unsigned mix(longint a, int pk, int id);
    int unsigned h;
    h = a[31:0] * 32'h9E37_79B1 + pk * 32'h85EB_CA6B + id * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Delay calculation of Pieris-LDC interface, section Delay calculation.
  function automatic void calc(longint rx, longint tx, longint fill, longint comma, longint phase,
                               longint toff, longint asym, longint rt,
                               output longint t14, output longint t12, output longint comp);
    longint delta, age, d;
    delta = (rx - fill - tx) & 64'hFFFF_FFFF;
    t14 = delta * 1280 + comma * 64 + phase;
    t12 = fdiv(t14 - toff + asym, 2);
    age = ((rx - tx) & 64'hFFFF_FFFF) * 1280 - t12;
    d = rt - age - 11 * 1280;
    comp = fdiv(d + 320, 640);
    if (comp > 32767) comp = 32767;
    if (comp < -32768) comp = -32768;
  endfunction

  // WEST STREAM MODEL
  int sg_mode [PORTS];                     // 0 frames, 1 random words, 2 idle, 3 lock and loss
  longint sg_base [PORTS];                 // a receive hyperframe start
  int sg_hfn0 [PORTS];                     // its hyperframe number
  int sg_id [PORTS];
  int sg_comma [PORTS];
  int sg_phase [PORTS];
  int sg_fill [PORTS];
  bit pv_valid [PORTS];
  longint pv_base [PORTS];
  int pv_id [PORTS];
  longint nx_from [PORTS];
  int nx_mode [PORTS];
  longint nx_base [PORTS];
  int nx_hfn0 [PORTS];
  int nx_comma [PORTS];
  int nx_phase [PORTS];
  int nx_fill [PORTS];
  longint miss_at [PORTS];
  longint rnd_kbase [PORTS];
  longint fr_a [PORTS];
  int fr_id [PORTS];
  logic [479:0] fr_bits [PORTS];
  int next_id = 1;
  longint c_i [PORTS][MAX_CONTAINERS];

  // TRANSMIT STROBES
  int tx_mode [PORTS];                     // 0 framer, 1 random, 2 none
  longint tx_t0 [PORTS];                   // a pulse of hyperframe number 0
  longint tx_from [PORTS];
  int tx_len0 [PORTS];
  bit tx_wrap [PORTS];                     // strobe train ahead of tx_t0
  bit tx_now [PORTS];
  int rnd_txlen [PORTS];

  // FRONT END MODEL
  bit fm_locked [PORTS];
  longint fm_cand [PORTS];
  longint fm_exp [PORTS];
  longint fm_hf [PORTS];
  int fm_comma [PORTS];
  int fm_phase [PORTS];
  int fm_fill [PORTS];
  int fm_losses [PORTS];
  bit fm_txprev [PORTS];
  longint fm_txstart [PORTS];
  int fm_txlen [PORTS];
  bit fm_synced [PORTS];
  int fm_txnum [PORTS];
  int kept_num [PORTS][8];
  longint kept_ts [PORTS][8];
  int kept_count [PORTS];
  bit cv_m [PORTS];
  longint comp_m [PORTS];
  longint comp_rise [PORTS];
  longint lk_from [PORTS];                 // first decision cycle with the fill after lock passed
  longint lk_until [PORTS];                // lock loss P + 2
  longint lk_lost [PORTS];                 // lock loss P
  longint cv_hold [PORTS];                 // frames decided before the loss counts keep comp_valid
  longint junk_from [PORTS];
  longint junk_until [PORTS];
  longint lock_t [PORTS];
  longint pairs_ok [PORTS];
  longint pairs_bad [PORTS];
  longint last_t14 [PORTS];
  longint last_t12 [PORTS];
  longint guard_until = 0;
  bit chk_on = 1'b1;

  // REGISTER AND MAP MODEL
  longint rt_m = 0;
  longint toff_m [PORTS];
  longint asym_m [PORTS];
  longint eoff_m = 0;
  longint map_off [PORTS][64];
  bit map_en [PORTS][64];
  bit map_known [PORTS][64];
  int act_m [PORTS];
  bit swp_m [PORTS];
  longint swap_h [PORTS];

  // CONTAINER MODEL
  bit ena_cur [PORTS][MAX_CONTAINERS];
  bit ena_old [PORTS][MAX_CONTAINERS];
  longint ena_until [PORTS][MAX_CONTAINERS];
  longint tgt_cur [PORTS][MAX_CONTAINERS];
  longint tgt_old [PORTS][MAX_CONTAINERS];
  longint tgt_until [PORTS][MAX_CONTAINERS];
  bit unk [PORTS][MAX_CONTAINERS];
  longint last_may [PORTS][MAX_CONTAINERS];
  longint must_since [PORTS][MAX_CONTAINERS];
  longint soft_may [PORTS][MAX_CONTAINERS];
  longint soft_since [PORTS][MAX_CONTAINERS];
  bit st_open [PORTS][MAX_CONTAINERS];
  bit st_skip [PORTS][MAX_CONTAINERS];
  longint st_d [PORTS][MAX_CONTAINERS];
  bit sn_open_ok [PORTS][MAX_CONTAINERS];
  bit sn_closed_ok [PORTS][MAX_CONTAINERS];
  bit sn_old_ok [PORTS][MAX_CONTAINERS];
  bit sn_unk [PORTS][MAX_CONTAINERS];
  longint sn_tc [PORTS][MAX_CONTAINERS];
  longint sn_to [PORTS][MAX_CONTAINERS];
  bit sn_junk [PORTS];
  bit bf_skip [PORTS];
  bit bf_bad [PORTS];
  logic [479:0] east_bits [PORTS];
  longint dec_a [PORTS][MAX_CONTAINERS];
  longint dec_f [PORTS][MAX_CONTAINERS];

  // ALIGNMENT OF EQUAL FIBRES
  bit align_on = 1'b0;
  longint tau [PORTS][MAX_CONTAINERS];
  longint tau_e [PORTS][MAX_CONTAINERS];

  // EAST TIMING MODEL
  bit e_on = 1'b0;
  longint e0 = NEVER;
  bit e_arm = 1'b0;
  longint e_arm_req = NEVER;
  longint e_arm_ack = NEVER;
  int e_src = 0;
  longint e_start = NEVER;
  longint e_dc_from = NEVER;
  longint e_dc_until = NEVER;
  longint e_stop_at = NEVER;
  bit tx_last [PORTS];
  longint e_hf_base = 0;                   // east hyperframe count added by a preload of the east HFN and BFN
  longint n_long [PORTS][4];               // checked numbering words of east hyperframes 38,399, 38,400, 614,399 and 614,400

  // MBIST MODEL
  longint mb_on = NEVER;
  longint mb_off = NEVER;
  longint mb_s = NEVER;                    // cycle S of the last entry
  longint mb_x = NEVER;                    // cycle X of the last exit
  longint mb_fill [PORTS];                 // first decision cycle with the fill after MBIST passed
  bit ro_seen [PORTS];
  bit ro_exact [PORTS];
  int n_entries = 0;

  // EXACT TCK EDGE
  realtime t_clk = 0.0;
  realtime tck_t = 0.0;
  longint tck_cyc = 0;
  realtime upd_t = 0.0;
  longint upd_cyc = 0;

  // EAST STOP
  logic [15:0] hist_d [PORTS][128];
  logic [1:0] hist_k [PORTS][128];
  longint st_req = NEVER;
  longint st_ack = NEVER;
  realtime st_req_t = 0.0;
  longint st_cut_lo = NEVER;
  longint st_cut_hi = NEVER;
  longint st_e0 = NEVER;
  longint st_hfi0 = 0;
  int n_stops = 0;

  // FRAME SNAPSHOTS
  longint sv_e [4];
  bit sv_open_ok [4][PORTS][MAX_CONTAINERS];
  bit sv_closed_ok [4][PORTS][MAX_CONTAINERS];
  bit sv_old_ok [4][PORTS][MAX_CONTAINERS];
  bit sv_unk [4][PORTS][MAX_CONTAINERS];
  bit sv_st_open [4][PORTS][MAX_CONTAINERS];
  bit sv_st_skip [4][PORTS][MAX_CONTAINERS];
  longint sv_st_d [4][PORTS][MAX_CONTAINERS];
  longint sv_tc [4][PORTS][MAX_CONTAINERS];
  longint sv_to [4][PORTS][MAX_CONTAINERS];
  bit sv_junk [4][PORTS];
  longint sv_last [4][PORTS];
  longint last_chk [PORTS];

  // TRACKED REGISTER FIELDS
  longint tv_cur [TRACKED];
  longint tv_prev [TRACKED];
  longint tv_tc [TRACKED];
  longint tv_ts [TRACKED];
  bit tv_dc [TRACKED];
  bit tv_pdc [TRACKED];

  // STATISTICS
  longint n_open [PORTS];
  longint n_closed [PORTS];
  longint n_steps = 0;
  longint lat2_max = -NEVER;
  longint lat2_min = NEVER;
  longint meas_from = NEVER;
  longint meas_to = NEVER;
  longint words_meas = 0;
  longint words_good = 0;
  longint x_req = 0;
  longint x_ack = 0;
  bit reg_abort = 1'b0;
  bit reg_quiet = 1'b0;
  realtime x_req_t = 0.0;
  realtime req_at = 0.0;                   // when set, the next request rises at this time
  longint tap_upd = 0;
  longint tap_cap = 0;
  time rst_time = 0;

  function automatic void tv_set(int id, longint v, longint tc, longint ts);
    if (tv_dc[id]) begin
      tv_prev[id] = v;
      tv_pdc[id] = 1'b1;
      tv_cur[id] = v;
      tv_tc[id] = tc;
      tv_ts[id] = ts;
      tv_dc[id] = 1'b0;
    end else if (v != tv_cur[id]) begin
      tv_prev[id] = tv_cur[id];
      tv_pdc[id] = 1'b0;
      tv_cur[id] = v;
      tv_tc[id] = tc;
      tv_ts[id] = ts;
    end
  endfunction

  function automatic bit tv_ok(int id, longint v);
    if (tv_dc[id]) return 1'b1;
    if (v == tv_cur[id] && x_ack >= tv_tc[id]) return 1'b1;
    if (x_req <= tv_ts[id] && (tv_pdc[id] || v == tv_prev[id])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void tv_check(int id, longint v, string what);
    if (!tv_ok(id, v))
      fail(what, $sformatf("read 0x%0h, expected 0x%0h (before cycle %0d: 0x%0h)", v, tv_cur[id], tv_ts[id], tv_prev[id]));
  endfunction

  // PAYLOAD FIELDS
  function automatic void set_geometry(int count);
    width = (240 / count < 16) ? 240 / count : 16;
    used_bits = 2 * width * count;
    samples = 64'sd1 <<< width;
    for (int k = 0; k < count; k++) begin
      first_word[k] = 2 + 2 * width * k / 16;
      last_word[k] = 2 + (2 * width * k + 2 * width - 1) / 16;
    end
  endfunction

  function automatic longint payload_field(logic [479:0] bits, int low, int size);
    logic [479:0] shifted;
    shifted = bits >> low;
    return longint'(shifted[31:0]) & ((64'sd1 <<< size) - 1);
  endfunction

  function automatic bit in_word(int k, longint w);
    return w >= first_word[k] && w <= last_word[k];
  endfunction

  // SAMPLE CONTENT
  function automatic longint ival(int p, int k, longint a);
    return sx(2 * a + c_i[p][k], width);
  endfunction

  function automatic longint qval(int p, int k, int id, longint a);
    return sx(longint'(mix(a, p * nc + k, id)), width);
  endfunction

  function automatic void build_frame(int p, longint a);
    fr_a[p] = a;
    fr_id[p] = sg_id[p];
    for (int k = 0; k < nc; k++) begin
      longint iv, qv;
      iv = ival(p, k, a);
      qv = qval(p, k, sg_id[p], a);
      for (int b = 0; b < width; b++) begin
        fr_bits[p][2 * width * k + b] = iv[b];
        fr_bits[p][2 * width * k + width + b] = qv[b];
      end
    end

    // Payload words that no container uses carry noise on the west side.
    for (int j = used_bits / 16; j < nw; j++) fr_bits[p][16 * j +: 16] = 16'(mix(a, 1000 + j, sg_id[p]));
  endfunction

  // West word of port p in cycle n; kp marks a K28.5 word.
  task automatic gen_word(input int p, input longint n, output logic [15:0] d, output logic [1:0] k, output bit kp);
    longint rel, hfi, pos, bfi, w, a, hfn;
    int unsigned r;
    r = $urandom;
    kp = 1'b0;
    d = r[15:0];
    k = 2'b00;
    if (sg_mode[p] == 2) begin
      d = 16'h0;
    end else if (sg_mode[p] == 3) begin
      // K28.5 pairs every HF + 1 cycles: the first of a pair locks and the second drops the lock
      d = 16'h0;
      if (fmod(n - rnd_kbase[p], HF + 1) < 2) begin
        d[7:0] = 8'hBC;
        k = 2'b01;
        kp = 1'b1;
      end
    end else if (sg_mode[p] == 1) begin
      if (fmod(n - rnd_kbase[p], HF) == 0 || r[31:22] == 10'h0) begin
        d = {r[15:8], 8'hBC};
        k = 2'b01;
        kp = 1'b1;
      end else if (r[21:19] == 3'b0) begin
        k = r[17:16];
        if (k == 2'b01) d[7:0] = 8'hBD;
      end
    end else begin
      rel = n - sg_base[p];
      hfi = fdiv(rel, HF);
      pos = rel - hfi * HF;
      bfi = pos / BF;
      w = pos % BF;
      a = n - w;
      if (w == 0) begin
        if (bfi == 0) begin
          d[7:0] = 8'hBC;
          if (n != miss_at[p]) begin
            k = 2'b01;
            kp = 1'b1;
          end
        end else if (bfi == 64) begin
          hfn = fmod(sg_hfn0[p] + hfi, 150);
          d[7:0] = hfn[7:0];
        end else begin
          // Near misses of K28.5 in control words that must not be taken for it.
          case (bfi % 8)
            3: begin k = 2'b01; d[7:0] = 8'hBC ^ (8'd1 << ((bfi / 8) % 8)); end
            5: begin k = 2'b11; d[7:0] = 8'hBC; end
            6: begin k = 2'b10; d[7:0] = 8'hBC; end
            default: ;
          endcase
        end
      end else if (w == 1) begin
        if (bfi % 4 == 1) begin
          k = 2'b10;
          d[7:0] = 8'hBC;
        end
      end else begin
        if (a != fr_a[p] || fr_id[p] != sg_id[p]) build_frame(p, a);
        d = fr_bits[p][16 * (w - 2) +: 16];
      end
    end
  endtask

  function automatic bit gen_tx(int p, longint n);
    longint rel, j, pos, hfn;
    int unsigned r;
    if (tx_mode[p] == 2) return 1'b0;
    if (tx_mode[p] == 1) begin
      r = $urandom;
      if (rnd_txlen[p] > 0) begin
        rnd_txlen[p]--;
        return 1'b1;
      end
      if (r[11:0] < 6) begin
        rnd_txlen[p] = r[13:12] % 3;
        return 1'b1;
      end
      return 1'b0;
    end
    if (n < tx_from[p]) return 1'b0;
    rel = n - tx_t0[p];

    // A two-cycle pulse and 149 one-cycle pulses, so that the hyperframe at tx_t0 takes
    // number 0 from a one-cycle pulse after number 149.
    if (tx_wrap[p] && rel < 0) begin
      pos = rel + TRAIN;
      if (pos < 0) return 1'b0;
      return pos < 2 || (pos % 4 == 0 && pos <= 4 * 149);
    end

    j = fdiv(rel, HF);
    pos = rel - j * HF;
    hfn = fmod(j, 150);
    if (tx_wrap[p] && j == 0) return pos == 0;
    return (pos == 0) || (hfn == 0 && pos < tx_len0[p]);
  endfunction

  // CONTAINER TARGETS
  function automatic void set_target(int p, int k, longint v, longint limit);
    if (v != tgt_cur[p][k]) begin
      tgt_old[p][k] = tgt_cur[p][k];
      tgt_cur[p][k] = v;
      tgt_until[p][k] = limit;
    end
  endfunction

  function automatic void set_enable(int p, int k, bit v, longint limit);
    if (v != ena_cur[p][k]) begin
      ena_old[p][k] = ena_cur[p][k];
      ena_cur[p][k] = v;
      ena_until[p][k] = limit;
    end
  endfunction

  function automatic void retarget(int p, longint limit);
    for (int k = 0; k < nc; k++) begin
      int e;
      e = act_m[p] * 32 + k;
      set_target(p, k, clampd(comp_m[p] + map_off[p][e]), limit);
      set_enable(p, k, map_en[p][e], limit);
      unk[p][k] = !map_known[p][e];
    end
  endfunction

  // FRONT END MODEL
  function automatic void fm_reset(int p);
    fm_locked[p] = 1'b0;
    fm_cand[p] = -1;
    fm_exp[p] = NEVER;
    fm_hf[p] = NEVER;
    fm_losses[p] = 0;
    fm_txprev[p] = 1'b0;
    fm_synced[p] = 1'b0;
    fm_txnum[p] = 0;
    kept_count[p] = 0;
    cv_m[p] = 1'b0;
    comp_m[p] = 0;
    comp_rise[p] = NEVER;
    lk_from[p] = NEVER;
    lk_until[p] = NEVER;
    lk_lost[p] = NEVER;
    cv_hold[p] = -NEVER;
    act_m[p] = 0;
    swp_m[p] = 1'b0;
    swap_h[p] = NEVER;
    toff_m[p] = 0;
    asym_m[p] = 0;
  endfunction

  function automatic void lock_drop(int p, longint n);
    fm_locked[p] = 1'b0;
    fm_cand[p] = -1;
    fm_exp[p] = NEVER;
    if (fm_losses[p] < 255) fm_losses[p]++;
    if (cv_m[p]) cv_hold[p] = n + 2 + DECIDE;
    cv_m[p] = 1'b0;
    lk_until[p] = n + 2;
    lk_lost[p] = n;
    tv_set(p * FIELDS + F_LOCK, 0, n, n + 8);
    tv_set(p * FIELDS + F_LOSS, fm_losses[p], n, n + 8);
    tv_set(p * FIELDS + F_CV, 0, n, n + 8);
    tv_set(p * FIELDS + F_COMP, tv_cur[p * FIELDS + F_COMP] & 64'h7FFF_FFFF, n, n + 8);
    tv_dc[p * FIELDS + F_PHASE] = 1'b1;
    tv_dc[p * FIELDS + F_T14] = 1'b1;
    tv_dc[p * FIELDS + F_CABLE] = 1'b1;
  endfunction

  function automatic void phase_track(int p, longint n);
    tv_dc[p * FIELDS + F_PHASE] = 1'b1;
  endfunction

  function automatic void pairing(int p, longint n, int hfn);
    int found;
    longint tx, delta, t14, t12, comp;
    found = -1;
    for (int i = 0; i < kept_count[p]; i++)
      if (kept_num[p][i] == hfn) found = i;
    tv_set(p * FIELDS + F_HFN, hfn, n, n + CALC);
    if (e_on && e0 != NEVER && e_start < fm_hf[p]) begin
      tv_dc[p * FIELDS + F_PHASE] = 1'b1;
      tv_set(p * FIELDS + F_PHASE, fmod(e0 - fm_hf[p] - 6, 32), n, n + CALC);
    end
    if (found >= 0) begin
      tx = kept_ts[p][found];
      delta = (fm_hf[p] - fm_fill[p] - tx) & 64'hFFFF_FFFF;
    end
    if (found < 0 || delta >= 65536) begin
      pairs_bad[p]++;
      tv_set(p * FIELDS + F_PERR, 1, n, n + CALC);
      return;
    end
    calc(fm_hf[p], tx, fm_fill[p], fm_comma[p], fm_phase[p], toff_m[p], asym_m[p], rt_m, t14, t12, comp);
    pairs_ok[p]++;
    last_t14[p] = t14;
    last_t12[p] = t12;
    tv_set(p * FIELDS + F_PERR, 0, n, n + CALC);
    tv_set(p * FIELDS + F_T14, (64'd1 << 31) | (t14 & 64'h7FF_FFFF), n, n + CALC);
    tv_set(p * FIELDS + F_CABLE, (64'd1 << 31) | (t12 & 64'hFFF_FFFF), n, n + CALC);
    tv_set(p * FIELDS + F_COMP, (64'd1 << 31) | (comp & 64'hFFFF), n, n + CALC);
    tv_set(p * FIELDS + F_CV, 1, n, n + CALC);
    if (!cv_m[p]) begin
      cv_m[p] = 1'b1;
      comp_rise[p] = n;
      comp_m[p] = comp;
      retarget(p, n);
      for (int k = 0; k < nc; k++) tgt_old[p][k] = tgt_cur[p][k];
    end else begin
      comp_m[p] = comp;
      retarget(p, n + CALC);
    end
  endfunction

  function automatic void tx_pulse_end(int p, longint start, int len);
    if (len >= 2) begin
      fm_txnum[p] = 0;
      if (!fm_synced[p]) tv_set(p * FIELDS + F_TXS, 1, start, start + 8);
      fm_synced[p] = 1'b1;
    end else if (fm_synced[p]) begin
      fm_txnum[p] = (fm_txnum[p] + 1) % 150;
    end
    if (fm_synced[p]) begin
      if (kept_count[p] == 8) begin
        for (int i = 0; i < 7; i++) begin
          kept_num[p][i] = kept_num[p][i + 1];
          kept_ts[p][i] = kept_ts[p][i + 1];
        end
        kept_count[p] = 7;
      end
      kept_num[p][kept_count[p]] = fm_txnum[p];
      kept_ts[p][kept_count[p]] = start;
      kept_count[p]++;
    end
  endfunction

  task automatic fm_step(input int p, input longint n, input logic [15:0] d, input logic [1:0] k,
                         input int comma, input int phase, input int fill, input bit tx);
    bit is_k;
    is_k = (k == 2'b01) && (d[7:0] == 8'hBC);
    if (n <= guard_until) begin
      if ((is_k || tx) && sg_mode[p] == 0 && chk_on)
        fail("schedule", $sformatf("port %0d has a stimulus event in cycle %0d, too close to a core reset", p, n));
      return;
    end
    if (fm_locked[p]) begin
      if (n == fm_exp[p]) begin
        if (is_k) begin
          fm_hf[p] = n;
          fm_exp[p] = n + HF;
          fm_comma[p] = comma;
          fm_phase[p] = phase;
          fm_fill[p] = fill;
        end else begin
          lock_drop(p, n);
        end
      end else if (is_k) begin
        lock_drop(p, n);
        fm_cand[p] = n;
      end
    end else if (is_k) begin
      if (fm_cand[p] >= 0 && n == fm_cand[p] + HF) begin
        fm_locked[p] = 1'b1;
        fm_hf[p] = n;
        fm_exp[p] = n + HF;
        fm_comma[p] = comma;
        fm_phase[p] = phase;
        fm_fill[p] = fill;
        lock_t[p] = n;
        lk_from[p] = n + BF + FILL;
        lk_until[p] = NEVER;
        if (junk_from[p] != NEVER) junk_until[p] = n;
        tv_set(p * FIELDS + F_LOCK, 1, n, n + 8);
        phase_track(p, n);
      end else begin
        fm_cand[p] = n;
      end
    end
    if (fm_locked[p] && n == fm_hf[p] + 64 * BF) pairing(p, n, int'(d[7:0]));
    if (tx) begin
      if (!fm_txprev[p]) begin
        fm_txstart[p] = n;
        fm_txlen[p] = 1;
      end else begin
        fm_txlen[p]++;
      end
    end else if (fm_txprev[p]) begin
      tx_pulse_end(p, fm_txstart[p], fm_txlen[p]);
    end
    fm_txprev[p] = tx;
  endtask

  function automatic void core_reset_model(longint n);
    for (int p = 0; p < np; p++) begin
      fm_reset(p);
      for (int f = 0; f < nf; f++) begin
        tv_dc[p * FIELDS + f] = 1'b0;
        tv_set(p * FIELDS + f, 0, n, n + 4);
      end
      tv_dc[p * FIELDS + F_PHASE] = 1'b1;
      for (int k = 0; k < nc; k++) begin
        retarget(p, n);
        ena_until[p][k] = n;
        tgt_until[p][k] = n;
      end
    end
    rt_m = 0;
    eoff_m = 0;
    e_on = 1'b0;
    e0 = NEVER;
    e_arm = 1'b0;
    e_stop_at = NEVER;
    tv_set(G_EAST, 0, n, n + 4);
    guard_until = n + 6;
    if (mb_on != NEVER && mb_off == NEVER) mb_on = n;
  endfunction

  // CONDITIONS OF AN OPEN CONTAINER
  // Lock, fill and MBIST are exact at the decision cycle d; comp_valid and enable keep their bounds.
  function automatic bit hard_port(int p, longint d);
    return d >= lk_from[p] && d < lk_until[p] && !(d >= mb_s && d < mb_fill[p]);
  endfunction

  function automatic void cond_update(longint n);
    bit e_may, e_must;
    e_may = e_on || (n <= e_dc_until && n >= e_dc_from);
    e_must = e_on && !(n >= e_dc_from && n <= e_dc_until);
    for (int p = 0; p < np; p++) begin
      bit cv, hard, s_may, s_must;
      cv = cv_m[p] || n < cv_hold[p];
      hard = hard_port(p, n);
      s_may = cv;
      s_must = cv && (n >= comp_rise[p] + CALC);
      for (int k = 0; k < nc; k++) begin
        bit en_may, en_must;
        en_may = ena_cur[p][k] || (n < ena_until[p][k] && ena_old[p][k]) || unk[p][k];
        en_must = ena_cur[p][k] && (n >= ena_until[p][k] || ena_old[p][k]) && !unk[p][k];
        if (s_may && en_may) soft_may[p][k] = n;
        if (s_must && en_must) begin
          if (soft_since[p][k] == NEVER) soft_since[p][k] = n;
        end else begin
          soft_since[p][k] = NEVER;
        end
        if (e_may && hard && s_may && en_may) last_may[p][k] = n;
        if (e_must && hard && s_must && en_must) begin
          if (must_since[p][k] == NEVER) must_since[p][k] = n;
        end else begin
          must_since[p][k] = NEVER;
        end
      end
    end
  endfunction

  // Second east basic frame start after cycle c: the last frame at which a container whose
  // conditions hold from c may still be closed is the first one.
  function automatic longint second_frame(longint c);
    if (c == NEVER || e0 == NEVER) return NEVER;
    if (c < e0) return e0 + BF;
    return e0 + (fdiv(c - e0, BF) + 2) * BF;
  endfunction

  // APPLIED DELAY DECODE
  function automatic bit verify(int p, int k, int id, longint a, longint f, longint yi, longint yq);
    if (interp(ival(p, k, a), ival(p, k, a + BF), f) != yi) return 1'b0;
    return interp(qval(p, k, id, a), qval(p, k, id, a + BF), f) == yq;
  endfunction

  function automatic bit decode(int p, int k, longint e, longint yi, longint yq, output longint dly);
    longint base, r, v, f, a0, a, x, hx;
    longint hints [5];
    int id;
    hints[0] = st_d[p][k] - 1;
    hints[1] = st_d[p][k];
    hints[2] = st_d[p][k] + 1;
    hints[3] = sn_tc[p][k];
    hints[4] = sn_to[p][k];
    dly = 0;
    for (int s = 0; s < nseg; s++) begin
      if (s == 0) begin
        if (sg_mode[p] != 0) continue;
        base = sg_base[p];
        id = sg_id[p];
      end else begin
        if (!pv_valid[p]) continue;
        base = pv_base[p];
        id = pv_id[p];
      end
      r = fmod(base, BF);
      v = fmod(yi - c_i[p][k], samples);
      f = fmod(v - 2 * r, 64);
      a0 = fmod((v - f) / 2, samples / 2);
      a = (e - LAT) - fmod((e - LAT) - a0, samples / 2);
      if (verify(p, k, id, a, f, yi, yq)) begin
        dly = 2 * (e - LAT - a) - f;
        dec_a[p][k] = a;
        dec_f[p][k] = f;
        return 1'b1;
      end
      // Samples across the wrap of the ramp do not decode directly.
      for (int h = 0; h < nhint; h++) begin
        x = 2 * (e - LAT) - hints[h];
        hx = fdiv(x, 2);
        a = hx - fmod(hx - r, BF);
        f = x - 2 * a;
        if (f >= 0 && f < 64 && verify(p, k, id, a, f, yi, yq)) begin
          dly = hints[h];
          dec_a[p][k] = a;
          dec_f[p][k] = f;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction


  // Samples expected at a given applied delay, for failure messages.
  function automatic void expect_at(int p, int k, longint e, longint dly, output longint ei, output longint eq);
    longint x, hx, a, f;
    x = 2 * (e - LAT) - dly;
    hx = fdiv(x, 2);
    a = hx - fmod(hx - fmod(sg_base[p], BF), BF);
    f = x - 2 * a;
    ei = interp(ival(p, k, a), ival(p, k, a + BF), f);
    eq = interp(qval(p, k, sg_id[p], a), qval(p, k, sg_id[p], a + BF), f);
  endfunction

  // EAST BASIC FRAME CHECK
  longint bad_frames [PORTS][MAX_CONTAINERS];

  function automatic longint low_delay(int p, int k);
    longint d;
    d = sn_tc[p][k];
    if (sn_to[p][k] < d) d = sn_to[p][k];
    if (st_open[p][k] && st_d[p][k] < d) d = st_d[p][k];
    return d;
  endfunction

  task automatic check_bf(input int p, input longint e);
    bit good, all_open, zero, refused;
    last_chk[p] = e;
    good = !bf_bad[p] && !bf_skip[p];
    all_open = 1'b1;
    if (!bf_skip[p] && (east_bits[p] >> used_bits) != '0) begin
      good = 1'b0;
      fail("east_unused", $sformatf("port %0d east frame %0d: payload bits from %0d on read %h, expected zero",
                                    p, e, used_bits, east_bits[p] >> used_bits));
    end
    for (int k = 0; k < nc; k++) begin
      longint yi, yq, dly, step;
      bit ok;
      yi = sx(payload_field(east_bits[p], 2 * width * k, width), width);
      yq = sx(payload_field(east_bits[p], 2 * width * k + width, width), width);
      if (bf_skip[p]) begin
        st_skip[p][k] = 1'b1;
        all_open = 1'b0;
        continue;
      end
      zero = (yi == 0 && yq == 0);

      // Reads from cycle S on are refused, also within the frame in which MBIST starts.
      refused = (e + first_word[k] - READ_LEAD >= mb_s) && (e - DECIDE < mb_fill[p]);
      if (refused || !sn_open_ok[p][k]) begin
        if (!zero) begin
          good = 1'b0;
          bad_frames[p][k]++;
          if (refused && sn_open_ok[p][k])
            fail("mbist_entry", $sformatf("port %0d container %0d sends I %0d Q %0d at east frame %0d, first word in cycle %0d, read after S = %0d",
                                          p, k, yi, yq, e, e + first_word[k], mb_s));
          else
            fail("open", $sformatf("port %0d container %0d sends I %0d Q %0d at east frame %0d while a condition has failed",
                                   p, k, yi, yq, e));
        end
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b0;
        n_closed[p]++;
        all_open = 1'b0;
        continue;
      end
      if (zero && sn_closed_ok[p][k]) begin
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b0;
        n_closed[p]++;
        all_open = 1'b0;
        continue;
      end

      // A frame started before the lock loss counts may read words that came after it.
      if (e < lk_lost[p] + DECIDE + 2 && e - LAT - fdiv(low_delay(p, k) - 1, 2) + BF + last_word[k] > lk_lost[p]) begin
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b1;
        all_open = 1'b0;
        continue;
      end
      if (zero) begin
        all_open = 1'b0;
        good = 1'b0;
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b1;
        bad_frames[p][k]++;
        fail("closed", $sformatf("port %0d container %0d sends zero at east frame %0d while it must be open (target %0d)",
                                 p, k, e, sn_tc[p][k]));
        continue;
      end
      ok = decode(p, k, e, yi, yq, dly);
      if (!ok) begin
        all_open = 1'b0;
        good = 1'b0;
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b1;
        if (!sn_junk[p]) begin
          bad_frames[p][k]++;
          begin
            longint ei, eq;
            expect_at(p, k, e, sn_tc[p][k], ei, eq);
            fail("decode", $sformatf("port %0d container %0d at east frame %0d: I %0d Q %0d match no sample pair (target %0d gives I %0d Q %0d, last delay %0d)",
                                     p, k, e, yi, yq, sn_tc[p][k], ei, eq, st_d[p][k]));
          end
        end
        continue;
      end
      if (dly < DMIN || dly > DMAX) begin
        bad_frames[p][k]++;
        fail("range", $sformatf("port %0d container %0d applied delay %0d outside 64 to 4028", p, k, dly));
      end
      if (sn_unk[p][k] || st_skip[p][k]) begin
        // no reference for this frame
      end else if (!st_open[p][k]) begin
        if (!(dly == sn_tc[p][k] || (sn_old_ok[p][k] && dly == sn_to[p][k]))) begin
          good = 1'b0;
          bad_frames[p][k]++;
          fail("open_delay", $sformatf("port %0d container %0d opened at east frame %0d with delay %0d, target %0d",
                                       p, k, e, dly, sn_tc[p][k]));
        end
      end else begin
        step = dly - st_d[p][k];
        if (step != 0) n_steps++;
        if (!(step == sgn(sn_tc[p][k] - st_d[p][k]) || (sn_old_ok[p][k] && step == sgn(sn_to[p][k] - st_d[p][k])))) begin
          good = 1'b0;
          bad_frames[p][k]++;
          fail("step", $sformatf("port %0d container %0d at east frame %0d: delay %0d after %0d, target %0d",
                                 p, k, e, dly, st_d[p][k], sn_tc[p][k]));
        end
      end
      if (align_on && p < 2) begin
        tau[p][k] = 2 * (dec_a[p][k] - sg_fill[p]) + dec_f[p][k];
        tau_e[p][k] = e;
        if (p == 1 && tau_e[0][k] == e && tau[0][k] != tau[1][k])
          fail("alignment", $sformatf("container %0d: ports 0 and 1 with equal fibres send remote times %0d and %0d steps at east frame %0d",
                                      k, tau[0][k], tau[1][k], e));
      end
      if (dly == sn_tc[p][k] && !sn_unk[p][k]) begin
        longint lat2;
        lat2 = 2 * (e - dec_a[p][k]) - sn_tc[p][k] - dec_f[p][k];
        if (lat2 > lat2_max) lat2_max = lat2;
        if (lat2 < lat2_min) lat2_min = lat2;
      end
      st_open[p][k] = 1'b1;
      st_skip[p][k] = 1'b0;
      st_d[p][k] = dly;
      n_open[p]++;
    end
    if (e >= meas_from && e < meas_to) begin
      words_meas += BF;
      if (good && all_open) words_good += BF;
    end
  endtask

  // EAST STREAM CHECK
  function automatic void control_word(longint rel, output logic [15:0] ed, output logic [1:0] ek);
    longint w, bfi, hfi;
    w = rel % BF;
    bfi = (rel % HF) / BF;
    hfi = rel / HF + e_hf_base;
    ed = 16'h0;
    ek = 2'b00;
    if (w == 0) begin
      case (bfi)
        0: begin ed = 16'h50BC; ek = 2'b01; end
        64: ed = 16'(hfi % 150);
        128: ed = 16'((hfi / 150) % 256);
        192: ed = 16'(((hfi / 150) / 256) % 16);
        default: ;
      endcase
    end
  endfunction

  // Normal east word of port p in cycle c as seen at the frame snapshots: any marks a word without a
  // reference, can_zero a word that may be zero, and match tells whether v is one of the values.
  // Where a word carries bits of two containers, each container's bits are checked against its own
  // values, and the bits of a container without a reference are left out.
  function automatic void normal_word(int p, longint c, logic [15:0] v, logic [1:0] kv,
                                      output bit any, output bit can_zero, output bit match);
    longint rel, e, w, m, low;
    int slot;
    bit unchecked;
    logic [15:0] ed;
    logic [1:0] ek;
    any = 1'b0;
    can_zero = 1'b0;
    match = 1'b0;
    rel = c - st_e0;
    w = rel % BF;
    e = c - w;
    low = 16 * (w - 2);
    if (w < 2 || low >= used_bits) begin
      control_word(rel, ed, ek);
      if (w >= 2) begin
        ed = 16'h0;
        ek = 2'b00;
      end
      can_zero = (ed == 16'h0 && ek == 2'b00);
      match = (v === ed && kv === ek);
      return;
    end
    slot = int'((rel / BF) % 4);
    unchecked = 1'b1;
    for (int k = 0; k < nc; k++)
      if (in_word(k, w) && !sv_unk[slot][p][k] && !sv_st_skip[slot][p][k]) unchecked = 1'b0;
    if (sv_e[slot] != e || unchecked || sv_junk[slot][p]) begin
      any = 1'b1;
      return;
    end
    if (kv !== 2'b00) return;
    can_zero = 1'b1;
    match = (low + 16 <= used_bits) || ((v >> (used_bits - low)) == 16'h0);
    m = (sv_last[slot][p] == NEVER) ? 1 : (e - sv_last[slot][p]) / BF;
    for (int k = 0; k < nc; k++) begin
      longint from, to, part, mask;
      bit part_zero, part_match;
      if (!in_word(k, w) || sv_unk[slot][p][k] || sv_st_skip[slot][p][k]) continue;

      // bits from..to - 1 of the payload belong to both the word and container k
      from = (low > 2 * width * k) ? low : 2 * width * k;
      to = (low + 16 < 2 * width * (k + 1)) ? low + 16 : 2 * width * (k + 1);
      mask = (64'sd1 <<< (to - from)) - 1;
      part = (longint'(v) >>> (from - low)) & mask;
      part_zero = sv_closed_ok[slot][p][k];
      part_match = part_zero && part == 0;
      if (sv_open_ok[slot][p][k]) begin
        for (int t = 0; t < 2; t++) begin
          longint target, d0, d1;
          if (t == 1 && !sv_old_ok[slot][p][k]) continue;
          target = (t == 0) ? sv_tc[slot][p][k] : sv_to[slot][p][k];
          if (sv_st_open[slot][p][k]) begin
            d0 = sv_st_d[slot][p][k];
            d1 = d0 + m * sgn(target - d0);
            if ((d1 - target) * sgn(target - d0) > 0) d1 = target;
          end else begin
            d0 = target;
            d1 = target;
          end
          for (longint d = (d0 < d1 ? d0 : d1); d <= (d0 < d1 ? d1 : d0); d++) begin
            longint ei, eq, x;
            expect_at(p, k, e, d, ei, eq);
            x = ((ei & (samples - 1)) | ((eq & (samples - 1)) <<< width)) >>> (from - 2 * width * k);
            if ((x & mask) == 0) part_zero = 1'b1;
            if ((x & mask) == part) part_match = 1'b1;
          end
        end
      end
      can_zero &= part_zero;
      match &= part_match;
    end
  endfunction

  // East stop: words as in normal operation up to W + 7 and zero from W + 8, with W inside the access.
  // The cut is the same on every port; where normal words are zero it is known only within a range.
  task automatic stop_check(input longint first_cycle, input longint last_cycle);
    longint cut_lo, cut_hi, f0;
    longint z [PORTS];
    longint h [PORTS];
    string line;
    cut_lo = st_req + STOP_LAT;
    cut_hi = st_ack + STOP_LAT;
    f0 = st_e0 + fdiv(first_cycle - st_e0, BF) * BF;
    if (f0 < st_e0) f0 = st_e0;
    if (last_cycle - f0 >= 128) begin
      fail("bench_plan", $sformatf("east stop window of %0d cycles is longer than the word history", last_cycle - f0));
      return;
    end
    line = "";
    for (int p = 0; p < np; p++) begin
      z[p] = last_cycle + 1;
      for (longint c = last_cycle; c >= f0; c--) begin
        if (hist_d[p][c % 128] !== 16'h0 || hist_k[p][c % 128] !== 2'b00) break;
        z[p] = c;
      end
      if (z[p] > last_cycle) begin
        fail("east_stop", $sformatf("port %0d east word %h in cycle %0d, %0d cycles after the EAST_CTRL write was acknowledged",
                                    p, hist_d[p][last_cycle % 128], last_cycle, last_cycle - st_ack));
        continue;
      end
      h[p] = last_cycle + 1;
      for (longint c = f0; c <= last_cycle; c++) begin
        bit any, can_zero, match;
        normal_word(p, c, hist_d[p][c % 128], hist_k[p][c % 128], any, can_zero, match);
        if (c < z[p]) begin
          if (!any && !match)
            fail("east_stop", $sformatf("port %0d east word %h k %b in cycle %0d before the stop is not that of normal operation",
                                        p, hist_d[p][c % 128], hist_k[p][c % 128], c));
        end else if (h[p] > last_cycle && !any && !can_zero) begin
          h[p] = c;
        end
      end
      if (z[p] > cut_lo) cut_lo = z[p];
      if (h[p] < cut_hi) cut_hi = h[p];
      line = {line, $sformatf(" port %0d %0d..%0d", p, z[p], h[p])};
    end
    n_stops++;
    st_cut_lo = cut_lo;
    st_cut_hi = cut_hi;
    if (cut_lo > cut_hi)
      fail("east_stop", $sformatf("no common cycle W + 8 within %0d..%0d for the four ports (zero from, latest cut):%s",
                                  st_req + STOP_LAT, st_ack + STOP_LAT, line));
    else
      $display("east stop: words zero from pin cycle %0d on every port (latest %0d), write from cycle %0d to %0d",
               cut_lo, cut_hi, st_req, st_ack);
  endtask

  // Counts the checked numbering words (basic frames 64, 128 and 192) of the east hyperframes on both
  // sides of the two BFN carries that only a long east count reaches. East hyperframe h has HFN h mod 150
  // and BFN h / 150 mod 4,096: 38,399 is HFN 149 BFN 255, 38,400 HFN 0 BFN 256, 614,399 HFN 149
  // BFN 4,095 and 614,400 HFN 0 BFN 0 again.
  function automatic void long_count(int p, longint h, longint bfi);
    if (bfi != 64 && bfi != 128 && bfi != 192) return;
    case (h)
      38399: n_long[p][0]++;
      38400: n_long[p][1]++;
      614399: n_long[p][2]++;
      614400: n_long[p][3]++;
      default: ;
    endcase
  endfunction

  task automatic east_check(input longint n);
    for (int p = 0; p < np; p++) begin
      logic [15:0] d, ed;
      logic [1:0] k, ek;
      longint pos, w, bfi, hfi;
      d = cmb_data[p];
      k = cmb_k[p];
      hist_d[p][n % 128] = d;
      hist_k[p][n % 128] = k;
      if (!rst_core_n) begin
        if (n >= 2 && (d !== 16'h0 || k !== 2'b00))
          fail("east_reset", $sformatf("port %0d east word %h k %b while rst_core_n is low", p, d, k));
        continue;
      end
      if (!chk_on) continue;
      if (n >= e_dc_from && n <= e_dc_until) begin
        bf_skip[p] = 1'b1;
        continue;
      end
      if (!e_on || n < e0) begin
        if (d !== 16'h0 || k !== 2'b00)
          fail("east_idle", $sformatf("port %0d east word %h k %b while the east timing is stopped", p, d, k));
        continue;
      end
      pos = (n - e0) % HF;
      hfi = (n - e0) / HF;
      w = pos % BF;
      bfi = pos / BF;
      if (w == 0) begin
        bf_skip[p] = 1'b0;
        bf_bad[p] = 1'b0;
      end
      if (w < 2) begin
        control_word(n - e0, ed, ek);
        if (w == 0) long_count(p, (n - e0) / HF + e_hf_base, bfi);
        if (d !== ed || k !== ek) begin
          bf_bad[p] = 1'b1;
          fail("east_control", $sformatf("port %0d basic frame %0d word %0d: %h k %b, expected %h k %b", p, bfi, w, d, k, ed, ek));
        end
      end else begin
        if (k !== 2'b00) begin
          bf_bad[p] = 1'b1;
          fail("east_k", $sformatf("port %0d basic frame %0d word %0d has k %b", p, bfi, w, k));
        end
        east_bits[p][16 * (w - 2) +: 16] = d;
      end
      if (w == BF - 1) check_bf(p, n - (BF - 1));
    end
  endtask

  // CYCLE PROCESS
  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_core) t_clk = $realtime;

  // The throughput window, also the power window of the workload run
  real traffic_from_ns = 0.0;
  real traffic_to_ns = 0.0;
  always @(posedge clk_core) begin
    if (cyc == meas_from) traffic_from_ns <= $realtime;
    if (cyc == meas_to) traffic_to_ns <= $realtime;
  end

  always @(negedge clk_reg)
    if (cyc >= 2 && !rst_core_n && reg_ack === 1'b1) fail("ack_in_reset", "reg_ack is high while rst_core_n is low");

  always @(negedge clk_core) begin : cycle_process
    longint n;
    n = cyc;
    if (!rst_core_n) core_reset_model(n);
    if (n >= 2 && !rst_reg_n && reg_ack === 1'b1)
      fail("ack_in_reset", "reg_ack is high while rst_reg_n is low");
    if (n >= 2 && !rst_core_n && reg_ack === 1'b1)
      fail("ack_in_reset", "reg_ack is high while rst_core_n is low");

    // west streams and strobes
    for (int p = 0; p < np; p++) begin
      logic [15:0] d;
      logic [1:0] k;
      bit kp, tx;
      int cm, ph, fl;
      int unsigned r;
      if (n >= nx_from[p]) begin
        pv_valid[p] = (sg_mode[p] == 0);
        pv_base[p] = sg_base[p];
        pv_id[p] = sg_id[p];
        sg_mode[p] = nx_mode[p];
        sg_base[p] = nx_base[p];
        sg_hfn0[p] = nx_hfn0[p];
        sg_id[p] = next_id++;
        sg_comma[p] = nx_comma[p];
        sg_phase[p] = nx_phase[p];
        sg_fill[p] = nx_fill[p];
        nx_from[p] = NEVER;
      end
      gen_word(p, n, d, k, kp);
      r = $urandom;
      if (kp && sg_mode[p] == 0) begin
        cm = sg_comma[p];
        ph = sg_phase[p];
        fl = sg_fill[p];
      end else begin
        cm = r[4:0] % 20;
        ph = r[10:5];
        fl = r[14:11];
      end
      tx = gen_tx(p, n);
      rx_data[p] = d;
      rx_k[p] = k;
      rx_comma[p] = 5'(cm);
      rx_phase[p] = 6'(ph);
      rx_fill[p] = 4'(fl);
      txhf[p] = tx;
      if (rst_core_n) fm_step(p, n, d, k, cm, ph, fl, tx);
    end

    // east timing start and swaps
    if (rst_core_n) begin
      if (e_arm && txhf[e_src] && !tx_last[e_src] && n > e_arm_req) begin
        if (n <= e_arm_ack + 10) begin
          fail("schedule", "a txhf edge falls inside the EAST_CTRL write");
        end
        e_arm = 1'b0;
        e_on = 1'b1;
        e_start = n;
        e0 = n + eoff_m + 12;
        e_hf_base = 0;
        tv_set(G_EAST, 1, n, n + 8);
        for (int p = 0; p < np; p++) phase_track(p, n);
      end
      if (n >= e_stop_at) begin
        e_on = 1'b0;
        e0 = NEVER;
        e_stop_at = NEVER;
      end
      for (int p = 0; p < np; p++) begin
        if (n == swap_h[p] - BF) begin
          act_m[p] = 1 - act_m[p];
          for (int e = 0; e < nh; e++) begin
            map_off[p][(1 - act_m[p]) * 32 + e] = map_off[p][act_m[p] * 32 + e];
            map_en[p][(1 - act_m[p]) * 32 + e] = map_en[p][act_m[p] * 32 + e];
            map_known[p][(1 - act_m[p]) * 32 + e] = map_known[p][act_m[p] * 32 + e];
          end
          retarget(p, swap_h[p] + 8);
          tv_set(p * FIELDS + F_ACT, act_m[p], n, swap_h[p] + 16);
          tv_set(p * FIELDS + F_SWP, 0, n, swap_h[p] + 4 * BF);
          swp_m[p] = 1'b0;
          swap_h[p] = NEVER;
        end
      end
    end
    for (int p = 0; p < np; p++) tx_last[p] = txhf[p];

    cond_update(n);

    // snapshot at each east basic frame start, on its decision cycle for the exact conditions
    if (e_on && n >= e0 && (n - e0) % BF == 0) begin
      int slot;
      slot = int'(((n - e0) / BF) % 4);
      sv_e[slot] = n;
      for (int p = 0; p < np; p++) begin
        bit hard, all_must;
        hard = (n > e0) && hard_port(p, n - DECIDE);
        sn_junk[p] = (n >= junk_from[p]) && (n < junk_until[p] + 64 * BF + 2200);
        all_must = 1'b1;
        for (int k = 0; k < nc; k++) begin
          sn_open_ok[p][k] = hard && (soft_may[p][k] >= n - SLACK);
          sn_closed_ok[p][k] = !hard || (n < second_frame(soft_since[p][k]));
          if (sn_closed_ok[p][k]) all_must = 1'b0;
          sn_tc[p][k] = tgt_cur[p][k];
          sn_to[p][k] = tgt_old[p][k];
          sn_old_ok[p][k] = (n < tgt_until[p][k] + SLACK);
          sn_unk[p][k] = unk[p][k];
          sv_open_ok[slot][p][k] = sn_open_ok[p][k];
          sv_closed_ok[slot][p][k] = sn_closed_ok[p][k];
          sv_old_ok[slot][p][k] = sn_old_ok[p][k];
          sv_unk[slot][p][k] = sn_unk[p][k];
          sv_st_open[slot][p][k] = st_open[p][k];
          sv_st_skip[slot][p][k] = st_skip[p][k];
          sv_st_d[slot][p][k] = st_d[p][k];
          sv_tc[slot][p][k] = sn_tc[p][k];
          sv_to[slot][p][k] = sn_to[p][k];
        end
        sv_junk[slot][p] = sn_junk[p];
        sv_last[slot][p] = last_chk[p];

        // first frame after the fill that follows MBIST: every container must open in it
        if (!ro_seen[p] && n - DECIDE >= mb_fill[p]) begin
          ro_seen[p] = 1'b1;
          ro_exact[p] = all_must;
        end
      end
    end

    east_check(n);
  end

  // REGISTER PORT DRIVER
  task automatic do_reg_xfer(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input bit now = 1'b0);
    int guard;
    rdata = 32'h0;
    guard = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      guard++;
      if (guard > 400) begin
        fail("reg_idle", "reg_ack does not fall before an access");
        return;
      end
    end
    reg_addr = addr;
    reg_we = we;
    reg_wdata = wdata;
    if (req_at > 0.0) begin
      if (req_at <= $realtime) fail("bench_plan", $sformatf("request time %0t has passed", req_at));
      else #(req_at - $realtime);
      req_at = 0.0;
    end else begin
      if (!now) @(negedge clk_reg);
      #1;
    end
    reg_req = 1'b1;
    x_req = cyc;
    x_req_t = $realtime;
    guard = 0;
    do begin
      @(negedge clk_reg);
      guard++;
    end while (reg_ack !== 1'b1 && guard < 5000 && !reg_abort);
    if (reg_ack !== 1'b1) begin
      if (!reg_abort)
        fail("reg_timeout", $sformatf("no reg_ack for %s of 0x%04h", we ? "write" : "read", addr));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    x_ack = cyc;
    #1;
    reg_req = 1'b0;
    guard = 0;
    do begin
      @(negedge clk_reg);
      guard++;
    end while (reg_ack !== 1'b0 && guard < 400 && !reg_abort);
    if (reg_ack !== 1'b0 && !reg_abort) fail("reg_timeout", $sformatf("reg_ack stays high after 0x%04h", addr));
    if (!reg_quiet) begin
      // Noise on the idle bus must be ignored.
      reg_addr = 16'($urandom);
      reg_we = 1'($urandom);
      reg_wdata = $urandom;
    end
  endtask

  task automatic reg_wr(input logic [15:0] addr, input logic [31:0] v);
    logic [31:0] dummy;
    reg_op(1'b1, addr, v, dummy);
  endtask

  task automatic reg_rd(input logic [15:0] addr, output logic [31:0] v);
    reg_op(1'b0, addr, 32'h0, v);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] exp, input string what);
    logic [31:0] v;
    reg_rd(addr, v);
    if (v !== exp) fail(what, $sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", addr, v, exp));
  endtask

  function automatic logic [15:0] port_reg(int p, int i);
    return 16'(16'h0100 + 16 * p + i);
  endfunction

  function automatic logic [15:0] map_addr(int p, int e);
    return 16'(16'h1000 + 64 * p + e);
  endfunction

  task automatic do_wr_ring_target(input longint v);
    reg_wr(A_RING_TARGET, 32'(v));
    rt_m = v & 64'hFFF_FFFF;
  endtask

  task automatic do_wr_port_cal(input int p, input longint toff, input longint asym);
    reg_wr(port_reg(p, 1), 32'(toff));
    reg_wr(port_reg(p, 2), 32'(asym));
    toff_m[p] = toff & 64'hFF_FFFF;
    asym_m[p] = sx(asym, 24);
  endtask

  task automatic do_east_enable(input int src, input longint off);
    reg_wr(A_EAST_OFFSET, 32'(off));
    eoff_m = off & 64'h1FFF;
    e_src = src;
    e_arm_req = cyc;
    e_arm_ack = NEVER;
    e_arm = 1'b1;
    reg_wr(A_EAST_CTRL, 32'((src << 4) | 1));
    e_arm_ack = x_ack;
  endtask

  task automatic do_east_disable();
    e_dc_from = cyc;
    e_dc_until = NEVER;
    st_e0 = e0;
    tv_set(G_EAST, 0, cyc, NEVER);
    reg_wr(A_EAST_CTRL, 32'h0);
    st_req = x_req;
    st_req_t = x_req_t;
    st_ack = x_ack;
    e_dc_until = x_ack + 16;
    tv_ts[G_EAST] = x_ack + 4;
    e_stop_at = x_ack + 17;
    for (int p = 0; p < np; p++) tv_dc[p * FIELDS + F_PHASE] = 1'b1;
    if (cyc >= e_dc_until) fail("bench_plan", "the EAST_CTRL write returned after the end of the stop window");
    if (st_e0 != NEVER) begin
      wait_cycle(e_dc_until + 1);
      stop_check(e_dc_from, e_dc_until);
    end
  endtask

  // Map write with the model update; a write held by a pending swap lands after the copy.
  task automatic do_map_wr(input int p, input int e, input longint off, input bit en);
    bit held, to_active, mbist;
    int k;
    longint h;
    held = swp_m[p];
    h = swap_h[p];
    mbist = (mb_on != NEVER && mb_off == NEVER);
    k = e % 32;
    to_active = (e / 32 == act_m[p]) && k < nc && !held && !mbist;
    if (!held && !mbist) begin
      map_off[p][e] = sx(off, 16);
      map_en[p][e] = en;
      map_known[p][e] = 1'b1;
      if (to_active) begin
        set_target(p, k, clampd(comp_m[p] + sx(off, 16)), NEVER);
        set_enable(p, k, en, NEVER);
      end
    end
    reg_wr(map_addr(p, e), {15'h0, en, 16'(off)});
    if (to_active) begin
      if (tgt_until[p][k] == NEVER) tgt_until[p][k] = x_ack;
      if (ena_until[p][k] == NEVER) ena_until[p][k] = x_ack;
      if (unk[p][k]) begin
        unk[p][k] = 1'b0;
        tgt_until[p][k] = x_ack;
        ena_until[p][k] = x_ack;
        tgt_old[p][k] = tgt_cur[p][k];
        ena_old[p][k] = ena_cur[p][k];
      end
    end
    if (held) begin
      if (x_ack < h - BF)
        fail("map_held", $sformatf("map write of port %0d acknowledged in cycle %0d before the swap at %0d", p, x_ack, h));
      map_off[p][e] = sx(off, 16);
      map_en[p][e] = en;
      map_known[p][e] = 1'b1;
      if (e / 32 == act_m[p] && k < nc) begin
        set_target(p, k, clampd(comp_m[p] + sx(off, 16)), x_ack + 4);
        set_enable(p, k, en, x_ack + 4);
        unk[p][k] = 1'b0;
      end
    end
  endtask

  task automatic do_map_check(input int p, input int e);
    logic [31:0] v;
    bit mbist;
    mbist = (mb_on != NEVER && mb_off == NEVER);
    reg_rd(map_addr(p, e), v);
    if (mbist) begin
      if (v !== 32'h0) fail("map_mbist", $sformatf("map entry %0d of port %0d reads 0x%08h during MBIST", e, p, v));
    end else if (map_known[p][e]) begin
      if (v !== {15'h0, map_en[p][e], 16'(map_off[p][e])})
        fail("map_read", $sformatf("map entry %0d of port %0d reads 0x%08h, expected 0x%08h", e, p, v,
                                   {15'h0, map_en[p][e], 16'(map_off[p][e])}));
    end
  endtask

  task automatic do_swap(input logic [3:0] mask);
    longint req, h;
    req = cyc;
    reg_wr(A_SWAP, {28'h0, mask});
    for (int p = 0; p < np; p++) begin
      if (mask[p] && !swp_m[p]) begin
        h = e0 + HF * ((x_ack + 40 - e0 + HF - 1) / HF);
        if (h - HF > req - 40 && h - HF >= e0)
          fail("schedule", "SWAP write too close to an east hyperframe start");
        swp_m[p] = 1'b1;
        swap_h[p] = h;
        tv_set(p * FIELDS + F_SWP, 1, req, x_ack);
      end
    end
  endtask

  // REGISTER CHECKS
  task automatic do_check_port(input int p);
    logic [31:0] v;
    int id;
    id = p * FIELDS;
    reg_rd(port_reg(p, 0), v);
    tv_check(id + F_LOCK, v[0], $sformatf("p%0d_locked", p));
    tv_check(id + F_CV, v[1], $sformatf("p%0d_comp_valid", p));
    tv_check(id + F_TXS, v[2], $sformatf("p%0d_tx_synced", p));
    tv_check(id + F_PERR, v[3], $sformatf("p%0d_pair_error", p));
    tv_check(id + F_ACT, v[4], $sformatf("p%0d_active", p));
    tv_check(id + F_SWP, v[5], $sformatf("p%0d_swap_pending", p));
    tv_check(id + F_LOSS, v[15:8], $sformatf("p%0d_lock_losses", p));
    tv_check(id + F_PHASE, v[20:16], $sformatf("p%0d_phase", p));
    tv_check(id + F_HFN, v[31:24], $sformatf("p%0d_hfn", p));
    if (v[7:6] != 0 || v[23:21] != 0) fail("reserved", $sformatf("PORT_STATUS of port %0d reads 0x%08h", p, v));
    reg_rd(port_reg(p, 3), v);
    tv_check(id + F_T14, v, $sformatf("p%0d_T14", p));
    reg_rd(port_reg(p, 4), v);
    tv_check(id + F_CABLE, v, $sformatf("p%0d_CABLE", p));
    reg_rd(port_reg(p, 5), v);
    tv_check(id + F_COMP, v, $sformatf("p%0d_COMP", p));
    reg_rd(port_reg(p, 6), v);
    if ((v >> nc) != 0) fail("open_unused", $sformatf("OPEN of port %0d reads 0x%08h with %0d containers", p, v, nc));
    for (int k = 0; k < nc; k++) begin
      if (v[k] && last_may[p][k] < x_req - SLACK)
        fail("open_reg", $sformatf("OPEN of port %0d reads 0x%04h: container %0d open while it must be closed", p, v[15:0], k));
      if (!v[k] && second_frame(must_since[p][k]) <= x_req)
        fail("open_reg", $sformatf("OPEN of port %0d reads 0x%04h: container %0d closed while it must be open", p, v[15:0], k));
    end
  endtask

  task automatic do_check_status();
    logic [31:0] v;
    reg_rd(A_STATUS, v);
    for (int p = 0; p < np; p++) begin
      tv_check(p * FIELDS + F_LOCK, v[p], "status_locked");
      tv_check(p * FIELDS + F_CV, v[4 + p], "status_comp_valid");
      tv_check(p * FIELDS + F_SWP, v[8 + p], "status_swap_pending");
      tv_check(p * FIELDS + F_TXS, v[12 + p], "status_tx_synced");
    end
    tv_check(G_EAST, v[16], "status_east");
    tv_check(G_MBIST, v[17], "status_mbist");
    if (v[31:18] != 0) fail("reserved", $sformatf("STATUS reads 0x%08h", v));
    reg_rd(A_SWAP, v);
    for (int p = 0; p < np; p++) tv_check(p * FIELDS + F_SWP, v[p], "swap_read");
    if (v[31:4] != 0) fail("reserved", $sformatf("SWAP reads 0x%08h", v));
  endtask

  task automatic do_check_all();
    do_check_status();
    for (int p = 0; p < np; p++) do_check_port(p);
  endtask

  task automatic do_check_cycle();
    logic [31:0] a, b;
    longint ta, tb;
    reg_rd(A_CYCLE, a);
    ta = (x_req + x_ack) / 2;
    reg_rd(A_CYCLE, b);
    tb = (x_req + x_ack) / 2;
    if (longint'(b - a) < tb - ta - 40 || longint'(b - a) > tb - ta + 40)
      fail("cycle", $sformatf("CYCLE advanced by %0d over about %0d cycles", b - a, tb - ta));
  endtask

  // LOCK LOSS CLEAR
  // Where the release has it, a write to PORT_STATUS clears lock_losses in the cycle w in which it takes effect:
  // a loss at the pins in w - 2 or before is cleared and one from w - 1 on counts. With w unknown
  // (NEVER) no loss of the port may fall where the access leaves it open.
  task automatic status_write(input int p, input logic [31:0] data, input longint w);
    longint lost;
    reg_wr(port_reg(p, 0), data);
    if (!check_loss_clear) return;
    lost = lk_lost[p];
    if (w == NEVER) begin
      if (lost != NEVER && lost >= x_req - 1 && lost < x_ack)
        fail("bench_plan", $sformatf("port %0d loses lock in cycle %0d, inside the clear from %0d to %0d",
                                     p, lost, x_req, x_ack));
      w = x_ack;
    end
    fm_losses[p] = (lost != NEVER && lost >= w - 1) ? 1 : 0;
    tv_set(p * FIELDS + F_LOSS, fm_losses[p], x_req, x_ack);
  endtask

  // The same write with its request m repeats after the east stop's, so that it takes effect in
  // cycle W of that stop plus m * REPEAT. Both requests find the register port idle, because one
  // that closely follows another access waits for the port to return to idle.
  task automatic status_write_locked(input int p, input logic [31:0] data, input int m);
    req_at = st_req_t + m * REPEAT * period_ns;
    if (req_at < $realtime + 40 * period_ns) fail("bench_plan", "the register port may not be idle at the request");
    status_write(p, data, lk_w + m * REPEAT);
    if (x_req != st_req + m * REPEAT)
      fail("bench_plan", $sformatf("request in cycle %0d, not %0d", x_req, st_req + m * REPEAT));
  endtask

  // A K28.5 at the pins in cycle at, where port p is locked and expects none: a loss in that cycle.
  task automatic loss_at(input int p, input longint at);
    longint expected;
    expected = fm_exp[p];
    while (expected < at - 64) expected += HF;
    if (!fm_locked[p] || expected <= at || at < cyc + 80)
      fail("bench_plan", $sformatf("port %0d cannot lose lock in cycle %0d", p, at));
    move_link(p, at - 64, at - sg_base[p]);
  endtask

  // Every port's lock_losses against the model. A mismatch is reported once, and the model then
  // takes the value read so that later checks do not repeat it.
  task automatic expect_losses(input string when);
    logic [31:0] v;
    for (int p = 0; p < np; p++) begin
      reg_rd(port_reg(p, 0), v);
      if (!tv_ok(p * FIELDS + F_LOSS, v[15:8])) begin
        fail("lock_loss_clear", $sformatf("%s: port %0d lock_losses reads %0d, expected %0d (clear by a PORT_STATUS write: %0d)",
                                          when, p, v[15:8], fm_losses[p], check_loss_clear));
        fm_losses[p] = v[15:8];
        tv_set(p * FIELDS + F_LOSS, v[15:8], x_req, x_req);
      end
    end
  endtask

  // TAP DRIVER
  task automatic do_tap_step(input bit m, input bit i, output bit o, output bit oe);
    @(negedge tck);
    #1;
    tms = m;
    tdi = i;
    @(posedge tck);
    tck_t = $realtime;
    tck_cyc = cyc;
    o = tdo;
    oe = tdo_en;
  endtask

  task automatic do_tap_idle(input int count);
    bit o, oe;
    for (int i = 0; i < count; i++) begin
      do_tap_step(1'b0, 1'b0, o, oe);
      if (oe !== 1'b0) fail("tdo_en", "tdo_en is high in Run-Test/Idle");
    end
  endtask

  task automatic do_tap_tlr();
    bit o, oe;
    repeat (5) do_tap_step(1'b1, 1'b0, o, oe);
    do_tap_step(1'b0, 1'b0, o, oe);
  endtask

  task automatic do_tap_ir(input logic [3:0] ir);
    bit o, oe;
    logic [3:0] cap;
    do_tap_step(1'b1, 1'b0, o, oe);
    do_tap_step(1'b1, 1'b0, o, oe);
    do_tap_step(1'b0, 1'b0, o, oe);
    do_tap_step(1'b0, 1'b0, o, oe);
    for (int i = 0; i < 4; i++) begin
      do_tap_step(i == 3, ir[i], o, oe);
      cap[i] = o;
      if (oe !== 1'b1) fail("tdo_en", "tdo_en is low in Shift-IR");
    end
    do_tap_step(1'b1, 1'b0, o, oe);
    if (oe !== 1'b0) fail("tdo_en", "tdo_en is high after Shift-IR");
    do_tap_step(1'b0, 1'b0, o, oe);
    if (cap !== 4'b0101) fail("ir_capture", $sformatf("instruction register captured %b, expected 0101", cap));
  endtask

  task automatic do_tap_dr(input int len, input logic [159:0] din, output logic [159:0] dout);
    bit o, oe;
    dout = '0;
    do_tap_step(1'b1, 1'b0, o, oe);
    do_tap_step(1'b0, 1'b0, o, oe);
    do_tap_step(1'b0, 1'b0, o, oe);
    tap_cap = cyc;
    for (int i = 0; i < len; i++) begin
      do_tap_step(i == len - 1, din[i], o, oe);
      dout[i] = o;
      if (oe !== 1'b1) fail("tdo_en", "tdo_en is low in Shift-DR");
    end
    do_tap_step(1'b1, 1'b0, o, oe);
    if (oe !== 1'b0) fail("tdo_en", "tdo_en is high after Shift-DR");
    do_tap_step(1'b0, 1'b0, o, oe);
    upd_t = tck_t;
    upd_cyc = tck_cyc;
    tap_upd = cyc - 3;
  endtask

  // MBIST_CTRL.run through the TAP. The scan waits in Run-Test/Idle until the edge that leaves
  // Update-DR, 240 ns after the current tck edge, is well apart from every clk_core edge, so that S
  // (third clk_core edge after it) and X (fifth) are exact. An entry with word 0 to 31 also waits
  // until S + 6 falls on that word of an east basic frame.
  task automatic do_mbist_run(input bit run, input int word);
    logic [159:0] dout;
    realtime per, since, gap;
    longint c_pred;
    int guard;
    tap_ir(4'b1000);
    per = 2.0 * half_core;
    guard = 0;
    forever begin
      since = $realtime + 240.0 - t_clk;
      c_pred = cyc + longint'($rtoi(since / per));
      gap = since - per * $rtoi(since / per);
      if (gap >= EDGE_GAP && per - gap >= EDGE_GAP
          && (!run || word < 0 || e0 == NEVER || fmod(c_pred + 3 + READ_LEAD - e0, BF) == word)) break;
      guard++;
      if (guard > 2000) begin
        fail("bench_plan", "no tck edge found for the MBIST_CTRL update");
        break;
      end
      @(posedge tck);
    end
    tap_dr(1, {159'h0, run}, dout);
    gap = upd_t - t_clk;
    if (upd_cyc != c_pred || gap < EDGE_GAP || per - gap < EDGE_GAP)
      fail("bench_plan", $sformatf("MBIST_CTRL update edge in cycle %0d, %0.3f ns after a clk_core edge, planned in cycle %0d",
                                   upd_cyc, gap, c_pred));
    if (run) begin
      mb_s = upd_cyc + 3;
      n_entries++;
      if (e0 != NEVER)
        $display("mbist entry: S = %0d, its read on word %0d of an east basic frame, tck edge %0.3f ns after clk_core",
                 mb_s, fmod(mb_s + READ_LEAD - e0, BF), upd_t - t_clk);
      mb_on = tap_upd;
      mb_off = NEVER;
      tv_set(G_MBIST, 1, tap_upd, tap_upd + 24);
      for (int p = 0; p < np; p++) begin
        mb_fill[p] = NEVER;
        ro_seen[p] = 1'b1;
        for (int e = 0; e < ne; e++) map_known[p][e] = 1'b0;
        for (int k = 0; k < nc; k++) unk[p][k] = 1'b1;
      end
    end else begin
      mb_x = upd_cyc + 5;
      mb_off = tap_upd;
      tv_dc[G_MBIST] = 1'b0;
      tv_set(G_MBIST, 0, tap_upd, tap_upd + 24);
      for (int p = 0; p < np; p++) begin
        if (fm_locked[p]) mb_fill[p] = (mb_x - 1) + fmod(fm_hf[p] - (mb_x - 1), BF) + FILL;
        else mb_fill[p] = mb_x;
        ro_seen[p] = 1'b0;
        ro_exact[p] = 1'b0;
      end
    end
  endtask

  task automatic mbist_status(output logic [109:0] st);
    logic [159:0] dout;
    tap_ir(4'b1001);
    tap_dr(118, 160'hA5, dout);
    st = dout[109:0];
    if (dout[117:110] !== 8'hA5) fail("tap_length", $sformatf("MBIST_STATUS is not 110 bits long (tail %h)", dout[117:110]));
  endtask

  task automatic do_mbist_expect(input bit done, input string when);
    logic [109:0] st;
    mbist_status(st);
    if (!done) begin
      if (st !== '0) fail("mbist_status", $sformatf("%s: MBIST_STATUS reads %h before done", when, st));
    end else begin
      if (st[0] !== 1'b1) fail("mbist_done", $sformatf("%s: MBIST is not done", when));
      if (st[1] !== 1'b1) fail("mbist_pass", $sformatf("%s: MBIST does not pass", when));
      if (st[109:2] !== '0) fail("mbist_status", $sformatf("%s: MBIST fail fields read %h", when, st[109:2]));
    end
  endtask


  // DRIVER PROCESSES
  // Each driver and the command service exist once, so every call site stays small.
  bit rq_go = 1'b0;
  bit rq_we = 1'b0;
  bit rq_now = 1'b0;
  logic [15:0] rq_addr = 16'h0;
  logic [31:0] rq_wdata = 32'h0;
  logic [31:0] rq_rdata = 32'h0;

  initial begin : register_driver
    forever begin
      wait (rq_go);
      do_reg_xfer(rq_we, rq_addr, rq_wdata, rq_rdata, rq_now);
      rq_go = 1'b0;
    end
  end

  task automatic reg_op(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit now = 1'b0);
    rq_we = we;
    rq_addr = addr;
    rq_wdata = wdata;
    rq_now = now;
    rq_go = 1'b1;
    wait (!rq_go);
    rdata = rq_rdata;
  endtask

  int tq_op = 0;
  int tq_len = 0;
  logic [159:0] tq_din = '0;
  logic [159:0] tq_dout = '0;
  bit tq_go = 1'b0;
  bit tq_m = 1'b0;
  bit tq_i = 1'b0;
  bit tq_o = 1'b0;
  bit tq_oe = 1'b0;

  initial begin : tap_driver
    forever begin
      wait (tq_go);
      case (tq_op)
        0: do_tap_step(tq_m, tq_i, tq_o, tq_oe);
        1: do_tap_idle(tq_len);
        2: do_tap_tlr();
        3: do_tap_ir(tq_din[3:0]);
        default: do_tap_dr(tq_len, tq_din, tq_dout);
      endcase
      tq_go = 1'b0;
    end
  end

  task automatic tap_go(input int op);
    tq_op = op;
    tq_go = 1'b1;
    wait (!tq_go);
  endtask

  task automatic tap_step(input bit m, input bit i, output bit o, output bit oe);
    tq_m = m;
    tq_i = i;
    tap_go(0);
    o = tq_o;
    oe = tq_oe;
  endtask

  task automatic tap_idle(input int count);
    tq_len = count;
    tap_go(1);
  endtask

  task automatic tap_tlr();
    tap_go(2);
  endtask

  task automatic tap_ir(input logic [3:0] ir);
    tq_din = {156'h0, ir};
    tap_go(3);
  endtask

  task automatic tap_dr(input int len, input logic [159:0] din, output logic [159:0] dout);
    tq_len = len;
    tq_din = din;
    tap_go(4);
    dout = tq_dout;
  endtask

  // RESETS
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    rst_time = $time;
    repeat (cycles) @(negedge clk_core);
    #1;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_cycle(input longint t);
    while (cyc < t) @(negedge clk_core);
  endtask

  // LINK SET-UP
  // Receive hyperframe 0 starts at rx0; transmit hyperframe 0 starts delta + fill cycles before.
  task automatic link(input int p, input longint rx0, input longint delta, input int fill, input int comma, input int phase);
    sg_mode[p] = 0;
    sg_base[p] = rx0;
    sg_hfn0[p] = 0;
    sg_id[p] = next_id++;
    sg_comma[p] = comma;
    sg_phase[p] = phase;
    sg_fill[p] = fill;
    tx_mode[p] = 0;
    tx_t0[p] = rx0 - delta - fill;
    tx_from[p] = cyc + 30;
    tx_len0[p] = 2;
    tx_wrap[p] = 1'b0;
  endtask

  // Transmit numbers run through 149 before the link's hyperframe 0, which then wraps to 0.
  task automatic wrap_numbers(input int p);
    if (tx_t0[p] - TRAIN < tx_from[p])
      fail("bench_plan", $sformatf("port %0d has no room for its strobe train before cycle %0d", p, tx_t0[p]));
    tx_wrap[p] = 1'b1;
  endtask

  // The remote node moves its frame by shift cycles from cycle at onwards.
  task automatic move_link(input int p, input longint at, input longint shift);
    nx_mode[p] = 0;
    nx_base[p] = sg_base[p] + shift;
    nx_hfn0[p] = sg_hfn0[p];
    nx_comma[p] = sg_comma[p];
    nx_phase[p] = sg_phase[p];
    nx_fill[p] = sg_fill[p];
    nx_from[p] = at;
    junk_from[p] = at - 2 * BF;
    junk_until[p] = NEVER;
  endtask

  function automatic longint age_of(int p, longint delta);
    longint t14, t12;
    t14 = delta * 1280 + sg_comma[p] * 64 + sg_phase[p];
    t12 = fdiv(t14 - toff_m[p] + asym_m[p], 2);
    return (delta + sg_fill[p]) * 1280 - t12;
  endfunction

  // Ring target that gives port p the compensation comp, with rest tu above the rounding floor.
  function automatic longint rt_for(int p, longint delta, longint comp, longint rest);
    return age_of(p, delta) + 11 * 1280 + 640 * comp - 320 + rest;
  endfunction

  function automatic longint comp_of(int p, longint delta);
    longint t14, t12, comp;
    calc(delta + sg_fill[p], 0, sg_fill[p], sg_comma[p], sg_phase[p], toff_m[p], asym_m[p], rt_m, t14, t12, comp);
    return comp;
  endfunction

  task automatic do_write_maps(input longint off [PORTS][MAX_CONTAINERS], input bit en [PORTS][MAX_CONTAINERS], input bit both);
    for (int p = 0; p < np; p++)
      for (int k = 0; k < nc; k++) begin
        do_map_wr(p, act_m[p] * 32 + k, off[p][k], en[p][k]);
        if (both) do_map_wr(p, (1 - act_m[p]) * 32 + k, off[p][k], en[p][k]);
      end
  endtask

  task automatic expect_open(input int p, input int k, input string when);
    if (must_since[p][k] == NEVER)
      fail("bench_plan", $sformatf("%s: port %0d container %0d is not expected open", when, p, k));
  endtask

  // INITIAL STATE
  initial begin
    for (int p = 0; p < np; p++) begin
      sg_mode[p] = 2;
      sg_base[p] = 0;
      sg_hfn0[p] = 0;
      sg_id[p] = 0;
      pv_valid[p] = 1'b0;
      nx_from[p] = NEVER;
      miss_at[p] = NEVER;
      rnd_kbase[p] = 0;
      fr_a[p] = -1;
      fr_id[p] = -1;
      tx_mode[p] = 2;
      tx_t0[p] = 0;
      tx_from[p] = NEVER;
      tx_len0[p] = 2;
      tx_wrap[p] = 1'b0;
      rnd_txlen[p] = 0;
      tx_last[p] = 1'b0;
      junk_from[p] = NEVER;
      junk_until[p] = NEVER;
      lock_t[p] = NEVER;
      mb_fill[p] = -NEVER;
      ro_seen[p] = 1'b1;
      ro_exact[p] = 1'b0;
      last_chk[p] = NEVER;
      pairs_ok[p] = 0;
      pairs_bad[p] = 0;
      n_open[p] = 0;
      for (int i = 0; i < 4; i++) n_long[p][i] = 0;
      for (int k = 0; k < nk; k++) bad_frames[p][k] = 0;
      n_closed[p] = 0;
      rx_data[p] = 16'h0;
      rx_k[p] = 2'b00;
      rx_comma[p] = 5'h0;
      rx_phase[p] = 6'h0;
      rx_fill[p] = 4'h0;
      sn_junk[p] = 1'b0;
      bf_skip[p] = 1'b1;
      bf_bad[p] = 1'b0;
      fm_reset(p);
      for (int k = 0; k < nk; k++) begin
        c_i[p][k] = (p * 7919 + k * 2731 + 1234) % 32768;
        ena_cur[p][k] = 1'b0;
        ena_old[p][k] = 1'b0;
        ena_until[p][k] = 0;
        tgt_cur[p][k] = DMIN;
        tgt_old[p][k] = DMIN;
        tgt_until[p][k] = 0;
        unk[p][k] = 1'b1;
        last_may[p][k] = -NEVER;
        must_since[p][k] = NEVER;
        soft_may[p][k] = -NEVER;
        soft_since[p][k] = NEVER;
        st_open[p][k] = 1'b0;
        st_skip[p][k] = 1'b0;
        st_d[p][k] = 0;
        sn_open_ok[p][k] = 1'b0;
        sn_closed_ok[p][k] = 1'b1;
      end
      for (int e = 0; e < ne; e++) begin
        map_off[p][e] = 0;
        map_en[p][e] = 1'b0;
        map_known[p][e] = 1'b0;
      end
    end
    for (int i = 0; i < TRACKED; i++) begin
      tv_cur[i] = 0;
      tv_prev[i] = 0;
      tv_tc[i] = 0;
      tv_ts[i] = 0;
      tv_dc[i] = 1'b0;
      tv_pdc[i] = 1'b0;
    end
    for (int p = 0; p < np; p++) tv_dc[p * FIELDS + F_PHASE] = 1'b1;
  end

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) half_core = period_ns / 2.0;
    else half_core = 4.069;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
  end

  initial begin
    #1;
    forever #(half_core) clk_core = ~clk_core;
  end

  initial begin
    #3;
    forever #10 clk_reg = ~clk_reg;
  end

  initial begin
    #7;
    forever #20 tck = ~tck;
  end

  // WATCHDOG
  initial begin
    #2;
    while (cyc < wd_cycles) #1000;
    fail("watchdog", $sformatf("test %s did not finish within %0d cycles", test_name, wd_cycles));
    report();
    $finish;
  end

  function automatic void report();
    foreach (fail_count[key]) $display("BENCH FAIL summary %s: %0d", key, fail_count[key]);
    for (int p = 0; p < np; p++) begin
      string line;
      bit any;
      line = "";
      any = 1'b0;
      for (int k = 0; k < nc; k++) begin
        line = {line, $sformatf(" %0d", bad_frames[p][k])};
        if (bad_frames[p][k] != 0) any = 1'b1;
      end
      if (any)
        $display("BENCH FAIL summary port %0d failed frames per container:%s", p, line);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks in test %s", errors, test_name);
  endfunction

  // POWER-UP
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    #1;
    trst_n = 1'b1;
    @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    wait_cycle(8);
    #1;
    rst_core_n = 1'b1;
    wait_cycle(12);
  endtask


  // PLAN HELPERS
  longint plan_off [PORTS][MAX_CONTAINERS];
  bit plan_en [PORTS][MAX_CONTAINERS];
  longint plan_delta [PORTS];

  task automatic plan_targets(input int p, input longint first, input longint step);
    for (int k = 0; k < nc; k++) begin
      plan_off[p][k] = first + step * k + (k * 13 + p * 7) % 64 - comp_of(p, plan_delta[p]);
      plan_en[p][k] = 1'b1;
    end
  endtask

  task automatic config_links(input int src, input longint eoff, input longint toff [PORTS], input longint asym [PORTS],
                              input int rt_port, input longint rt_comp, input longint rt_rest);
    east_enable(src, eoff);
    for (int p = 0; p < np; p++) wr_port_cal(p, toff[p], asym[p]);
    wr_ring_target(rt_for(rt_port, plan_delta[rt_port], rt_comp, rt_rest));
  endtask

  task automatic expect_all_open(input string when);
    for (int p = 0; p < np; p++)
      for (int k = 0; k < nc; k++) expect_open(p, k, when);
  endtask

  // After MBIST the maps are written again well before the fill has passed, so that the fill is the
  // last condition and every container must open in the first east basic frame after it.
  task automatic reopen(input string when);
    longint first, last, f;
    wait_cycle(mb_x + 2);
    write_maps(1'b0);
    first = NEVER;
    last = 0;
    for (int p = 0; p < np; p++) begin
      f = bf_after(mb_fill[p] + DECIDE);
      if (f < first) first = f;
      if (f > last) last = f;
    end
    if (x_ack + 3 * BF >= first)
      fail("bench_plan", $sformatf("%s: maps written up to cycle %0d, too late for the reopening at %0d", when, x_ack, first));
    check_all();
    wait_cycle(last + BF + 8);
    for (int p = 0; p < np; p++)
      if (!ro_exact[p])
        fail("bench_plan", $sformatf("%s: not every container of port %0d must open in its first frame after the fill", when, p));
    expect_all_open(when);
  endtask

  task automatic expect_checks(input longint min_open, input logic [3:0] ports = 4'hF);
    for (int p = 0; p < np; p++)
      if (ports[p] && n_open[p] < min_open)
        fail("coverage", $sformatf("port %0d has only %0d open container frames checked", p, n_open[p]));
  endtask

  function automatic longint bf_after(longint t);
    return e0 + BF * ((t - e0 + BF - 1) / BF);
  endfunction

  function automatic longint hf_after(longint t);
    return e0 + HF * ((t - e0 + HF - 1) / HF);
  endfunction

  // Expected values typed in from the reference model for one pairing.
  task automatic expect_calc(input int p, input longint t14, input longint t12, input longint comp);
    if (last_t14[p] != t14 || last_t12[p] != t12 || comp_m[p] != comp)
      fail("model", $sformatf("port %0d: bench T14 %0d CABLE %0d COMP %0d, reference model %0d %0d %0d",
                              p, last_t14[p], last_t12[p], comp_m[p], t14, t12, comp));
  endtask


  // COMMAND SERVICE
  int sv_op = 0;
  longint sv_a0 = 0;
  longint sv_a1 = 0;
  longint sv_a2 = 0;
  longint sv_a3 = 0;
  string sv_s = "";
  bit sv_go = 1'b0;

  initial begin : command_service
    forever begin
      wait (sv_go);
      case (sv_op)
        0: do_check_all();
        1: do_check_port(int'(sv_a0));
        2: do_check_status();
        3: do_check_cycle();
        4: do_map_wr(int'(sv_a0), int'(sv_a1), sv_a2, sv_a3[0]);
        5: do_map_check(int'(sv_a0), int'(sv_a1));
        6: do_swap(sv_a0[3:0]);
        7: do_east_enable(int'(sv_a0), sv_a1);
        8: do_east_disable();
        9: do_write_maps(plan_off, plan_en, sv_a0[0]);
        10: do_mbist_run(sv_a0[0], int'(sv_a1));
        11: do_mbist_expect(sv_a0[0], sv_s);
        12: do_wr_ring_target(sv_a0);
        default: do_wr_port_cal(int'(sv_a0), sv_a1, sv_a2);
      endcase
      sv_go = 1'b0;
    end
  end

  task automatic service(input int op, input longint a0 = 0, input longint a1 = 0, input longint a2 = 0,
                         input longint a3 = 0, input string s = "");
    sv_op = op;
    sv_a0 = a0;
    sv_a1 = a1;
    sv_a2 = a2;
    sv_a3 = a3;
    sv_s = s;
    sv_go = 1'b1;
    wait (!sv_go);
  endtask

  task automatic check_all(); service(0); endtask
  task automatic check_port(input int p); service(1, p); endtask
  task automatic check_status(); service(2); endtask
  task automatic check_cycle(); service(3); endtask
  task automatic map_wr(input int p, input int e, input longint off, input bit en); service(4, p, e, off, en); endtask
  task automatic map_check(input int p, input int e); service(5, p, e); endtask
  task automatic swap(input logic [3:0] mask); service(6, mask); endtask
  task automatic east_enable(input int src, input longint off); service(7, src, off); endtask
  task automatic east_disable(); service(8); endtask
  task automatic write_maps(input bit both); service(9, both); endtask
  task automatic mbist_run(input bit run, input int word = -1); service(10, run, word); endtask
  task automatic mbist_expect(input bit done, input string when); service(11, done, 0, 0, 0, when); endtask
  task automatic wr_ring_target(input longint v); service(12, v); endtask
  task automatic wr_port_cal(input int p, input longint toff, input longint asym); service(13, p, toff, asym); endtask

  // WORKLOAD
  task automatic test_workload();
    longint toff [PORTS] = '{1000000, 2345678, 77777, 3000000};
    longint asym [PORTS] = '{1000, -2001, 0, 12345};
    wd_cycles = 30000;
    plan_delta = '{1200, 2500, 700, 4000};
    link(0, 8292, plan_delta[0], 3, 7, 33);
    link(1, 8302, plan_delta[1], 11, 19, 0);
    link(2, 8313, plan_delta[2], 0, 0, 63);
    link(3, 8392, plan_delta[3], 15, 12, 17);
    config_links(1, 1000, toff, asym, 0, 1500, 123);
    for (int p = 0; p < np; p++) plan_targets(p, 300 + 37 * p, 211);
    write_maps(1'b1);
    check_all();
    wait_cycle(11000);
    expect_all_open("workload");
    meas_from = bf_after(11000);
    meas_to = meas_from + 2 * HF;
    while (cyc < meas_to - 3000) begin
      check_all();
      check_cycle();
      wait_cycle(cyc + 2500);
    end
    wait_cycle(meas_to + BF + 8);
    expect_checks(nc * 2 * 256);
    if (words_meas != 4 * (meas_to - meas_from))
      fail("throughput", $sformatf("%0d words seen in a window of %0d cycles", words_meas, meas_to - meas_from));
    $display("FIGURE throughput_pct %0.2f", 100.0 * real'(words_good) / real'(4 * (meas_to - meas_from)));
    $display("FIGURE traffic_from_ns %0.1f", traffic_from_ns);
    $display("FIGURE traffic_to_ns %0.1f", traffic_to_ns);
    if (lat2_max % 2 == 0) $display("FIGURE latency_cycles %0d", lat2_max / 2);
    else $display("FIGURE latency_cycles %0.1f", real'(lat2_max) / 2.0);
    if (lat2_max != lat2_min)
      fail("latency", $sformatf("latency varies from %0.1f to %0.1f cycles", real'(lat2_min) / 2.0, real'(lat2_max) / 2.0));
    if (lat2_max != 2 * LAT)
      fail("latency", $sformatf("latency beyond the applied delay is %0.1f cycles, specified %0d", real'(lat2_max) / 2.0, LAT));
  endtask

  // RECEIVE PHASES AND FILLS
  task automatic test_phases();
    longint toff [PORTS] = '{600000, 600000, 1500000, 2000000};
    longint asym [PORTS] = '{-500, -500, 700, 0};
    wd_cycles = 20000;
    plan_delta = '{2000, 2000, 3100, 1500};
    // Ports 0 and 1 have equal fibres and differ only in the framer fill.
    link(0, 8300, plan_delta[0], 3, 5, 40);
    link(1, 8308, plan_delta[1], 11, 5, 40);
    link(2, 8321, plan_delta[2], 3, 13, 1);
    link(3, 8400, plan_delta[3], 11, 2, 62);
    tx_len0[3] = 3;
    config_links(0, 2500, toff, asym, 0, 900, 5);
    plan_targets(0, 200, 233);
    plan_targets(1, 200, 233);
    for (int k = 0; k < nc; k++) plan_off[1][k] = plan_off[0][k];
    plan_targets(2, 150, 241);
    plan_targets(3, 3900, -231);
    write_maps(1'b0);
    if (comp_of(1, plan_delta[1]) != comp_of(0, plan_delta[0]) - 16)
      fail("bench_plan", "ports 0 and 1 should differ by 16 steps of compensation");
    align_on = 1'b1;
    wait_cycle(11000);
    expect_all_open("phases");
    check_all();
    wait_cycle(11600);
    east_disable();
    wait_cycle(cyc + 300);
    check_all();
    align_on = 1'b0;
    east_enable(3, 333);
    wait_cycle(15081 + 345 + 300);
    expect_all_open("phases after restart");
    align_on = 1'b1;
    check_all();
    wait_cycle(19000);
    check_all();
    expect_checks(nc * 150);
  endtask

  // PRELOAD OF A LONG COUNTER
  // The east BFN steps once in 150 east hyperframes, so BFN 256 comes 314.6 million cycles after the east
  // timing starts and BFN 4,095 5.03 billion cycles after it: no run can count there, and no pin sets the
  // east HFN or BFN. The long-counter bench (tb/ldc_long_tb.sv) defines LDC_EAST_PRELOAD, which deposits
  // both into the east timing's registers, and takes this file whole; this task then moves the bench's
  // east hyperframe count by the same step, so that the control words are checked against the interface's
  // table from there on. It writes at pin cycle e0 + h * HF + 8 * BF + 16, in basic frame 8 of east
  // hyperframe h, where both registers hold until the hyperframe ends; with HFN below 150 the counters are
  // left in a state of normal operation, that of east hyperframe BFN * 150 + HFN. Without the define (the
  // sign-off bench, which also runs on netlists and never reaches inside the design) nothing is preloaded.
  task automatic preload_east(input longint h, input int hfn, input int bfn);
    if (e0 == NEVER) fail("bench_plan", "east preload before the east timing has started");
    if (cyc > e0 + h * HF + 8 * BF) fail("bench_plan", $sformatf("east preload into hyperframe %0d comes too late", h));
    wait_cycle(e0 + h * HF + 8 * BF + 16);
`ifdef LDC_EAST_PRELOAD
    `LDC_EAST_PRELOAD(hfn, bfn)
`else
    fail("bench_plan", "east preload asked for in a bench without LDC_EAST_PRELOAD");
`endif
    e_hf_base = longint'(bfn) * 150 + longint'(hfn) - h;
    $display("east preload: HFN %0d BFN %0d into east hyperframe %0d at cycle %0d", hfn, bfn, h, cyc);
  endtask

  // East hyperframes 0 to 3 of the run are preloaded to HFN 149 BFN 255, HFN 0 BFN 256 (by counting),
  // HFN 149 BFN 4,095 and HFN 0 BFN 0 (by counting), so that both BFN carries and both HFN wraps pass
  // on every port.
  task automatic long_counters();
    wait (e0 != NEVER);
    preload_east(0, 149, 255);
    preload_east(2, 149, 4095);
  endtask

  task automatic expect_long_counters();
    for (int p = 0; p < np; p++)
      for (int i = 0; i < 4; i++)
        if (n_long[p][i] != 3)
          fail("long_counter", $sformatf("port %0d: %0d numbering words checked in the preloaded east hyperframe %0d, expected 3",
                                         p, n_long[p][i], i));
  endtask

  // ROUND TRIP ABOVE ONE HYPERFRAME
  task automatic test_long_t14();
    longint toff [PORTS] = '{1500000, 3000000, 24'hFFFFFF, 800000};
    longint asym [PORTS] = '{3000, -7, -24'sh800000, 64};
    logic [31:0] v;
    longint rt;
    wd_cycles = 48000;
    plan_delta = '{20517, 9007, 14000, 37000};
    link(0, 300 + 20517 + 5, plan_delta[0], 5, 17, 9);
    link(1, 900 + 9007 + 2, plan_delta[1], 2, 3, 51);
    link(2, 2000 + 14000 + 9, plan_delta[2], 9, 19, 33);
    link(3, 4000 + 37000 + 1, plan_delta[3], 1, 0, 0);
    wrap_numbers(1);
    wrap_numbers(2);
    config_links(3, 4000, toff, asym, 0, 1234, 400);
`ifdef LDC_EAST_PRELOAD
    fork
      long_counters();
    join_none
`endif
    plan_targets(0, 500, 201);
    plan_targets(1, 3000, -180);
    plan_targets(2, 2000, 97);
    plan_targets(3, 100, 250);
    write_maps(1'b0);
    // port 0 locks on hyperframe 149, whose transmit number was never kept
    wait_cycle(12630 + 64 * 32 + CALC + 10);
    check_all();
    reg_rd(port_reg(0, 0), v);
    if (v[3] !== 1'b1) fail("pair_error", "port 0 pairing of an unknown transmit number does not set pair_error");
    wait_cycle(20822 + 64 * 32 + CALC + 10);
    check_all();
    if (rt_m != 14689152) fail("model", $sformatf("ring target %0d, reference model 14689152", rt_m));
    expect_calc(0, 26262857, 12382928, 1234);
    expect_calc(1, 11529203, 4264598, 11575);
    expect_calc(2, 17921249, -3622287, -10748);
    wait_cycle(23300);
    for (int p = 0; p < np - 1; p++)
      for (int k = 0; k < nc; k++) expect_open(p, k, "long_t14");
    rt = rt_m;
    wr_ring_target(0);
    wait_cycle(16009 + HF + 64 * 32 + CALC + 10);
    check_all();
    reg_expect(port_reg(2, 5), 32'h8000_8000, "comp_saturation");
    wr_ring_target(rt);

    // Port 3 pairs its hyperframe 0 with the strobe four hyperframes back, the fifth kept one.
    wait_cycle(41001 + 64 * 32 + CALC + 10);
    check_all();
    expect_calc(3, 47360000, 23280032, -14697);
    wait_cycle(cyc + 3 * BF);
    for (int k = 0; k < nc; k++) expect_open(3, k, "long_t14 after the long round trip");
    wait_cycle(47300);
    check_all();
    expect_checks(nc * 100);
`ifdef LDC_EAST_PRELOAD
    expect_long_counters();
`endif
  endtask

  // DELAY LIMITS
  task automatic test_limits();
    longint toff [PORTS] = '{900000, 900000, 24'hF00000, 24'hFFFFFE};
    longint asym [PORTS] = '{-1000, -1000, 4000, -24'sh7FFFFE};
    longint c0, c3;
    wd_cycles = 20000;
    plan_delta = '{1800, 1800, 2600, 3300};
    link(0, 8292, plan_delta[0], 4, 6, 20);
    link(1, 8292 + 16, plan_delta[1], 4, 6, 22);
    link(2, 8350, plan_delta[2], 7, 9, 31);
    link(3, 8420, plan_delta[3], 2, 11, 5);
    tx_t0[1] = tx_t0[0] + 16;
    // rounding boundary: port 0 just below a step, port 1 (phase 2 tu more) just at it
    config_links(2, 700, toff, asym, 0, 1000, 639);
    c0 = comp_of(0, plan_delta[0]);
    c3 = comp_of(3, plan_delta[3]);
    if (c0 != 1000 || comp_of(1, plan_delta[1]) != 1001)
      fail("bench_plan", $sformatf("rounding plan gives %0d and %0d", c0, comp_of(1, plan_delta[1])));
    if (c3 >= 0) fail("bench_plan", "port 3 should have a negative compensation");
    for (int p = 0; p < np / 2; p++) begin
      plan_targets(p, 100, 250);
      plan_off[p][0] = 64 - c0;
      plan_off[p][1] = 63 - c0;
      plan_off[p][2] = 4028 - c0;
      plan_off[p][3] = 4029 - c0;
      plan_off[p][4] = 32767;
      plan_off[p][5] = -32768;
      plan_off[p][6] = 65 - c0;
      plan_off[p][7] = 4027 - c0;
    end
    plan_targets(2, 400, 200);
    for (int k = 0; k < nc; k += 2) plan_en[2][k] = 1'b0;
    plan_targets(3, 3000, -150);
    plan_off[3][0] = -32768;
    plan_off[3][1] = 32767;
    plan_off[3][2] = 64 - c3;
    plan_off[3][3] = 4028 - c3;
    write_maps(1'b0);
    wait_cycle(11000);
    for (int p = 0; p < np; p++)
      for (int k = 0; k < nc; k++) if (plan_en[p][k]) expect_open(p, k, "limits");
    check_all();
    // map writes to the active half: enable, disable and small offset changes
    map_wr(2, 0, plan_off[2][0], 1'b1);
    map_wr(2, 1, plan_off[2][1], 1'b0);
    map_wr(0, 10, plan_off[0][10] + 5, 1'b1);
    map_wr(0, 11, plan_off[0][11] - 40, 1'b1);
    map_wr(3, nc - 1, plan_off[3][nc - 1] + 1000, 1'b1);
    map_wr(3, nc, 100, 1'b1);
    map_wr(1, 4, 4000 - c0 - 1, 1'b1);
    wait_cycle(12800);
    check_all();
    for (int k = 0; k < nc; k++) map_check(2, k);
    map_check(3, nc);
    wr_ring_target(28'hFFF_FFFF);
    wait_cycle(8292 + HF + 64 * 32 + CALC + 20);
    check_all();
    for (int p = 0; p < np; p++) reg_expect(port_reg(p, 5), 32'h8000_7FFF, "comp_saturation");
    wait_cycle(19000);
    expect_checks(nc * 100);
    if (n_steps < 300) fail("coverage", $sformatf("only %0d single steps seen", n_steps));
  endtask

  // SWAP OF MAP HALVES
  function automatic longint spare_off(int p, int i);
    return sx((i * 32'h2F1B) ^ (p * 32'h1357) ^ 32'h5A5A, 16);
  endfunction

  task automatic test_swap();
    longint toff [PORTS] = '{1000000, 1200000, 1400000, 1600000};
    longint asym [PORTS] = '{0, 100, -100, 0};
    longint h1, h2;
    int stop_delay [3] = '{-15, 0, 10};    // EAST_CTRL write start after the swap's hyperframe start
    wd_cycles = 150000;
    plan_delta = '{1200, 2200, 3200, 4000};
    link(0, 8292, plan_delta[0], 3, 1, 2);
    link(1, 8330, plan_delta[1], 6, 3, 4);
    link(2, 8340, plan_delta[2], 9, 5, 6);
    link(3, 8392, plan_delta[3], 15, 7, 8);
    config_links(3, 900, toff, asym, 1, 1700, 50);
    for (int p = 0; p < np; p++) plan_targets(p, 400 + 50 * p, 200);
    write_maps(1'b1);
    wait_cycle(11200);
    expect_all_open("swap");
    for (int k = 0; k < nc; k++) map_wr(0, 32 + k, plan_off[0][k] + ((k * 7) % 11 - 5) * (k % 3 + 1), 1'b1);
    for (int p = 1; p < np; p++)
      for (int k = 0; k < nc / 4; k++) map_wr(p, 32 + k, plan_off[p][k] + ((p % 2 == 1) ? 10 : -10) * (k + 1), 1'b1);

    // unused entries of the shadow, which the copy after the swap must carry over as well
    for (int i = 0; i < n_spare; i++) map_wr(0, 32 + nc + i, spare_off(0, i), 1'(i % 2));
    for (int p = 1; p < np; p++) map_wr(p, 63 - p, spare_off(p, p), 1'(p % 2));
    check_all();
    swap(4'hF);
    h1 = swap_h[0];
    swap(4'hF);
    check_status();
    // held until the swap and its copy are done
    map_wr(0, 5, plan_off[0][5] + 3, 1'b1);
    if (swap_h[0] != NEVER) fail("bench_plan", "swap not applied");
    wait_cycle(h1 + 5 * BF + 100);
    check_all();
    for (int k = 0; k < nc; k++) begin
      map_check(0, k);
      map_check(0, 32 + k);
      map_check(1, k);
    end
    for (int i = 0; i < n_spare; i++) map_check(0, nc + i);
    for (int p = 1; p < np; p++) map_check(p, 31 - p);
    h2 = hf_after(cyc + 200);
    for (int p = 1; p < np; p++)
      for (int k = nc / 4; k < nc / 2; k++) map_wr(p, k, plan_off[p][k] + ((p % 2 == 1) ? -7 : 7) * (k - nc / 4 + 1), 1'b1);
    swap(4'hE);

    // swap_pending read right after the four east basic frames that the copy may take
    wait_cycle(h2 + 4 * BF + 1);
    check_status();
    wait_cycle(h2 + 5 * BF + 100);
    check_all();
    for (int p = 1; p < np; p++)
      for (int k = 0; k < nc / 2; k++) begin
        map_check(p, k);
        map_check(p, 32 + k);
      end
    wait_cycle(h2 + 1500);
    for (int p = 1; p < np; p++)
      for (int k = 0; k < nc / 2; k++)
        if (st_d[p][k] != clampd(comp_m[p] + map_off[p][k]))
          fail("second_update", $sformatf("port %0d container %0d delay %0d, expected %0d after both updates",
                                          p, k, st_d[p][k], clampd(comp_m[p] + map_off[p][k])));
    check_all();
    expect_checks(nc * 300);
    if (n_steps < 100) fail("coverage", $sformatf("only %0d single steps seen during the swaps", n_steps));

    // east timing stopped during the copy, at the swap and early and late in its first basic frame
    for (int i = 0; i < 3; i++) begin
      longint h3, issued;
      for (int p = 0; p < np; p++) begin
        int shadow;
        shadow = (1 - act_m[p]) * 32;
        for (int k = 0; k < nc; k++)
          map_wr(p, shadow + k, map_off[p][shadow + k] + (k % 4 + 1) * (i == p % 2 ? 3 : -3), map_en[p][shadow + k]);
        map_wr(p, shadow + 31 - i, spare_off(p, 20 + i), 1'(i));
      end
      swap(4'hF);
      h3 = swap_h[0];
      wait_cycle(h3 + stop_delay[i]);
      east_disable();

      // The copy must finish without the east timing, so a map read right after the stop is
      // answered within about 200 clk_reg cycles. A read that waits for the restart holds the
      // register port that the restart needs, so the run ends there.
      issued = cyc;
      map_check(i, act_m[i] * 32 + 5);
      if (cyc - issued > 500) begin
        fail("map_stall", $sformatf("map read of port %0d took %0d cycles with the east timing stopped", i, cyc - issued));
        return;
      end
      wait_cycle(cyc + 300);
      check_all();

      // the copy is done while stopped, so the shadow must match already
      for (int p = 0; p < np; p++)
        for (int e = 0; e < ne; e++) map_check(p, e);

      east_enable(3, 900);
      while (e0 == NEVER) wait_cycle(cyc + BF);
      wait_cycle(e0 + 5 * BF + 100);
      check_all();
      for (int p = 0; p < np; p++)
        for (int e = 0; e < ne; e++) map_check(p, e);
    end
    check_all();
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    longint toff [PORTS] = '{1000000, 1100000, 1200000, 1300000};
    longint asym [PORTS] = '{10, 20, 30, 40};
    logic [31:0] v;
    wd_cycles = 24500;
    plan_delta = '{1200, 1500, 2222, 700};
    link(0, 8292, plan_delta[0], 3, 7, 33);
    // Port 1 has its transmit mark before the reset only, ports 2 and 3 after it.
    link(1, 20300 - 2 * HF, plan_delta[1], 2, 9, 1);
    link(2, 20310, plan_delta[2], 7, 4, 44);
    link(3, 20400, plan_delta[3], 12, 18, 60);
    config_links(0, 200, toff, asym, 0, 1600, 77);
    for (int p = 0; p < np; p++) plan_targets(p, 300 + 100 * p, 210);
    write_maps(1'b0);
    wait_cycle(11200);
    for (int k = 0; k < nc; k++) expect_open(0, k, "core_reset before the reset");
    wait_cycle(12000);
    reg_quiet = 1'b1;
    reg_addr = A_RING_TARGET;
    reg_we = 1'b0;
    core_reset_pulse(2);
    reg_op(1'b0, A_RING_TARGET, 32'h0, v, 1'b1);
    reg_quiet = 1'b0;
    if (v !== 32'h0) fail("reset_value", $sformatf("RING_TARGET reads 0x%08h in the first access after the core reset", v));
    check_all();
    reg_expect(A_EAST_CTRL, 32'h0, "reset_value");
    reg_expect(A_EAST_OFFSET, 32'h0, "reset_value");
    for (int p = 0; p < np; p++) begin
      reg_expect(port_reg(p, 1), 32'h0, "reset_value");
      reg_expect(port_reg(p, 2), 32'h0, "reset_value");
    end
    // the maps are kept, so only the registers are written again
    config_links(0, 777, toff, asym, 0, 1600, 77);
    wait_cycle(14500);
    check_all();
    wait_cycle(19900);
    check_all();
    wait_cycle(20310 + 64 * 32 + CALC + 100);
    check_all();
    reg_rd(port_reg(1, 0), v);
    if (v[3] !== 1'b1 || v[2] !== 1'b0)
      fail("tx_unsynced", $sformatf("port 1 PORT_STATUS 0x%08h: its pairing must fail until a two-cycle txhf pulse", v));
    wait_cycle(20400 + 64 * 32 + CALC + SLACK + 100);
    for (int p = 2; p < np; p++)
      for (int k = 0; k < nc; k++) expect_open(p, k, "core_reset after the lock");
    wait_cycle(23300);
    check_all();
    // Port 1 never pairs after the reset, so it has no open frames to count.
    expect_checks(nc * 10, 4'b1101);
  endtask

  // REGISTER PORT RESET
  task automatic reg_reset_sweep(input int at);
    logic [31:0] old_value, v, val;
    int c;
    bit done;
    reg_rd(A_RING_TARGET, old_value);
    val = 32'h0100000 + at * 32'h1111;
    reg_quiet = 1'b1;
    reg_addr = A_RING_TARGET;
    reg_we = 1'b1;
    reg_wdata = val;
    @(negedge clk_reg);
    #1;
    reg_req = 1'b1;
    c = 0;
    done = 1'b0;
    while (1) begin
      @(negedge clk_reg);
      if (c == at) begin
        #1;
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        @(negedge clk_reg);
        if (reg_ack !== 1'b0) fail("ack_in_reset", "reg_ack is high during rst_reg_n");
        @(negedge clk_reg);
        reg_addr = A_RING_TARGET;
        reg_we = 1'b0;
        #1;
        rst_reg_n = 1'b1;
        break;
      end
      if (reg_req && reg_ack === 1'b1) begin
        #1;
        reg_req = 1'b0;
      end
      c++;
    end
    reg_op(1'b0, A_RING_TARGET, 32'h0, v, 1'b1);
    reg_quiet = 1'b0;
    if (v !== old_value && v !== val)
      fail("reg_reset", $sformatf("reset in cycle %0d of a write: RING_TARGET reads 0x%08h, neither 0x%08h nor 0x%08h",
                                  at, v, old_value, val));
    rt_m = v;
    reg_expect(A_EAST_OFFSET, 32'h0ABC, "reg_reset_keeps");
  endtask

  task automatic core_reset_sweep(input int at);
    logic [31:0] v;
    longint t0;
    time ack_seen, rst_at;
    v = 32'h0;
    reg_wr(A_EAST_OFFSET, 32'h0ABC);
    reg_wr(A_RING_TARGET, 32'h0777000 + at);
    reg_quiet = 1'b1;
    reg_addr = A_RING_TARGET;
    reg_we = 1'b0;
    @(negedge clk_reg);
    #1;
    reg_req = 1'b1;
    t0 = cyc;
    ack_seen = '1;
    rst_at = '1;
    fork
      begin
        wait_cycle(t0 + at);
        core_reset_pulse(2);
        rst_at = rst_time;
      end
      begin
        int guard;
        guard = 0;
        while (reg_ack !== 1'b1 && guard < 400) begin
          @(negedge clk_reg);
          guard++;
        end
        if (reg_ack === 1'b1) begin
          v = reg_rdata;
          ack_seen = $time;
        end else begin
          fail("reg_timeout", $sformatf("read with a core reset in cycle %0d is never acknowledged", at));
        end
        #1;
        reg_req = 1'b0;
        guard = 0;
        while (reg_ack !== 1'b0 && guard < 400) begin
          @(negedge clk_reg);
          guard++;
        end
      end
    join
    reg_quiet = 1'b0;
    if (ack_seen <= rst_at) begin
      if (v !== 32'h0777000 + at)
        fail("core_reset_read", $sformatf("read completed before a core reset in cycle %0d returns 0x%08h", at, v));
    end else if (v !== 32'h0) begin
      fail("core_reset_read", $sformatf("read overlapping a core reset in cycle %0d returns 0x%08h, not the reset value (reset at %0t, acknowledge seen at %0t)", at, v, rst_at, ack_seen));
    end
    reg_expect(A_EAST_OFFSET, 32'h0, "reset_value");
  endtask

  task automatic test_reg_reset();
    logic [31:0] v;
    logic [15:0] ro [9];
    logic [15:0] unmapped [10];
    wd_cycles = 12000;
    // register map
    reg_expect(A_ID, id_value, "ldc_id");
    reg_wr(A_EAST_OFFSET, 32'hFFFF_FFFF);
    reg_expect(A_EAST_OFFSET, 32'h0000_1FFF, "mask");
    reg_wr(A_RING_TARGET, 32'hFFFF_FFFF);
    reg_expect(A_RING_TARGET, 32'h0FFF_FFFF, "mask");
    reg_wr(A_EAST_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_EAST_CTRL, 32'h0000_0030, "mask");
    for (int p = 0; p < np; p++) begin
      reg_wr(port_reg(p, 1), 32'hFF00_0000 | (32'h111111 * (p + 1)));
      reg_wr(port_reg(p, 2), 32'hFF80_0000 | (32'h030303 * (p + 1)));
    end
    for (int p = 0; p < np; p++) begin
      reg_expect(port_reg(p, 1), 32'h111111 * (p + 1), "mask");
      reg_expect(port_reg(p, 2), 32'h800000 | (32'h030303 * (p + 1)), "mask");
    end
    map_wr(2, 40, 16'hFFFF, 1'b1);
    reg_wr(map_addr(1, 63), 32'hFFFF_FFFF);
    map_off[1][63] = -1;
    map_en[1][63] = 1'b1;
    map_known[1][63] = 1'b1;
    map_check(2, 40);
    map_check(1, 63);
    ro = '{A_ID, A_STATUS, A_CYCLE, port_reg(0, 0), port_reg(1, 3), port_reg(2, 4), port_reg(3, 5), port_reg(0, 6), port_reg(3, 0)};
    for (int i = 0; i < n_ro; i++) reg_wr(ro[i], 32'hFFFF_FFFF);
    reg_expect(A_ID, id_value, "ro_write");
    check_all();
    unmapped = '{16'h0007, 16'h00FF, 16'h0107, 16'h010F, 16'h0140, 16'h0FFF, 16'h1100, 16'h2000, 16'h8003, 16'hFFFF};
    for (int i = 0; i < n_unmapped; i++) reg_wr(unmapped[i], 32'hFFFF_FFFF);
    for (int i = 0; i < n_unmapped; i++) reg_expect(unmapped[i], 32'h0, "unmapped");
    reg_expect(A_EAST_OFFSET, 32'h0000_1FFF, "unmapped_alias");
    reg_expect(A_RING_TARGET, 32'h0FFF_FFFF, "unmapped_alias");
    for (int p = 0; p < np; p++) reg_expect(port_reg(p, 1), 32'h111111 * (p + 1), "unmapped_alias");
    map_check(2, 40);
    reg_wr(A_EAST_CTRL, 32'h0);

    // rst_reg_n over every cycle of a write
    reg_wr(A_EAST_OFFSET, 32'h0ABC);
    for (int i = 0; i < n_reg_sweep; i++) reg_reset_sweep(i);

    // rst_core_n over every core cycle of a read
    for (int j = 0; j < n_core_sweep; j++) core_reset_sweep(j);

    // an access that starts while the core is in reset
    @(negedge clk_core);
    #1;
    rst_core_n = 1'b0;
    fork
      begin
        wait_cycle(cyc + 60);
        #1;
        rst_core_n = 1'b1;
      end
      begin
        reg_wr(A_EAST_OFFSET, 32'h0155);
        if (x_ack < cyc - 30 && !rst_core_n) fail("ack_in_reset", "an access completed while the core is in reset");
      end
    join
    reg_expect(A_EAST_OFFSET, 32'h0155, "write_during_reset");

    // first access after a core reset
    reg_quiet = 1'b1;
    reg_addr = A_ID;
    reg_we = 1'b0;
    core_reset_pulse(2);
    reg_op(1'b0, A_ID, 32'h0, v, 1'b1);
    reg_quiet = 1'b0;
    if (v !== id_value) fail("first_access", $sformatf("LDC_ID reads 0x%08h right after a core reset", v));
    reg_expect(A_EAST_OFFSET, 32'h0, "reset_value");

    // first access after a register port reset
    reg_quiet = 1'b1;
    reg_addr = A_ID;
    @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b0;
    repeat (2) @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    reg_op(1'b0, A_ID, 32'h0, v, 1'b1);
    reg_quiet = 1'b0;
    if (v !== id_value) fail("first_access", $sformatf("LDC_ID reads 0x%08h right after a register port reset", v));
  endtask

  // FIRST ACCESS AFTER EACH RESET
  // Each reset alone at its minimum length, with the request already up in the first cycle after the release.
  task automatic test_first_access();
    logic [31:0] v;
    logic [31:0] kept;
    logic [159:0] dout;
    wd_cycles = 9000;
    reg_wr(A_EAST_OFFSET, 32'h0ABC);

    // rst_core_n, released at a different clk_reg phase each time
    for (int i = 0; i < n_first; i++) begin
      wait_cycle(cyc + 1 + i);
      reg_quiet = 1'b1;
      reg_addr = A_RING_TARGET;
      reg_we = 1'b1;
      reg_wdata = 32'h0100_0000 + i;
      core_reset_pulse(2);
      reg_op(1'b1, A_RING_TARGET, 32'h0100_0000 + i, v, 1'b1);
      reg_quiet = 1'b0;
      reg_expect(A_RING_TARGET, 32'h0100_0000 + i, "first_access");
      reg_expect(A_EAST_OFFSET, 32'h0, "reset_value");
      reg_wr(A_EAST_OFFSET, 32'h0ABC + i);
    end

    // rst_reg_n: core registers are kept
    reg_rd(A_RING_TARGET, kept);
    for (int i = 0; i < n_first; i++) begin
      reg_quiet = 1'b1;
      reg_addr = A_EAST_OFFSET;
      reg_we = 1'b1;
      reg_wdata = 32'h0200 + i;
      @(negedge clk_reg);
      #1;
      rst_reg_n = 1'b0;
      repeat (2) @(negedge clk_reg);
      #(1 + 3 * i);
      rst_reg_n = 1'b1;
      reg_op(1'b1, A_EAST_OFFSET, 32'h0200 + i, v, 1'b1);
      reg_quiet = 1'b0;
      reg_expect(A_EAST_OFFSET, 32'h0200 + i, "first_access");
      reg_expect(A_RING_TARGET, kept, "reg_reset_keeps");
    end

    // trst_n: TMS is low at the first tck edge after the release, which begins an IDCODE scan
    tap_idle(1);
    for (int i = 0; i < n_first / 2; i++) begin
      tap_ir(4'b1010);
      tap_dr(1, 160'h1, dout);
      tap_ir(4'b1000);
      @(negedge tck);
      #1;
      trst_n = 1'b0;
      repeat (2) @(negedge tck);
      #1;
      trst_n = 1'b1;
      fork
        tap_dr(32, 160'h0, dout);
        reg_op(1'b0, A_EAST_OFFSET, 32'h0, v, 1'b1);
      join
      if (dout[31:0] !== idcode_value)
        fail("first_access", $sformatf("IDCODE scan in the first tck cycle after trst_n reads %h", dout[31:0]));
      if (v !== 32'h0200 + n_first - 1)
        fail("first_access", $sformatf("EAST_OFFSET reads 0x%08h in the first access after trst_n", v));
      tap_ir(4'b1010);
      tap_dr(1, 160'h0, dout);
      if (dout[0] !== 1'b0) fail("trst", "trst_n does not clear test_mode");
    end
  endtask

  // EAST TIMING EDGES
  localparam longint EDGE_OFFSET = 40;     // EAST_OFFSET of the start and stop tests
  localparam longint STOP_SYNC = 3;        // cycles from the core's first sample of a taken request to W

  // The next pulse of port p's strobe rises in cycle at and is len cycles long; one-cycle pulses
  // follow every hyperframe.
  task automatic strobe_at(input int p, input longint at, input int len);
    if (at < cyc + 2) fail("bench_plan", $sformatf("strobe of port %0d placed in cycle %0d, now %0d", p, at, cyc));
    tx_mode[p] = 0;
    tx_t0[p] = at;
    tx_len0[p] = len;
    tx_wrap[p] = 1'b0;
    tx_from[p] = at;
  endtask

  // Cycle W of a write whose request rises at time t while the register port is idle. The port takes
  // the request at the second rising edge of clk_reg after t (clk_reg rises at 13 + 20 j ns), and the
  // core first samples it at the next rising edge of clk_core. The stops at a K28.5 confirm STOP_SYNC.
  function automatic longint write_cycle(realtime t);
    realtime taken;
    taken = 13.0 + 20.0 * ($floor((t - 13.0) / 20.0) + 2.0);
    return longint'($floor((taken - 1.0 - half_core) / period_ns)) + 2 + STOP_SYNC;
  endfunction

  // EAST_CTRL holds source from_src with enable 0, and the write of enable 1 with source src takes
  // effect while txhf[src] is high. The start must wait for the next rising edge.
  task automatic start_on_high(input int from_src, input int src);
    logic [31:0] v;
    longint t0, edge_cycle;
    reg_wr(A_EAST_CTRL, 32'(from_src << 4));
    t0 = cyc + 20;
    strobe_at(src, t0, 300);
    wait_cycle(t0 + 1);
    east_enable(src, EDGE_OFFSET);
    if (x_ack > t0 + 200) fail("bench_plan", "the EAST_CTRL write returned late in the strobe pulse");
    wait_cycle(t0 + 250);
    reg_rd(A_STATUS, v);
    if (v[16] !== 1'b0)
      fail("east_start", $sformatf("STATUS reads 0x%08h with txhf[%0d] high since cycle %0d: the east timing runs before the next rising edge",
                                   v, src, t0));

    // the next rising edge starts it
    wait_cycle(t0 + 310);
    edge_cycle = t0 + 400;
    strobe_at(src, edge_cycle, 2);
    wait_cycle(edge_cycle + EDGE_OFFSET + 12 + 2 * BF);
    if (e0 != edge_cycle + EDGE_OFFSET + 12)
      fail("bench_plan", $sformatf("east timing started at %0d, not from the edge in cycle %0d", e0, edge_cycle));
    reg_rd(A_STATUS, v);
    if (v[16] !== 1'b1)
      fail("east_start", $sformatf("STATUS reads 0x%08h after the rising edge of txhf[%0d] in cycle %0d", v, src, edge_cycle));
    $display("east start: enable written with txhf[%0d] high (source %0d before), first hyperframe at %0d from the edge in cycle %0d",
             src, from_src, e0, edge_cycle);
    east_disable();
  endtask

  // East stop in the cycle W that puts word 0 of basic frame f of the first east hyperframe at the east
  // pins in cycle W + d. The stop request rises 1 ns after a falling edge of clk_reg (3 + 20 j ns), the
  // first one that leaves room for the strobe after the start write, and the strobe is placed to suit it.
  task automatic stop_at_phase(input int src, input longint f, input longint d, inout int hits);
    realtime t;
    longint w, strobe_cycle;
    bit in_stop;
    east_enable(src, EDGE_OFFSET);
    t = 3.0 + 20.0 * $ceil(($realtime - 3.0) / 20.0) + 1.0;
    do begin
      t += 20.0;
      w = write_cycle(t);
      strobe_cycle = w + d - f * BF - EDGE_OFFSET - 12;
    end while (strobe_cycle < cyc + 20);
    strobe_at(src, strobe_cycle, 1);
    wait_cycle(strobe_cycle + 1);
    if (e0 != strobe_cycle + EDGE_OFFSET + 12)
      fail("bench_plan", $sformatf("east timing started at %0d, not %0d", e0, strobe_cycle + EDGE_OFFSET + 12));
    while ($realtime < t - 5.0 * period_ns) @(negedge clk_core);
    req_at = t;
    east_disable();
    in_stop = f != 0 && d >= 1 && d < STOP_LAT;
    if (w + STOP_LAT < st_cut_lo || w + STOP_LAT > st_cut_hi)
      fail("bench_plan", $sformatf("stop expected in cycle W = %0d, the east pins put W + 8 within %0d..%0d", w, st_cut_lo, st_cut_hi));
    else if (in_stop)
      hits++;
    if (in_stop)
      $display("east stop: word 0 of basic frame %0d at W + %0d (W %0d, request %0d, acknowledge %0d), a frame other than 0 inside the stop",
               f, d, w, st_req, st_ack);
    else
      $display("east stop: word 0 of basic frame %0d at W + %0d (W %0d, request %0d, acknowledge %0d)", f, d, w, st_req, st_ack);
  endtask

  task automatic test_east_edges();
    int hits, planned;
    int frames [10] = '{0, 0, 1, 2, 3, 7, 1, 2, 3, 1};
    int words [10] = '{8, 7, 1, 2, 3, 4, 5, 6, 7, 8};
    wd_cycles = cyc + 5000;

    // start on a strobe that is already high, of a new source and of the same one
    start_on_high(1, 2);
    start_on_high(2, 2);

    // stops with the K28.5 at W + 8 and W + 7, then word 0 of frames 1 to 7 at W + 1 to W + 8
    hits = 0;
    planned = 0;
    for (int i = 0; i < n_stop_phases; i++) begin
      if (frames[i] != 0 && words[i] >= 1 && words[i] < STOP_LAT) planned++;
      stop_at_phase(3, frames[i], words[i], hits);
    end
    if (hits != planned)
      fail("coverage", $sformatf("%0d of %0d stops put word 0 of a basic frame other than 0 inside the stop", hits, planned));
  endtask

  // REGISTER PORT RESET DURING AN ACCESS
  localparam real LOAD_NS = 29.0;          // request to the clk_reg edge that loads it, from a falling edge + 1 ns

  // The host raises a request, resets the register port delay_ns later and drops the request with it.
  task automatic withdraw(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input realtime delay_ns,
                          input bit now = 1'b0);
    reg_quiet = 1'b1;
    reg_addr = addr;
    reg_we = we;
    reg_wdata = wdata;
    if (!now) @(negedge clk_reg);
    #1;
    reg_req = 1'b1;
    #(delay_ns);
    if (reg_ack !== 1'b0) fail("bench_plan", $sformatf("access to 0x%04h acknowledged before the register port reset", addr));
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    reg_quiet = 1'b0;
  endtask

  // Map entry e of port p after a withdrawn write of data: the old value or the withdrawn one.
  task automatic withdrawn_entry(input int p, input int e, input logic [31:0] data);
    logic [31:0] v, old_value;
    old_value = {15'h0, map_en[p][e], 16'(map_off[p][e])};
    reg_rd(map_addr(p, e), v);
    if (v !== old_value && v !== data)
      fail("withdrawn_write", $sformatf("map entry %0d of port %0d reads 0x%08h after a withdrawn write, neither 0x%08h nor 0x%08h",
                                        e, p, v, old_value, data));
    map_off[p][e] = sx(v[15:0], 16);
    map_en[p][e] = v[16];
  endtask

  // A write to map entry 34 of port p, held by a pending swap, is withdrawn delay cycles after its
  // request. The next access is (0) a write to the same entry, (1) a write to entry 35 or (2) a read of
  // LDC_ID. The swap comes at the first east hyperframe, delay + 72 cycles after the strobe.
  task automatic withdraw_held_write(input int p, input int next, input longint delay);
    longint strobe_cycle;
    logic [31:0] data;
    data = {15'h0, 1'b1, 16'(16'h0A00 + delay)};
    east_enable(3, delay + 60);
    strobe_cycle = cyc + 20;
    strobe_at(3, strobe_cycle, 1);
    wait_cycle(strobe_cycle + 1);
    swap(4'(1 << p));
    withdraw(1'b1, map_addr(p, 34), data, delay * period_ns);
    case (next)
      0: begin
        map_wr(p, 34, 16'h0B00 + delay, 1'b0);
        map_check(p, 34);
      end
      1: begin
        map_wr(p, 35, 16'h0C00 + delay, 1'b1);
        map_check(p, 35);
        withdrawn_entry(p, 34, data);
      end
      default: begin
        reg_expect(A_ID, id_value, "withdrawn_read");
        withdrawn_entry(p, 34, data);
      end
    endcase
    $display("register port reset %0d cycles into a map write held by a swap, next access %s acknowledged in cycle %0d (swap at %0d)",
             delay, next == 0 ? "a write to the same entry" : next == 1 ? "a write to another entry" : "a read of LDC_ID", x_ack, e0);
    east_disable();
  endtask

  // A map read of port p issued at the hyperframe start of a swap waits for the copy, and is
  // withdrawn delay cycles after its request. The next access reads LDC_ID.
  task automatic withdraw_copy_read(input int p, input longint delay);
    longint strobe_cycle, h;
    east_enable(3, 100);
    strobe_cycle = cyc + 20;
    strobe_at(3, strobe_cycle, 1);
    wait_cycle(strobe_cycle + 1);
    swap(4'(1 << p));
    h = swap_h[p];
    wait_cycle(h - 2);
    withdraw(1'b0, map_addr(p, 5), 32'h0, delay * period_ns);
    reg_expect(A_ID, id_value, "withdrawn_read");
    $display("register port reset %0d cycles into a map read at the swap in cycle %0d, LDC_ID read acknowledged in cycle %0d",
             delay, h, x_ack);
    east_disable();
  endtask

  // A map read requested as a core reset ends waits for the reload. Try i withdraws it 88 + 2 i ns
  // after its request, and the next access reads LDC_ID.
  task automatic withdraw_reload_read(input int i);
    logic [31:0] v;
    reg_quiet = 1'b1;
    reg_addr = map_addr(0, 2);
    reg_we = 1'b0;
    core_reset_pulse(2);
    withdraw(1'b0, map_addr(0, 2), 32'h0, 88.0 + 2.0 * i, 1'b1);
    reg_rd(A_ID, v);
    if (v !== id_value)
      fail("withdrawn_reload", $sformatf("LDC_ID reads 0x%08h after a map read withdrawn %0d ns after its request", v, 88 + 2 * i));
  endtask

  // A write to RING_TARGET with the register port reset s ns after the clk_reg edge that loads it, so
  // also while the core takes the held request. RING_TARGET then holds its old value or the new one.
  task automatic withdraw_held_load(input int s);
    logic [31:0] v, old_value, data;
    old_value = 32'(rt_m);
    data = 32'h0300000 + s * 32'h1111;
    repeat (3) @(negedge clk_reg);
    withdraw(1'b1, A_RING_TARGET, data, LOAD_NS + s);
    reg_rd(A_RING_TARGET, v);
    if (v !== old_value && v !== data)
      fail("withdrawn_write", $sformatf("register port reset %0d ns after the load of a write: RING_TARGET reads 0x%08h, neither 0x%08h nor 0x%08h",
                                        s, v, old_value, data));
    rt_m = v;
  endtask

  task automatic test_reg_withdraw();
    wd_cycles = cyc + 7000;

    // map writes held by a swap, entries 34 and 35 known beforehand
    for (int p = 0; p < 3; p++) begin
      if (act_m[p] != 0) fail("bench_plan", $sformatf("port %0d does not start on map half 0", p));
      map_wr(p, 34, 16'h0100 * (p + 1), 1'b1);
      map_wr(p, 35, 16'h0110 * (p + 1), 1'b0);
    end
    withdraw_held_write(0, 0, 20);
    withdraw_held_write(1, 1, 100);
    withdraw_held_write(2, 2, 200);

    // map reads waiting for the copy and for the reload after a core reset
    withdraw_copy_read(3, 12);
    withdraw_copy_read(3, 40);
    for (int i = 0; i < n_reload_sweep; i++) withdraw_reload_read(i);

    // writes reset around the load of the held request; no other register may change
    reg_wr(A_EAST_OFFSET, 32'h0ABC);
    for (int p = 0; p < np; p++) wr_port_cal(p, 32'h10000 * (p + 1) + 32'h1234, -(p + 1) * 32'h111);
    for (int s = 0; s < n_load_sweep; s++) withdraw_held_load(s);
    reg_expect(A_EAST_OFFSET, 32'h0ABC, "withdrawn_write");
    reg_expect(A_EAST_CTRL, 32'h0, "withdrawn_write");
    for (int p = 0; p < np; p++) begin
      reg_expect(port_reg(p, 1), 32'(toff_m[p]), "withdrawn_write");
      reg_expect(port_reg(p, 2), 32'(asym_m[p] & 64'hFF_FFFF), "withdrawn_write");
    end
  endtask

  // ALL RESETS FROM A RANDOM STATE
  task automatic test_all_resets();
    longint toff [PORTS] = '{1000000, 2000000, 1500000, 900000};
    longint asym [PORTS] = '{5, -5, 50, -50};
    longint tr;
    bit stop;
    logic [159:0] dout;
    wd_cycles = 15500;
    chk_on = 1'b0;
    for (int p = 0; p < np; p++) begin
      sg_mode[p] = 1;
      rnd_kbase[p] = $urandom % 4000;
      tx_mode[p] = 1;
      for (int e = 0; e < ne; e++) map_known[p][e] = 1'b0;
    end
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          logic [31:0] r;
          r = $urandom;
          case (r % 8)
            0: reg_wr(A_EAST_CTRL, $urandom);
            1: reg_wr(A_EAST_OFFSET, $urandom);
            2: reg_wr(A_RING_TARGET, $urandom);
            3: reg_wr(port_reg(r[5:4], 1 + r[6]), $urandom);
            4: reg_wr(A_SWAP, $urandom);
            default: reg_wr(map_addr(r[5:4], r[11:6]), $urandom);
          endcase
        end
      end
      begin
        bit o, oe;
        for (int i = 0; i < n_tap_noise && !stop; i++) tap_step(1'($urandom), 1'($urandom), o, oe);
      end
      begin
        wait_cycle(2000 + $urandom % 64);
        stop = 1'b1;
        reg_abort = 1'b1;
        for (int p = 0; p < np; p++) begin
          nx_from[p] = cyc + 1;
          nx_mode[p] = 2;
          tx_mode[p] = 2;
        end
        wait_cycle(cyc + 20);
        @(negedge clk_core);
        #1;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        trst_n = 1'b0;
        reg_req = 1'b0;
        fork
          begin repeat (2) @(negedge clk_core); #1; rst_core_n = 1'b1; end
          begin repeat (2) @(negedge clk_reg); #1; rst_reg_n = 1'b1; end
          begin repeat (2) @(negedge tck); #1; trst_n = 1'b1; end
        join
      end
    join
    reg_abort = 1'b0;
    mb_on = NEVER;
    mb_off = NEVER;
    tr = cyc;
    plan_delta = '{1300, 2600, 3900, 5200};
    link(0, tr + 8292, plan_delta[0], 2, 3, 4);
    link(1, tr + 8320, plan_delta[1], 5, 6, 7);
    link(2, tr + 8333, plan_delta[2], 8, 9, 10);
    link(3, tr + 8400, plan_delta[3], 11, 12, 13);
    for (int p = 0; p < np; p++) begin
      sg_mode[p] = 0;
      pv_valid[p] = 1'b0;
    end
    chk_on = 1'b1;
    reg_expect(A_RING_TARGET, 32'h0, "reset_value");
    reg_expect(A_EAST_CTRL, 32'h0, "reset_value");
    check_all();
    tap_idle(1);
    tap_dr(40, 160'hC3, dout);
    if (dout[31:0] !== idcode_value || dout[39:32] !== 8'hC3)
      fail("idcode", $sformatf("IDCODE after all resets reads %h, expected %h", dout[39:0], {8'hC3, idcode_value}));
    config_links(2, 4321, toff, asym, 3, 2000, 300);
    for (int p = 0; p < np; p++) plan_targets(p, 250 + 10 * p, 230);
    write_maps(1'b1);
    wait_cycle(tr + 11000);
    expect_all_open("all_resets");
    check_all();
    wait_cycle(tr + 11800);
    check_all();
    expect_checks(nc * 20);
  endtask

  // RE-LOCK WITH K28.5 MOVED
  longint saturated = NEVER;
  longint lk_w = NEVER;
  bit saturate = 1'b0;

  task automatic test_relock();
    longint toff [PORTS] = '{1000000, 1000000, 1000000, 1000000};
    longint asym [PORTS] = '{0, 0, 0, 0};
    logic [31:0] v;
    wd_cycles = 26000;
    plan_delta = '{1200, 2500, 6000, 4000};
    link(0, 8292, plan_delta[0], 3, 7, 33);
    link(1, 8242, plan_delta[1], 11, 19, 0);
    link(2, 8260, plan_delta[2], 6, 2, 9);
    link(3, 8396, plan_delta[3], 15, 12, 17);
    config_links(0, 3000, toff, asym, 0, 2000, 1);
    for (int p = 0; p < np; p++) plan_targets(p, 200 + 20 * p, 220);
    write_maps(1'b0);
    wait_cycle(10900);
    expect_all_open("relock");
    // Port 1 loses lock at 11117, so its frame at P + 8 must still be open, and port 3 at 16588,
    // so its frame at P + 9 must be closed.
    move_link(1, 11000, 2875);
    move_link(2, 11050, -5252);
    miss_at[3] = 8396 + HF;
    if (fmod(11117 + 8 - e0, BF) != 0 || fmod(8396 + HF + 9 - e0, BF) != 0)
      fail("bench_plan", $sformatf("east frames from %0d do not start at the lock loss bounds", e0));
    wait_cycle(11400);
    check_all();
    wait_cycle(16588 + 300);
    check_all();
    wait_cycle(8242 + 2875 + HF + 64 * 32 + CALC + SLACK + 40);
    for (int p = 1; p < np - 1; p++)
      for (int k = 0; k < nc; k++) expect_open(p, k, "relock after the new lock");
    check_all();
    reg_rd(port_reg(3, 0), v);
    if (v[0] !== 1'b0 || v[15:8] !== 8'd1) fail("lock_loss", $sformatf("port 3 PORT_STATUS 0x%08h after a missing K28.5", v));
    wait_cycle(25400);
    check_all();
    expect_checks(nc * 100);

    // LOCK LOSS CLEAR
    // With +saturate, port 3 now loses lock every HF + 1 cycles, and its count passes 255 in cycle
    // saturated. That takes 2.1 million cycles, about 25 s, so the sign-off runs leave it out to keep
    // all runs under 40 s together.
    saturate = $test$plusargs("saturate");
    if (saturate) begin
      $display("relock: port 3 is driven to saturation");
      rnd_kbase[3] = cyc + 100;
      nx_mode[3] = 3;
      nx_from[3] = cyc + 10;
      saturated = rnd_kbase[3] + 255 * (HF + 1) + 1;
      wd_cycles = saturated + 3000;
    end else begin
      $display("relock: the clear at saturation needs +saturate");
      wd_cycles = cyc + 2 * REPEAT + 6000;
    end

    // a clear well after port 2's loss, then a loss after the write
    status_write(2, 32'hFFFF_FFFF, NEVER);
    expect_losses("a write after one loss");
    check_all();
    miss_at[2] = fm_exp[2];
    if (miss_at[2] < x_ack + 100) fail("bench_plan", "port 2 misses its K28.5 too soon after the clear");

    // W from an east stop; writes whose request repeats its phase take effect REPEAT cycles apart
    if (half_core != 4.069) fail("bench_plan", "the clocks do not repeat every REPEAT cycles at this period");
    wait_cycle(cyc + 40);
    east_disable();
    if (st_cut_lo != st_cut_hi) fail("bench_plan", $sformatf("the east stop lies within %0d..%0d", st_cut_lo, st_cut_hi));
    lk_w = st_cut_lo - STOP_LAT;

    // the loss of W - 2 meets the clear and is not counted, that of W - 1 is
    loss_at(1, lk_w + REPEAT - 2);
    status_write_locked(1, 32'h0000_FF00, 1);
    expect_losses("a clear in cycle W and a loss in W - 2");
    check_all();
    wait_cycle(lk_w + REPEAT - 2 + HF + 4);
    loss_at(1, lk_w + 2 * REPEAT - 1);
    status_write_locked(1, 32'h1234_5678, 2);
    expect_losses("a clear in cycle W and a loss in W - 1");
    check_all();

    // saturation, then a clear
    if (!saturate) return;
    wait_cycle(saturated + 20);
    if (fm_losses[3] != 255) fail("bench_plan", $sformatf("port 3 has %0d losses in the model", fm_losses[3]));
    reg_rd(port_reg(3, 0), v);
    if (v[15:8] !== 8'd255) fail("lock_loss", $sformatf("port 3 lock_losses reads %0d after 256 losses", v[15:8]));
    status_write(3, 32'h0, NEVER);
    expect_losses("a write at saturation");
    check_all();
  endtask

  // MBIST IN TRAFFIC
  task automatic test_mbist();
    longint toff [PORTS] = '{1000000, 1100000, 1200000, 1300000};
    longint asym [PORTS] = '{0, 0, 0, 0};
    logic [31:0] v;
    longint start;
    logic [159:0] dout;
    int entry_word [3];
    wd_cycles = 36000;
    plan_delta = '{1200, 2500, 700, 4000};
    link(0, 8308, plan_delta[0], 3, 7, 33);
    link(1, 8302, plan_delta[1], 11, 19, 0);
    link(2, 8341, plan_delta[2], 0, 0, 63);
    link(3, 8392, plan_delta[3], 15, 12, 17);
    config_links(1, 50, toff, asym, 2, 1800, 320);
    for (int p = 0; p < np; p++) plan_targets(p, 300 + 40 * p, 215);
    write_maps(1'b1);
    wait_cycle(11000);
    expect_all_open("mbist");

    // At PHASE 3 the decision cycle of the reopening frame is the first one after the fill, at
    // PHASE 2 the one before it falls one cycle short.
    if (fmod(e0 - sg_base[0] - 6, BF) != 3 || fmod(e0 - sg_base[2] - 6, BF) != 2)
      fail("bench_plan", "ports 0 and 2 should have PHASE 3 and 2");

    // Short entries, cleared at once: S on the read of container 0, between the reads of containers
    // 5 and 6, and on the read of container 11.
    entry_word = '{first_word[0], first_word[5] + 1, first_word[11]};
    if (entry_word[1] >= first_word[6]) fail("bench_plan", "containers 5 and 6 have no word between their reads");
    tap_idle(2);
    for (int i = 0; i < 3; i++) begin
      mbist_run(1'b1, entry_word[i]);
      mbist_run(1'b0);
      reopen($sformatf("mbist entry %0d", i));
    end

    // the full run, entered on the read of container 6
    tap_idle(2);
    mbist_run(1'b1, first_word[6]);
    start = tap_upd;
    wait_cycle(start + 200);
    check_all();
    reg_rd(A_STATUS, v);
    if (v[17] !== 1'b1) fail("mbist_running", "STATUS does not show MBIST running");
    map_check(1, 3);
    map_wr(1, 3, 16'h1234, 1'b1);
    reg_rd(port_reg(2, 6), v);
    if (v !== 32'h0) fail("mbist_open", $sformatf("OPEN of port 2 reads 0x%08h during MBIST", v));
    wait_cycle(start + 2000);
    mbist_expect(1'b0, "2000 cycles into MBIST");

    // One March operation per cycle gives the banks MARCH cycles at least, so done must not show earlier.
    wait_cycle(start + MARCH - 250);
    mbist_expect(1'b0, "before the March C- of the banks can end");
    if (tap_cap >= start + MARCH)
      fail("bench_plan", $sformatf("MBIST_STATUS captured %0d cycles after the start, not before the March ends", tap_cap - start));
    wait_cycle(start + 6000);
    mbist_expect(1'b1, "6000 cycles after the start");
    mbist_run(1'b0);
    reopen("mbist after the end");
    for (int p = 0; p < np; p++)
      for (int k = 0; k < nc; k++) map_wr(p, 32 + k, plan_off[p][k], 1'b1);
    for (int k = 0; k < nc; k++) map_check(3, 32 + k);
    check_all();

    // Test mode with scan_en low leaves the function as it is.
    tap_idle(2);
    tap_ir(4'b1010);
    tap_dr(1, 160'h1, dout);
    wait_cycle(cyc + 800);
    check_all();
    tap_dr(1, 160'h0, dout);
    if (dout[0] !== 1'b1) fail("scan_mode", "SCAN_MODE does not read back 1 in traffic");
    wait_cycle(cyc + 400);
    expect_checks(nc * 100);
  endtask

  // TEST ACCESS PORT
  task automatic test_tap();
    logic [159:0] dout;
    logic [3:0] others [5];
    logic [31:0] v;
    longint rel;
    bit o, oe;
    wd_cycles = 15000;
    tap_idle(2);
    tap_dr(40, 160'h5A, dout);
    if (dout[31:0] !== idcode_value || dout[39:32] !== 8'h5A)
      fail("idcode", $sformatf("IDCODE after trst_n reads %h, expected %h", dout[39:0], {8'h5A, idcode_value}));
    tap_ir(4'b1111);
    tap_dr(9, 160'h1B5, dout);
    if (dout[8:0] !== 9'h16A) fail("bypass", $sformatf("BYPASS shifts %b for 110110101", dout[8:0]));
    others = '{4'b0000, 4'b0010, 4'b0111, 4'b1011, 4'b1110};
    for (int i = 0; i < np + 1; i++) begin
      tap_ir(others[i]);
      tap_dr(6, 160'h2D, dout);
      if (dout[5:0] !== 6'h1A) fail("bypass", $sformatf("instruction %b is not a one-bit bypass (%b)", others[i], dout[5:0]));
    end
    tap_ir(4'b0001);
    tap_dr(36, 160'h9, dout);
    if (dout[31:0] !== idcode_value || dout[35:32] !== 4'h9)
      fail("idcode", $sformatf("IDCODE reads %h, expected %h", dout[35:0], {4'h9, idcode_value}));

    // SCAN_MODE and MBIST_CTRL read back
    tap_ir(4'b1010);
    tap_dr(5, 160'h0E, dout);
    if (dout[4:0] !== 5'h1C) fail("scan_mode", $sformatf("SCAN_MODE is not one bit long (%b)", dout[4:0]));
    tap_dr(1, 160'h1, dout);
    tap_dr(1, 160'h1, dout);
    if (dout[0] !== 1'b1) fail("scan_mode", "SCAN_MODE does not read back 1");
    tap_dr(1, 160'h0, dout);
    tap_dr(1, 160'h0, dout);
    if (dout[0] !== 1'b0) fail("scan_mode", "SCAN_MODE does not read back 0");
    tap_ir(4'b1000);
    tap_dr(5, 160'h0E, dout);
    if (dout[4:0] !== 5'h1C) fail("mbist_ctrl", $sformatf("MBIST_CTRL is not one bit long (%b)", dout[4:0]));
    mbist_expect(1'b0, "before any MBIST");

    // trst_n: IDCODE, test_mode cleared
    tap_ir(4'b1010);
    tap_dr(1, 160'h1, dout);
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    #1;
    trst_n = 1'b1;
    tap_idle(1);
    tap_dr(32, 160'h0, dout);
    if (dout[31:0] !== idcode_value) fail("trst", $sformatf("trst_n does not load IDCODE (%h)", dout[31:0]));
    tap_ir(4'b1010);
    tap_dr(1, 160'h0, dout);
    if (dout[0] !== 1'b0) fail("trst", "trst_n does not clear test_mode");

    // five TMS ones from Shift-DR, Shift-IR and Pause-DR
    tap_ir(4'b1111);
    tap_step(1'b1, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_step(1'b0, 1'b1, o, oe);
    tap_tlr();
    tap_dr(32, 160'h0, dout);
    if (dout[31:0] !== idcode_value) fail("tms_reset", "five TMS ones from Shift-DR do not load IDCODE");
    tap_ir(4'b1111);
    tap_step(1'b1, 1'b0, o, oe);
    tap_step(1'b1, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_step(1'b0, 1'b1, o, oe);
    tap_tlr();
    tap_dr(32, 160'h0, dout);
    if (dout[31:0] !== idcode_value) fail("tms_reset", "five TMS ones from Shift-IR do not load IDCODE");
    tap_ir(4'b1010);
    tap_step(1'b1, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_step(1'b1, 1'b0, o, oe);
    tap_step(1'b0, 1'b0, o, oe);
    tap_tlr();
    tap_dr(32, 160'h0, dout);
    if (dout[31:0] !== idcode_value) fail("tms_reset", "five TMS ones from Pause-DR do not load IDCODE");

    // MBIST restarted by a core reset
    mbist_run(1'b1);
    tap_dr(1, 160'h1, dout);
    if (dout[0] !== 1'b1) fail("mbist_ctrl", "MBIST_CTRL does not read back 1");
    wait_cycle(tap_upd + 1500);
    reg_rd(A_STATUS, v);
    if (v[17] !== 1'b1) fail("mbist_running", "STATUS does not show MBIST running");
    core_reset_pulse(2);
    rel = cyc;
    wait_cycle(rel + 300);
    mbist_expect(1'b0, "after a core reset during MBIST");
    wait_cycle(rel + 6000);
    mbist_expect(1'b1, "6000 cycles after the core reset");
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    #1;
    trst_n = 1'b1;
    mb_off = cyc;
    tv_set(G_MBIST, 0, cyc, cyc + 24);
    tap_idle(1);
    wait_cycle(cyc + 50);
    reg_rd(A_STATUS, v);
    if (v[17] !== 1'b0) fail("trst", "trst_n does not stop MBIST");
    tap_ir(4'b1000);
    tap_dr(1, 160'h0, dout);
    if (dout[0] !== 1'b0) fail("trst", "trst_n does not clear MBIST_CTRL.run");
  endtask

  initial begin : main
    logic [31:0] value;
    int count;
    string words;
    if (!hex_define("LDC_EXPECT_ID", ID_GIVEN, ID_TEXT, 8, "the expected LDC_ID as eight hex digits", value))
      id_value = value;
    if (!hex_define("LDC_EXPECT_IDCODE_VERSION", VERSION_GIVEN, VERSION_TEXT, 1,
                    "the expected IDCODE version as one hex digit", value))
      idcode_version = value[3:0];
    if (!hex_define("LDC_EXPECT_IDCODE_PART", PART_GIVEN, PART_TEXT, 4,
                    "the expected IDCODE part number as four hex digits", value))
      idcode_part = value[15:0];
    if (!count_define("LDC_CONTAINERS", COUNT_GIVEN, COUNT_TEXT, "the containers per port, 12 to 16", count))
      nc = count;
    if (!CLEAR_GIVEN)
      fail("bench_define", "LDC_CHECK_LOSS_CLEAR is not defined: it must be 1 where a PORT_STATUS write clears lock_losses, else 0");
    else if (CLEAR_TEXT != "0" && CLEAR_TEXT != "1")
      fail("bench_define", $sformatf("LDC_CHECK_LOSS_CLEAR is '%s': it must be 1 where a PORT_STATUS write clears lock_losses, else 0",
                                     CLEAR_TEXT));
    else
      check_loss_clear = (CLEAR_TEXT == "1");
    if (errors != 0) begin
      report();
      $finish;
    end
    idcode_value = {idcode_version, idcode_part, 11'h000, 1'b1};
    set_geometry(nc);
    n_spare = 32 - nc;
    $display("bench defines: LDC_ID 0x%08h, IDCODE part 0x%04h version 0x%0h, %0d containers, lock_losses cleared by a PORT_STATUS write: %0d",
             id_value, idcode_part, idcode_version, nc, check_loss_clear);
    words = "";
    for (int k = 0; k < nc; k++) words = {words, $sformatf(" %0d..%0d", first_word[k], last_word[k])};
    $display("containers: %0d-bit samples in words%s", width, words);
    #2;
    power_up();
    run_test(test_name);

    // The sign-off takes twelve runs at most, so a short test can follow another in the same run.
    if (then_name != "") begin
      $display("test %s follows %s", then_name, test_name);
      run_test(then_name);
      test_name = {test_name, " then ", then_name};
    end
    report();
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "phases": test_phases();
      "long_t14": test_long_t14();
      "limits": test_limits();
      "swap": test_swap();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "all_resets": test_all_resets();
      "relock": test_relock();
      "mbist": test_mbist();
      "tap": test_tap();
      "first_access": test_first_access();
      "east_edges": test_east_edges();
      "reg_withdraw": test_reg_withdraw();
      default: fail("test", $sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
