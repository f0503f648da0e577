// Linear interpolation between the older and the newer sample of a container.
module ldc_interpolator
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16,
  localparam int W = sample_width(N_CONTAINERS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,     // clock gates open during scan shift
  input  logic         read_valid,      // read at the bank pins
  input  logic         read_open,
  input  logic         read_swap,
  input  logic [5:0]   read_fraction,
  input  logic [31:0]  read_data0,      // capture registers, two cycles after the read
  input  logic [31:0]  read_data1,
  output logic         sample_valid,
  output logic [W-1:0] sample_i,
  output logic [W-1:0] sample_q
);

  // READ ALIGNMENT
  // Every data stage loads only with its valid bit, and every reader qualifies it by that bit.
  logic       valid_d1;
  logic       valid_d2;
  logic       open_d1;
  logic       open_d2;
  logic       swap_d1;
  logic       swap_d2;
  logic [5:0] fraction_d1;
  logic [5:0] fraction_d2;
  logic       align1_clk;
  logic       align2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= read_valid;
      valid_d2 <= valid_d1;
    end
  end

  ldc_clock_gate u_align1_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gclk(align1_clk)
  );

  always_ff @(posedge align1_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_d1 <= 1'b0;
      swap_d1 <= 1'b0;
      fraction_d1 <= '0;
    end else begin
      open_d1 <= read_open;
      swap_d1 <= read_swap;
      fraction_d1 <= read_fraction;
    end
  end

  ldc_clock_gate u_align2_gate (
    .clk(clk),
    .enable(valid_d1),
    .test_enable(test_enable),
    .gclk(align2_clk)
  );

  always_ff @(posedge align2_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_d2 <= 1'b0;
      swap_d2 <= 1'b0;
      fraction_d2 <= '0;
    end else begin
      open_d2 <= open_d1;
      swap_d2 <= swap_d1;
      fraction_d2 <= fraction_d1;
    end
  end

  // STAGE 1: DIFFERENCE
  logic [31:0]        older;
  logic [31:0]        newer;
  logic               stage1_valid;
  logic               stage1_open;
  logic [5:0]         stage1_fraction;
  logic signed [15:0] stage1_older_i;
  logic signed [15:0] stage1_older_q;
  logic signed [16:0] stage1_step_i;
  logic signed [16:0] stage1_step_q;
  logic               stage1_clk;

  assign older = swap_d2 ? read_data1 : read_data0;
  assign newer = swap_d2 ? read_data0 : read_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= valid_d2;
    end
  end

  ldc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(valid_d2),
    .test_enable(test_enable),
    .gclk(stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_open <= 1'b0;
      stage1_fraction <= '0;
      stage1_older_i <= '0;
      stage1_older_q <= '0;
      stage1_step_i <= '0;
      stage1_step_q <= '0;
    end else begin
      stage1_open <= open_d2;
      stage1_fraction <= fraction_d2;
      stage1_older_i <= signed'(older[15:0]);
      stage1_older_q <= signed'(older[31:16]);
      stage1_step_i <= 17'(signed'(newer[15:0])) - 17'(signed'(older[15:0]));
      stage1_step_q <= 17'(signed'(newer[31:16])) - 17'(signed'(older[31:16]));
    end
  end

  // STAGE 2: PRODUCT, ROUNDING AND SATURATION
  // a + ((f * (b - a) + 32) >>> 6) is formed as (64 * a + f * (b - a) + 32) >>> 6,
  // which is exact because 64 * a has no fraction bits.
  localparam int SAMPLE_MAX = (1 << (W - 1)) - 1;
  localparam int SAMPLE_MIN = -(1 << (W - 1));

  function automatic logic [W-1:0] interpolate(input logic signed [15:0] a,
                                               input logic signed [16:0] step,
                                               input logic [5:0] fraction);
    logic signed [24:0] weight;
    logic signed [24:0] total;
    logic signed [18:0] value;
    // The fraction is zero-extended into a signed operand of its own: one simulator read the 6-bit
    // field as signed inside the cast of the concatenation.
    weight = 25'(fraction);
    total = 25'(a) * 25'sd64 + 25'(step) * weight + 25'sd32;
    value = 19'(total >>> 6);
    if (value > 19'(SAMPLE_MAX)) begin
      return W'(SAMPLE_MAX);
    end else if (value < 19'(SAMPLE_MIN)) begin
      return W'(SAMPLE_MIN);
    end
    return value[W-1:0];
  endfunction

  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= stage1_valid;
    end
  end

  ldc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_enable),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= stage1_open ? interpolate(stage1_older_i, stage1_step_i, stage1_fraction) : '0;
      sample_q <= stage1_open ? interpolate(stage1_older_q, stage1_step_q, stage1_fraction) : '0;
    end
  end

endmodule
