// East word assembly: control words from the east timing, payload from the interpolator.
module ldc_remapper
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16,
  localparam int W = sample_width(N_CONTAINERS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,     // clock gates open during scan shift
  input  logic         east_run,
  input  logic [4:0]   east_word,
  input  logic [7:0]   east_bf,
  input  logic [7:0]   east_hfn,
  input  logic [11:0]  east_bfn,
  input  logic         sample_valid,    // five cycles after the word of its first read
  input  logic [W-1:0] sample_i,
  input  logic [W-1:0] sample_q,
  output logic [15:0]  cmb_data,
  output logic [1:0]   cmb_k
);

  localparam int PAYLOAD_USED = 2 * W * N_CONTAINERS;
  localparam int DELAY = 5;

  // Offset of word j in the window that starts with the container before the latest one.
  function automatic int word_offset(input int j);
    int latest;
    latest = 0;
    for (int k = 0; k < N_CONTAINERS; k++) begin
      if (first_word(N_CONTAINERS, k) <= j) begin
        latest = k;
      end
    end
    return 16 * (j - 2) - 2 * W * (latest - 1);
  endfunction

  function automatic logic [15:0] word_mask(input int j);
    int used;
    used = PAYLOAD_USED - 16 * (j - 2);
    if (used >= 16) begin
      return 16'hFFFF;
    end else if (used <= 0) begin
      return 16'h0000;
    end
    return 16'((1 << used) - 1);
  endfunction

  // WORD PIPELINE
  logic [4:0] word_delay [DELAY];
  logic [DELAY-1:0] run_delay;
  logic [4:0] word;
  logic       run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
      for (int i = 0; i < DELAY; i++) begin
        word_delay[i] <= '0;
      end
    end else begin
      run_delay <= {run_delay[DELAY-2:0], east_run};
      word_delay[0] <= east_word;
      for (int i = 1; i < DELAY; i++) begin
        word_delay[i] <= word_delay[i-1];
      end
    end
  end

  assign word = word_delay[DELAY-1];
  assign run = run_delay[DELAY-1];

  // CONTROL WORD
  // Loaded at word 0 and used five cycles later, it holds for the whole basic frame. It loads only while
  // the timing runs: a stopped timing holds word and frame at 0, which would turn the control word of a
  // frame still in the word pipeline into a K28.5.
  logic [15:0] control_data;
  logic        control_comma;
  logic        control_clk;

  ldc_clock_gate u_control_gate (
    .clk(clk),
    .enable(east_run && (east_word == '0)),
    .test_enable(test_enable),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_data <= '0;
      control_comma <= 1'b0;
    end else begin
      control_comma <= (east_bf == 8'd0);
      case (east_bf)
        8'd0: control_data <= EAST_K_WORD;
        8'd64: control_data <= {8'h00, east_hfn};
        8'd128: control_data <= {8'h00, east_bfn[7:0]};
        8'd192: control_data <= {12'h000, east_bfn[11:8]};
        default: control_data <= '0;
      endcase
    end
  end

  // CONTAINER WINDOW
  logic [2*W-1:0] current;
  logic [2*W-1:0] previous;
  logic [2*W-1:0] window_current;
  logic [2*W-1:0] window_previous;
  logic           window_clk;

  ldc_clock_gate u_window_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(test_enable),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      previous <= '0;
    end else begin
      current <= {sample_q, sample_i};
      previous <= current;
    end
  end

  assign window_current = sample_valid ? {sample_q, sample_i} : current;
  assign window_previous = sample_valid ? current : previous;

  // PAYLOAD SELECT
  logic [5:0]     offset;
  logic [15:0]    mask;
  logic [4*W-1:0] window;
  logic [15:0]    shifted;

  always_comb begin
    offset = '0;
    mask = '0;
    for (int j = 2; j < WORDS_PER_FRAME; j++) begin
      if (word == 5'(j)) begin
        offset = 6'(word_offset(j));
        mask = word_mask(j);
      end
    end
  end

  assign window = {window_current, window_previous};
  assign shifted = 16'(window >> offset);

  // REMAP AND OUTPUT REGISTERS
  logic [15:0] remap_data;
  logic [1:0]  remap_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remap_data <= '0;
      remap_k <= '0;
      cmb_data <= '0;
      cmb_k <= '0;
    end else begin
      if (!run) begin
        remap_data <= '0;
        remap_k <= '0;
      end else if (word == 5'd0) begin
        remap_data <= control_data;
        remap_k <= {1'b0, control_comma};
      end else begin
        remap_data <= shifted & mask;
        remap_k <= '0;
      end
      cmb_data <= remap_data;
      cmb_k <= remap_k;
    end
  end

endmodule
