// Port input registers, frame lock and the receive and transmit timestamps.
module ldc_front_end
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
      lock_losses <= '0;
    end else begin
      locked <= locked_next;
      candidate <= candidate_next;
      if (realign) begin
        word_position <= {word_position[14:13], 13'd1};
      end else begin
        word_position <= word_position + 15'd1;
      end
      if (lock_losses_clear) begin
        lock_losses <= '0;
      end else if (lock_lost && (lock_losses != 8'hFF)) begin
        lock_losses <= lock_losses + 8'd1;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time <= '0;
      meas_comma <= '0;
      meas_phase <= '0;
      meas_fill <= '0;
    end else if (is_comma && hyperframe_start && (locked || candidate)) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txhf_previous <= 1'b0;
      tx_second <= 1'b0;
      tx_time <= '0;
      tx_number <= '0;
      tx_synced <= 1'b0;
    end else begin
      txhf_previous <= word_txhf;
      tx_second <= word_txhf && !txhf_previous;
      if (word_txhf && !txhf_previous) begin
        tx_time <= cycle_count;
      end
      tx_number <= tx_number_next;
      if (tx_second && word_txhf) begin
        tx_synced <= 1'b1;
      end
    end
  end

  // Newest entry first, so a repeated number pairs with the latest strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      for (int i = 0; i < TX_HISTORY; i++) begin
        history_time[i] <= '0;
        history_number[i] <= '0;
      end
    end else if (tx_push) begin
      history_valid <= {history_valid[TX_HISTORY-2:0], 1'b1};
      history_time[0] <= tx_time;
      history_number[0] <= tx_number_next;
      for (int i = 1; i < TX_HISTORY; i++) begin
        history_time[i] <= history_time[i-1];
        history_number[i] <= history_number[i-1];
      end
    end
  end

  // HYPERFRAME NUMBER
  logic hfn_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_hfn <= '0;
      hfn_strobe <= 1'b0;
    end else begin
      hfn_strobe <= locked && (word_position[12:0] == 13'(64 * WORDS_PER_FRAME));
      if (locked && (word_position[12:0] == 13'(64 * WORDS_PER_FRAME))) begin
        rx_hfn <= word_data[7:0];
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_strobe <= 1'b0;
      pair_match <= 1'b0;
      pair_time <= '0;
      meas_valid <= 1'b0;
      meas_found <= 1'b0;
      meas_delta <= '0;
    end else begin
      pair_strobe <= hfn_strobe;
      if (hfn_strobe) begin
        pair_match <= match_any;
        pair_time <= match_time;
      end
      meas_valid <= pair_strobe;
      if (pair_strobe) begin
        meas_found <= pair_match && (delta[31:16] == '0);
        meas_delta <= delta;
      end
    end
  end

endmodule
