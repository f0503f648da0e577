// Container assembly from the receive words into the bank write register.
module ldc_demapper
  import ldc_pkg::*;
#(
  parameter int N_CONTAINERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,      // clock gates open during scan shift
  input  logic [15:0] word_data,
  input  logic [10:0] word_position,   // sample index [5:0] and word
  input  logic        locked,
  output logic        write_en0,
  output logic        write_en1,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data
);

  localparam int W = sample_width(N_CONTAINERS);

  // WORD WINDOW
  logic [15:0] word_previous1;
  logic [15:0] word_previous2;
  logic [47:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_previous1 <= '0;
      word_previous2 <= '0;
    end else begin
      word_previous1 <= word_data;
      word_previous2 <= word_previous1;
    end
  end

  assign window = {word_data, word_previous1, word_previous2};

  // LAST WORD DECODE
  logic       complete;
  logic [3:0] container;
  logic [5:0] offset;   // start of the container in the window

  always_comb begin
    complete = 1'b0;
    container = '0;
    offset = '0;
    for (int k = 0; k < N_CONTAINERS; k++) begin
      if (word_position[4:0] == 5'(last_word(N_CONTAINERS, k))) begin
        complete = 1'b1;
        container = 4'(k);
        offset = 6'(2 * W * k - 16 * (last_word(N_CONTAINERS, k) - 4));
      end
    end
  end

  // SAMPLE
  logic [2*W-1:0] field;
  logic [W-1:0] sample_i;
  logic [W-1:0] sample_q;

  assign field = (2 * W)'(window >> offset);
  assign sample_i = field[W-1:0];
  assign sample_q = field[2*W-1:W];

  // BANK WRITE REGISTER
  logic [5:0] index;
  logic       write_clk;

  assign index = word_position[10:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en0 <= 1'b0;
      write_en1 <= 1'b0;
    end else begin
      write_en0 <= complete && locked && !index[0];
      write_en1 <= complete && locked && index[0];
    end
  end

  ldc_clock_gate u_write_gate (
    .clk(clk),
    .enable(complete),
    .test_enable(test_enable),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= {index[5:1], container};
      write_data <= {16'(signed'(sample_q)), 16'(signed'(sample_i))};
    end
  end

endmodule
