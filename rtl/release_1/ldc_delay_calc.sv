// Port compensation from the paired transmit and receive timestamps.
module ldc_delay_calc (
  input  logic             clk,
  input  logic             rst_n,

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
      held_ok <= '0;
      held_delta <= '0;
      held_fraction <= '0;
      held_fill <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (!locked[port]) begin
          pending[port] <= 1'b0;
        end else if (meas_valid[port]) begin
          pending[port] <= 1'b1;
          held_ok[port] <= meas_found[port] && (meas_delta[port][31:16] == 16'd0);
          held_delta[port] <= meas_delta[port][15:0];
          held_fraction[port] <= {meas_comma[port], meas_phase[port]};
          held_fill[port] <= meas_fill[port];
        end else if (take && (turn == port[1:0])) begin
          pending[port] <= 1'b0;
        end
      end
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= S_IDLE;
      turn <= '0;
      work_port <= '0;
      work_found <= 1'b0;
      work_delta <= '0;
      work_fraction <= '0;
      work_fill <= '0;
      acc <= '0;
      work_t14 <= '0;
      work_cable <= '0;
      quotient <= '0;
      remainder <= '0;
      bit_count <= '0;
      saturate <= 1'b0;
      saturate_low <= 1'b0;
    end else begin
      case (step)
        S_IDLE: begin
          turn <= turn + 2'd1;
          if (take) begin
            work_port <= turn;
            work_found <= held_ok[turn];
            work_delta <= held_delta[turn];
            work_fraction <= held_fraction[turn];
            work_fill <= held_fill[turn];
            step <= held_ok[turn] ? S_T14_SCALE : S_WRITE;
          end
        end

        // T14 = delta * 1280 + comma * 64 + phase
        S_T14_SCALE: begin
          acc <= sum;
          step <= S_T14_ADD;
        end
        S_T14_ADD: begin
          acc <= sum;
          step <= S_OFFSET;
        end

        // T12 = floor((T14 - TOFFSET + ASYM) / 2)
        S_OFFSET: begin
          work_t14 <= acc[26:0];
          acc <= sum;
          step <= S_ASYM;
        end
        S_ASYM: begin
          acc <= sum;
          step <= S_SUM;
        end

        // age = (delta + fill) * 1280 - T12
        S_SUM: begin
          work_cable <= acc[28:1];
          acc <= sum;
          step <= S_SUM_SCALE;
        end
        S_SUM_SCALE: begin
          acc <= sum;
          step <= S_AGE;
        end
        S_AGE: begin
          acc <= sum;
          step <= S_TARGET;
        end

        // D + 320 with the division bias
        S_TARGET: begin
          acc <= sum;
          step <= S_BIAS;
        end
        S_BIAS: begin
          acc <= sum;
          step <= S_RANGE;
        end

        // floor(x / 640) is floor(floor(x / 128) / 5)
        S_RANGE: begin
          saturate <= acc[ACC_BITS-1] || (acc >= DIVIDEND_LIMIT);
          saturate_low <= acc[ACC_BITS-1];
          quotient <= acc[25:7];
          remainder <= '0;
          bit_count <= 5'd18;
          step <= S_DIVIDE;
        end
        S_DIVIDE: begin
          if (trial >= 4'd5) begin
            remainder <= 3'(trial - 4'd5);
            quotient <= {quotient[17:0], 1'b1};
          end else begin
            remainder <= trial[2:0];
            quotient <= {quotient[17:0], 1'b0};
          end
          bit_count <= bit_count - 5'd1;
          if (bit_count == 5'd0) begin
            step <= S_WRITE;
          end
        end

        default: begin
          step <= S_IDLE;
        end
      endcase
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
      t14 <= '0;
      cable <= '0;
      comp <= '0;
      result_valid <= '0;
      comp_valid <= '0;
      pair_error <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (work_done && (work_port == port[1:0])) begin
          pair_error[port] <= !work_found;
          if (work_ok) begin
            t14[port] <= work_t14;
            cable[port] <= work_cable;
            comp[port] <= work_comp;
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

endmodule
