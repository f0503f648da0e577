// One port of the delay engine, from the west input registers to the east output registers.
module ldc_port
  import ldc_pkg::*;
#(
  parameter int PORT_INDEX = 0,
  parameter int N_CONTAINERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,
  input  logic [31:0] cycle_count,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  input  logic [4:0]  rx_comma,
  input  logic [5:0]  rx_phase,
  input  logic [3:0]  rx_fill,
  input  logic        txhf,
  input  logic        east_run,
  input  logic [4:0]  east_word,
  input  logic [7:0]  east_bf,
  input  logic [7:0]  east_hfn,
  input  logic [11:0] east_bfn,
  output logic [15:0] cmb_data,
  output logic [1:0]  cmb_k,
  input  logic [15:0] comp,
  input  logic        comp_valid,
  output logic        meas_valid,
  output logic        meas_found,
  output logic [31:0] meas_delta,
  output logic [4:0]  meas_comma,
  output logic [5:0]  meas_phase,
  output logic [3:0]  meas_fill,
  output logic        locked,
  output logic        tx_synced,
  output logic        map_active,
  output logic        swap_pending,
  output logic [7:0]  lock_losses,
  input  logic        lock_losses_clear,
  output logic [4:0]  phase,
  output logic [7:0]  rx_hfn,
  output logic [15:0] open_mask,
  input  logic        map_req,
  input  logic        map_we,
  input  logic [5:0]  map_addr,
  input  logic [16:0] map_wdata,
  output logic        map_ack,
  output logic [16:0] map_rdata,
  input  logic        swap_req,
  input  logic        mbist_active,
  input  logic        mbist_clear,
  input  logic        bist2p_en,
  input  logic        bist2p_wr,
  input  logic [8:0]  bist2p_waddr,
  input  logic        bist2p_wbit,
  input  logic        bist2p_rd,
  input  logic [8:0]  bist2p_raddr,
  input  logic        bist2p_rbit,
  input  logic        bist1p_en,
  input  logic        bist1p_wr,
  input  logic        bist1p_rd,
  input  logic [5:0]  bist1p_addr,
  input  logic        bist1p_wbit,
  input  logic        bist1p_rbit,
  output logic [1:0]  bank_fail,
  output logic [8:0]  bank0_fail_addr,
  output logic [8:0]  bank1_fail_addr,
  output logic        map_fail,
  output logic [5:0]  map_fail_addr
);

  localparam int W = sample_width(N_CONTAINERS);

  // MACRO ACCESS BLOCK
  // BIST_EN changes at the macros one cycle after the engine's enable, so the functional
  // enables stay off for one more cycle after mbist_active falls.
  logic mbist_active_d1;
  logic mbist_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active_d1 <= 1'b0;
    end else begin
      mbist_active_d1 <= mbist_active;
    end
  end

  assign mbist_block = mbist_active || mbist_active_d1;

  // FRONT END
  logic [15:0] word_data;
  logic [14:0] word_position;
  logic        filled;

  ldc_front_end u_front (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_shift),
    .cycle_count(cycle_count),
    .rx_data(rx_data),
    .rx_k(rx_k),
    .rx_comma(rx_comma),
    .rx_phase(rx_phase),
    .rx_fill(rx_fill),
    .txhf(txhf),
    .mbist_active(mbist_active),
    .word_data(word_data),
    .word_position(word_position),
    .locked(locked),
    .filled(filled),
    .tx_synced(tx_synced),
    .lock_losses(lock_losses),
    .lock_losses_clear(lock_losses_clear),
    .rx_hfn(rx_hfn),
    .meas_valid(meas_valid),
    .meas_found(meas_found),
    .meas_delta(meas_delta),
    .meas_comma(meas_comma),
    .meas_phase(meas_phase),
    .meas_fill(meas_fill)
  );

  // DEMAPPER
  logic        write_en0;
  logic        write_en1;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  ldc_demapper #(
    .N_CONTAINERS(N_CONTAINERS)
  ) u_demap (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_shift),
    .word_data(word_data),
    .word_position(word_position[10:0]),
    .locked(locked),
    .write_en0(write_en0),
    .write_en1(write_en1),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // DELAY BUFFER
  logic        read_valid;
  logic        read_en;
  logic        read_open;
  logic        read_taken;
  logic [8:0]  read_addr0;
  logic [8:0]  read_addr1;
  logic        read_swap;
  logic [5:0]  read_fraction;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  ldc_delay_buffer u_dbuf (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_shift(scan_shift),
    .mbist_block(mbist_block),
    .write_en0(write_en0),
    .write_en1(write_en1),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_en(read_en),
    .read_addr0(read_addr0),
    .read_addr1(read_addr1),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .mbist_clear(mbist_clear),
    .bist_en(bist2p_en),
    .bist_write(bist2p_wr),
    .bist_write_addr(bist2p_waddr),
    .bist_write_bit(bist2p_wbit),
    .bist_read(bist2p_rd),
    .bist_read_addr(bist2p_raddr),
    .bist_read_bit(bist2p_rbit),
    .fail(bank_fail),
    .fail_addr0(bank0_fail_addr),
    .fail_addr1(bank1_fail_addr)
  );

  // HITLESS CONTROLLER
  logic [11:0] target;
  logic        target_enable;

  ldc_hitless #(
    .N_CONTAINERS(N_CONTAINERS)
  ) u_hitless (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_shift(scan_shift),
    .mbist_active(mbist_active),
    .mbist_block(mbist_block),
    .east_run(east_run),
    .east_word(east_word),
    .east_bf(east_bf),
    .comp(comp),
    .map_req(map_req),
    .map_we(map_we),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata),
    .swap_req(swap_req),
    .map_active(map_active),
    .swap_pending(swap_pending),
    .target(target),
    .target_enable(target_enable),
    .mbist_clear(mbist_clear),
    .bist_en(bist1p_en),
    .bist_write(bist1p_wr),
    .bist_read(bist1p_rd),
    .bist_addr(bist1p_addr),
    .bist_write_bit(bist1p_wbit),
    .bist_read_bit(bist1p_rbit),
    .map_fail(map_fail),
    .map_fail_addr(map_fail_addr)
  );

  // READ SEQUENCER
  ldc_read_sequencer #(
    .N_CONTAINERS(N_CONTAINERS)
  ) u_rdseq (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_shift),
    .east_run(east_run),
    .east_word(east_word),
    .word_position(word_position),
    .locked(locked),
    .comp_valid(comp_valid),
    .filled(filled),
    .mbist_active(mbist_active),
    .target(target),
    .target_enable(target_enable),
    .read_valid(read_valid),
    .read_en(read_en),
    .read_open(read_open),
    .read_addr0(read_addr0),
    .read_addr1(read_addr1),
    .read_swap(read_swap),
    .read_fraction(read_fraction),
    .open_mask(open_mask),
    .phase(phase)
  );

  // INTERPOLATOR
  logic         sample_valid;
  logic [W-1:0] sample_i;
  logic [W-1:0] sample_q;

  // A read that MBIST entry blocks at the bank pins carries no sample, so the container sends zero.
  assign read_taken = read_open && !mbist_block;

  ldc_interpolator #(
    .N_CONTAINERS(N_CONTAINERS)
  ) u_interp (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_shift),
    .read_valid(read_valid),
    .read_open(read_taken),
    .read_swap(read_swap),
    .read_fraction(read_fraction),
    .read_data0(read_data0),
    .read_data1(read_data1),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  // REMAPPER
  ldc_remapper #(
    .N_CONTAINERS(N_CONTAINERS)
  ) u_remap (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_shift),
    .east_run(east_run),
    .east_word(east_word),
    .east_bf(east_bf),
    .east_hfn(east_hfn),
    .east_bfn(east_bfn),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .cmb_data(cmb_data),
    .cmb_k(cmb_k)
  );

endmodule
