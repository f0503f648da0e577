// Common east frame timing, started from one port's transmit strobe.
module ldc_east_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,  // clock gates open during scan shift
  input  logic [3:0]  txhf,      // at the pins
  input  logic        enable,
  input  logic [1:0]  source,
  input  logic [12:0] offset,
  output logic        east_run,
  output logic [4:0]  east_word,
  output logic [7:0]  east_bf,
  output logic [7:0]  east_hfn,
  output logic [11:0] east_bfn
);

  // STROBE EDGE
  logic [3:0] txhf_pin;
  logic [3:0] strobe_last;
  logic       strobe_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txhf_pin <= '0;
      strobe_last <= '0;
    end else begin
      txhf_pin <= txhf;
      strobe_last <= txhf_pin;
    end
  end

  // Each pin keeps its own last level, so that a source written while its strobe is high shows no edge.
  assign strobe_edge = txhf_pin[source] && !strobe_last[source];

  // START DELAY
  // The edge is seen one cycle after the pins and the ports take 7 cycles to the east pins, so the
  // countdown starts at EAST_OFFSET + 2 to put word 0 at the east pins EAST_OFFSET + 12 cycles after the edge.
  logic        waiting;
  logic [13:0] wait_count;
  logic        wait_start;
  logic        wait_clk;

  assign wait_start = !waiting && !east_run && strobe_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (!enable) begin
      waiting <= 1'b0;
    end else if (wait_start) begin
      waiting <= 1'b1;
    end else if (waiting && (wait_count == 14'd0)) begin
      waiting <= 1'b0;
    end
  end

  ldc_clock_gate u_wait_gate (
    .clk(clk),
    .enable(!enable || wait_start || waiting),
    .test_enable(test_enable),
    .gclk(wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!enable) begin
      wait_count <= '0;
    end else if (wait_start) begin
      wait_count <= {1'b0, offset} + 14'd2;
    end else begin
      wait_count <= wait_count - 14'd1;
    end
  end

  // EAST COUNTERS
  logic frame_end;
  logic hyperframe_end;
  logic frame_clk;
  logic hyperframe_clk;

  assign frame_end = east_run && (east_word == 5'd31);
  assign hyperframe_end = frame_end && (east_bf == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_run <= 1'b0;
      east_word <= '0;
    end else if (!enable) begin
      east_run <= 1'b0;
      east_word <= '0;
    end else if (waiting && (wait_count == 14'd0)) begin
      east_run <= 1'b1;
    end else if (east_run) begin
      east_word <= east_word + 5'd1;
    end
  end

  // The frame counters load only in the last word of a frame, and every counter clears while the
  // timing is off.
  ldc_clock_gate u_frame_gate (
    .clk(clk),
    .enable(!enable || frame_end),
    .test_enable(test_enable),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_bf <= '0;
    end else if (!enable) begin
      east_bf <= '0;
    end else begin
      east_bf <= east_bf + 8'd1;
    end
  end

  ldc_clock_gate u_hyperframe_gate (
    .clk(clk),
    .enable(!enable || hyperframe_end),
    .test_enable(test_enable),
    .gclk(hyperframe_clk)
  );

  always_ff @(posedge hyperframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_hfn <= '0;
      east_bfn <= '0;
    end else if (!enable) begin
      east_hfn <= '0;
      east_bfn <= '0;
    end else if (east_hfn == 8'(ldc_pkg::HFN_MODULUS - 1)) begin
      east_hfn <= '0;
      east_bfn <= east_bfn + 12'd1;
    end else begin
      east_hfn <= east_hfn + 8'd1;
    end
  end

endmodule
