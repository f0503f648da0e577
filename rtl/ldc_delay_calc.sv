// Port compensation from the paired transmit and receive timestamps.
module ldc_delay_calc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,      // clock gates open during scan shift

  input  logic [3:0]       meas_valid,
  input  logic [3:0]       meas_found,
  input  logic [3:0][31:0] meas_delta,
  input  logic [3:0][4:0]  meas_comma,
  input  logic [3:0][5:0]  meas_phase,
  input  logic [3:0][3:0]  meas_fill,
  input  logic [3:0]       locked,

  input  logic [3:0][23:0] toffset,
  input  logic [3:0][23:0] asym,
  input  logic [27:0]      ring_target,

  output logic [3:0][26:0] t14,
  output logic [3:0][27:0] cable,
  output logic [3:0][15:0] comp,
  output logic [3:0]       result_valid,   // T14 and CABLE hold a measurement
  output logic [3:0]       comp_valid,
  output logic [3:0]       pair_error
);

  // Every intermediate value stays below 2**29 in magnitude, so 30 bits carry it.
  localparam int ACC_BITS = 30;

  // The rounding half step and the latency join a bias of 5 * 32768 * 128, which keeps the dividend of the
  // division by 5 non-negative over the whole 16-bit range of COMP.
  localparam int DIVIDEND_BIAS = 5 * 32768 * 128;
  localparam logic [ACC_BITS-1:0] COMP_BIAS =
      ACC_BITS'(ldc_pkg::TU_PER_STEP / 2 - ldc_pkg::LATENCY_CYCLES * ldc_pkg::TU_PER_CYCLE + DIVIDEND_BIAS);
  localparam logic [ACC_BITS-1:0] DIVIDEND_LIMIT = ACC_BITS'(2 * DIVIDEND_BIAS);

  typedef enum logic [3:0] {
    S_IDLE,
    S_T14_SCALE,
    S_T14_ADD,
    S_OFFSET,
    S_ASYM,
    S_SUM,
    S_SUM_SCALE,
    S_AGE,
    S_TARGET,
    S_BIAS,
    S_RANGE,
    S_DIVIDE,
    S_WRITE
  } step_t;

  // HELD MEASUREMENTS
  logic [3:0]       pending;
  logic [3:0]       held_ok;
  logic [3:0][15:0] held_delta;
  logic [3:0][10:0] held_fraction;   // comma and phase in tu
  logic [3:0][3:0]  held_fill;

  step_t      step;
  logic [1:0] turn;
  logic       take;

  assign take = (step == S_IDLE) && pending[turn];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (!locked[port]) begin
          pending[port] <= 1'b0;
        end else if (meas_valid[port]) begin
          pending[port] <= 1'b1;
        end else if (take && (turn == port[1:0])) begin
          pending[port] <= 1'b0;
        end
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_held
    logic        held_clk;
    logic        ok;
    logic [15:0] delta;
    logic [10:0] fraction;
    logic [3:0]  fill;

    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(locked[port] && meas_valid[port]),
      .test_enable(test_enable),
      .gclk(held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        ok <= 1'b0;
        delta <= '0;
        fraction <= '0;
        fill <= '0;
      end else begin
        ok <= meas_found[port] && (meas_delta[port][31:16] == 16'd0);
        delta <= meas_delta[port][15:0];
        fraction <= {meas_comma[port], meas_phase[port]};
        fill <= meas_fill[port];
      end
    end

    assign held_ok[port] = ok;
    assign held_delta[port] = delta;
    assign held_fraction[port] = fraction;
    assign held_fill[port] = fill;
  end

  // SEQUENCE
  logic [1:0]          work_port;
  logic                work_found;
  logic [15:0]         work_delta;
  logic [10:0]         work_fraction;
  logic [3:0]          work_fill;
  logic [ACC_BITS-1:0] acc;
  logic [26:0]         work_t14;
  logic [27:0]         work_cable;
  logic [18:0]         quotient;      // dividend shifted out as the quotient shifts in
  logic [2:0]          remainder;
  logic [4:0]          bit_count;
  logic                saturate;
  logic                saturate_low;

  logic [ACC_BITS-1:0] operand_a;
  logic [ACC_BITS-1:0] operand_b;
  logic                carry_in;
  logic [ACC_BITS-1:0] sum;
  logic [3:0]          trial;

  always_comb begin
    operand_a = acc;
    operand_b = '0;
    carry_in = 1'b0;
    case (step)
      S_T14_SCALE: begin
        operand_a = ACC_BITS'({work_delta, 10'd0});
        operand_b = ACC_BITS'({work_delta, 8'd0});
      end
      S_T14_ADD: begin
        operand_b = ACC_BITS'(work_fraction);
      end
      S_OFFSET: begin
        operand_b = ~ACC_BITS'(toffset[work_port]);
        carry_in = 1'b1;
      end
      S_ASYM: begin
        operand_b = ACC_BITS'(signed'(asym[work_port]));
      end
      S_SUM: begin
        operand_a = ACC_BITS'(work_delta);
        operand_b = ACC_BITS'(work_fill);
      end
      S_SUM_SCALE: begin
        operand_a = {acc[ACC_BITS-11:0], 10'd0};
        operand_b = {acc[ACC_BITS-9:0], 8'd0};
      end
      S_AGE: begin
        operand_b = ~ACC_BITS'(signed'(work_cable));
        carry_in = 1'b1;
      end
      S_TARGET: begin
        operand_a = ACC_BITS'(ring_target);
        operand_b = ~acc;
        carry_in = 1'b1;
      end
      S_BIAS: begin
        operand_b = COMP_BIAS;
      end
      default: begin
        operand_a = acc;
      end
    endcase
  end

  assign sum = operand_a + operand_b + ACC_BITS'(carry_in);
  assign trial = {remainder, quotient[18]};

  // STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= S_IDLE;
      turn <= '0;
    end else begin
      case (step)
        S_IDLE: begin
          turn <= turn + 2'd1;
          if (take) begin
            step <= held_ok[turn] ? S_T14_SCALE : S_WRITE;
          end
        end
        S_T14_SCALE: step <= S_T14_ADD;
        S_T14_ADD: step <= S_OFFSET;
        S_OFFSET: step <= S_ASYM;
        S_ASYM: step <= S_SUM;
        S_SUM: step <= S_SUM_SCALE;
        S_SUM_SCALE: step <= S_AGE;
        S_AGE: step <= S_TARGET;
        S_TARGET: step <= S_BIAS;
        S_BIAS: step <= S_RANGE;
        S_RANGE: step <= S_DIVIDE;
        S_DIVIDE: begin
          if (bit_count == 5'd0) begin
            step <= S_WRITE;
          end
        end
        default: step <= S_IDLE;
      endcase
    end
  end

  // OPERANDS
  logic work_clk;

  ldc_clock_gate u_work_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gclk(work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_port <= '0;
      work_found <= 1'b0;
      work_delta <= '0;
      work_fraction <= '0;
      work_fill <= '0;
    end else begin
      work_port <= turn;
      work_found <= held_ok[turn];
      work_delta <= held_delta[turn];
      work_fraction <= held_fraction[turn];
      work_fill <= held_fill[turn];
    end
  end

  // ACCUMULATOR
  // T14 = delta * 1280 + comma * 64 + phase, T12 = floor((T14 - TOFFSET + ASYM) / 2),
  // age = (delta + fill) * 1280 - T12, then D + 320 with the division bias.
  logic acc_load;
  logic acc_clk;

  assign acc_load = (step >= S_T14_SCALE) && (step <= S_BIAS);

  ldc_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_load),
    .test_enable(test_enable),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= sum;
    end
  end

  logic t14_clk;
  logic cable_clk;

  ldc_clock_gate u_t14_gate (
    .clk(clk),
    .enable(step == S_OFFSET),
    .test_enable(test_enable),
    .gclk(t14_clk)
  );

  always_ff @(posedge t14_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_t14 <= '0;
    end else begin
      work_t14 <= acc[26:0];
    end
  end

  ldc_clock_gate u_cable_gate (
    .clk(clk),
    .enable(step == S_SUM),
    .test_enable(test_enable),
    .gclk(cable_clk)
  );

  always_ff @(posedge cable_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_cable <= '0;
    end else begin
      work_cable <= acc[28:1];
    end
  end

  // DIVISION
  // floor(x / 640) is floor(floor(x / 128) / 5)
  logic divide_clk;

  ldc_clock_gate u_divide_gate (
    .clk(clk),
    .enable((step == S_RANGE) || (step == S_DIVIDE)),
    .test_enable(test_enable),
    .gclk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
      remainder <= '0;
      bit_count <= '0;
      saturate <= 1'b0;
      saturate_low <= 1'b0;
    end else if (step == S_RANGE) begin
      saturate <= acc[ACC_BITS-1] || (acc >= DIVIDEND_LIMIT);
      saturate_low <= acc[ACC_BITS-1];
      quotient <= acc[25:7];
      remainder <= '0;
      bit_count <= 5'd18;
    end else begin
      if (trial >= 4'd5) begin
        remainder <= 3'(trial - 4'd5);
        quotient <= {quotient[17:0], 1'b1};
      end else begin
        remainder <= trial[2:0];
        quotient <= {quotient[17:0], 1'b0};
      end
      bit_count <= bit_count - 5'd1;
    end
  end

  // RESULTS
  logic        work_done;
  logic        work_ok;
  logic [15:0] work_comp;

  // A port that lost lock during the calculation cannot have locked again yet, so its result is dropped.
  assign work_done = (step == S_WRITE) && locked[work_port];
  assign work_ok = work_done && work_found;

  always_comb begin
    if (saturate) begin
      work_comp = saturate_low ? 16'h8000 : 16'h7FFF;
    end else begin
      work_comp = {~quotient[15], quotient[14:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      comp_valid <= '0;
      pair_error <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (work_done && (work_port == port[1:0])) begin
          pair_error[port] <= !work_found;
          if (work_ok) begin
            result_valid[port] <= 1'b1;
          end
        end
        if (!locked[port]) begin
          comp_valid[port] <= 1'b0;
        end else if (work_ok && (work_port == port[1:0])) begin
          comp_valid[port] <= 1'b1;
        end
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_result
    logic        result_clk;
    logic [26:0] port_t14;
    logic [27:0] port_cable;
    logic [15:0] port_comp;

    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(work_ok && (work_port == port[1:0])),
      .test_enable(test_enable),
      .gclk(result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_t14 <= '0;
        port_cable <= '0;
        port_comp <= '0;
      end else begin
        port_t14 <= work_t14;
        port_cable <= work_cable;
        port_comp <= work_comp;
      end
    end

    assign t14[port] = port_t14;
    assign cable[port] = port_cable;
    assign comp[port] = port_comp;
  end

endmodule
