// Port input registers, frame lock and the receive and transmit timestamps.
module ldc_front_end
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,      // clock gates open during scan shift
  input  logic [31:0] cycle_count,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_k,
  input  logic [4:0]  rx_comma,
  input  logic [5:0]  rx_phase,
  input  logic [3:0]  rx_fill,
  input  logic        txhf,
  input  logic        mbist_active,
  input  logic        lock_losses_clear,  // a write to PORT_STATUS: the clear wins over a loss in its cycle
  output logic [15:0] word_data,       // input register
  output logic [14:0] word_position,   // sample index and word of word_data
  output logic        locked,
  output logic        filled,          // 64 frames written since lock or MBIST
  output logic        tx_synced,
  output logic [7:0]  lock_losses,
  output logic [7:0]  rx_hfn,
  output logic        meas_valid,
  output logic        meas_found,
  output logic [31:0] meas_delta,
  output logic [4:0]  meas_comma,
  output logic [5:0]  meas_phase,
  output logic [3:0]  meas_fill
);

  // INPUT REGISTERS
  logic [1:0] word_k;
  logic [4:0] word_comma;
  logic [5:0] word_phase;
  logic [3:0] word_fill;
  logic       word_txhf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_k <= '0;
      word_comma <= '0;
      word_phase <= '0;
      word_fill <= '0;
      word_txhf <= 1'b0;
    end else begin
      word_data <= rx_data;
      word_k <= rx_k;
      word_comma <= rx_comma;
      word_phase <= rx_phase;
      word_fill <= rx_fill;
      word_txhf <= txhf;
    end
  end

  // LOCK
  logic is_comma;
  logic hyperframe_start;
  logic candidate;
  logic locked_next;
  logic candidate_next;
  logic realign;
  logic lock_lost;

  assign is_comma = (word_k == 2'b01) && (word_data[7:0] == K28_5);
  assign hyperframe_start = (word_position[12:0] == '0);

  always_comb begin
    locked_next = locked;
    candidate_next = candidate;
    realign = 1'b0;
    lock_lost = 1'b0;
    if (locked) begin
      if (is_comma && !hyperframe_start) begin
        locked_next = 1'b0;
        candidate_next = 1'b1;
        realign = 1'b1;
        lock_lost = 1'b1;
      end else if (!is_comma && hyperframe_start) begin
        locked_next = 1'b0;
        candidate_next = 1'b0;
        lock_lost = 1'b1;
      end
    end else if (is_comma) begin
      if (hyperframe_start && candidate) begin
        locked_next = 1'b1;
        candidate_next = 1'b0;
      end else begin
        candidate_next = 1'b1;
        realign = 1'b1;
      end
    end else if (hyperframe_start) begin
      candidate_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      candidate <= 1'b0;
      word_position <= '0;
    end else begin
      locked <= locked_next;
      candidate <= candidate_next;
      if (realign) begin
        word_position <= {word_position[14:13], 13'd1};
      end else begin
        word_position <= word_position + 15'd1;
      end
    end
  end

  // LOSS COUNT
  logic loss_load;
  logic loss_clk;

  assign loss_load = lock_losses_clear || (lock_lost && (lock_losses != 8'hFF));

  ldc_clock_gate u_loss_gate (
    .clk(clk),
    .enable(loss_load),
    .test_enable(test_enable),
    .gclk(loss_clk)
  );

  always_ff @(posedge loss_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_losses <= '0;
    end else begin
      lock_losses <= lock_losses_clear ? 8'd0 : lock_losses + 8'd1;
    end
  end

  // FILL COUNT
  logic [6:0] frame_count;

  assign filled = frame_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (!locked || mbist_active) begin
      frame_count <= '0;
    end else if ((word_position[4:0] == '0) && !filled) begin
      frame_count <= frame_count + 7'd1;
    end
  end

  // RECEIVE TIMESTAMP
  logic [31:0] rx_time;   // counter less fill
  logic        rx_stamp;
  logic        rx_clk;

  assign rx_stamp = is_comma && hyperframe_start && (locked || candidate);

  ldc_clock_gate u_rx_gate (
    .clk(clk),
    .enable(rx_stamp),
    .test_enable(test_enable),
    .gclk(rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time <= '0;
      meas_comma <= '0;
      meas_phase <= '0;
      meas_fill <= '0;
    end else begin
      rx_time <= cycle_count - 32'(word_fill);
      meas_comma <= word_comma;
      meas_phase <= word_phase;
      meas_fill <= word_fill;
    end
  end

  // TRANSMIT TIMESTAMPS
  logic        txhf_previous;
  logic        tx_second;
  logic [31:0] tx_time;
  logic [7:0]  tx_number;
  logic        tx_push;
  logic [7:0]  tx_number_next;
  logic [31:0] history_time [TX_HISTORY];
  logic [7:0]  history_number [TX_HISTORY];
  logic [TX_HISTORY-1:0] history_valid;

  always_comb begin
    tx_push = 1'b0;
    tx_number_next = tx_number;
    if (tx_second) begin
      if (word_txhf) begin
        tx_push = 1'b1;
        tx_number_next = '0;
      end else if (tx_synced) begin
        tx_push = 1'b1;
        tx_number_next = (tx_number == 8'(HFN_MODULUS - 1)) ? '0 : tx_number + 8'd1;
      end
    end
  end

  logic        tx_edge;
  logic        tx_clk;

  assign tx_edge = word_txhf && !txhf_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txhf_previous <= 1'b0;
      tx_second <= 1'b0;
      tx_synced <= 1'b0;
    end else begin
      txhf_previous <= word_txhf;
      tx_second <= tx_edge;
      if (tx_second && word_txhf) begin
        tx_synced <= 1'b1;
      end
    end
  end

  ldc_clock_gate u_tx_gate (
    .clk(clk),
    .enable(tx_edge),
    .test_enable(test_enable),
    .gclk(tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_time <= '0;
    end else begin
      tx_time <= cycle_count;
    end
  end

  // HISTORY
  // Newest entry first, so a repeated number pairs with the latest strobe.
  for (genvar i = 0; i < TX_HISTORY; i++) begin : g_history
    logic        entry_clk;
    logic [31:0] entry_time;
    logic [7:0]  entry_number;
    logic [31:0] load_time;
    logic [7:0]  load_number;

    if (i == 0) begin : g_newest
      assign load_time = tx_time;
      assign load_number = tx_number_next;
    end else begin : g_older
      assign load_time = history_time[i-1];
      assign load_number = history_number[i-1];
    end

    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(tx_push),
      .test_enable(test_enable),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_time <= '0;
        entry_number <= '0;
      end else begin
        entry_time <= load_time;
        entry_number <= load_number;
      end
    end

    assign history_time[i] = entry_time;
    assign history_number[i] = entry_number;
  end

  logic push_clk;

  ldc_clock_gate u_push_gate (
    .clk(clk),
    .enable(tx_push),
    .test_enable(test_enable),
    .gclk(push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      tx_number <= '0;
    end else begin
      history_valid <= {history_valid[TX_HISTORY-2:0], 1'b1};
      tx_number <= tx_number_next;
    end
  end

  // HYPERFRAME NUMBER
  logic hfn_strobe;
  logic hfn_load;
  logic hfn_clk;

  assign hfn_load = locked && (word_position[12:0] == 13'(64 * WORDS_PER_FRAME));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hfn_strobe <= 1'b0;
    end else begin
      hfn_strobe <= hfn_load;
    end
  end

  ldc_clock_gate u_hfn_gate (
    .clk(clk),
    .enable(hfn_load),
    .test_enable(test_enable),
    .gclk(hfn_clk)
  );

  always_ff @(posedge hfn_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_hfn <= '0;
    end else begin
      rx_hfn <= word_data[7:0];
    end
  end

  // MEASUREMENT
  logic        pair_strobe;
  logic        pair_match;
  logic [31:0] pair_time;
  logic        match_any;
  logic [31:0] match_time;
  logic [31:0] delta;

  always_comb begin
    match_any = 1'b0;
    match_time = '0;
    for (int i = TX_HISTORY - 1; i >= 0; i--) begin
      if (history_valid[i] && (history_number[i] == rx_hfn)) begin
        match_any = 1'b1;
        match_time = history_time[i];
      end
    end
  end

  assign delta = rx_time - pair_time;

  logic pair_clk;
  logic meas_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_strobe <= 1'b0;
      meas_valid <= 1'b0;
    end else begin
      pair_strobe <= hfn_strobe;
      meas_valid <= pair_strobe;
    end
  end

  ldc_clock_gate u_pair_gate (
    .clk(clk),
    .enable(hfn_strobe),
    .test_enable(test_enable),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_match <= 1'b0;
      pair_time <= '0;
    end else begin
      pair_match <= match_any;
      pair_time <= match_time;
    end
  end

  ldc_clock_gate u_meas_gate (
    .clk(clk),
    .enable(pair_strobe),
    .test_enable(test_enable),
    .gclk(meas_clk)
  );

  always_ff @(posedge meas_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_found <= 1'b0;
      meas_delta <= '0;
    end else begin
      meas_found <= pair_match && (delta[31:16] == '0);
      meas_delta <= delta;
    end
  end

endmodule
