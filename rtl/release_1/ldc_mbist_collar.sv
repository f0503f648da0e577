// MBIST collar of one macro: registered engine bus and compare of the read capture.
module ldc_mbist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter bit SHARED_ADDR = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 clear,
  input  logic                 bist_en,
  input  logic                 bist_write,
  input  logic [ADDR_BITS-1:0] bist_write_addr,
  input  logic                 bist_write_bit,
  input  logic                 bist_read,
  input  logic [ADDR_BITS-1:0] bist_read_addr,
  input  logic                 bist_read_bit,
  input  logic [DATA_BITS-1:0] read_data,        // read capture register
  output logic                 macro_bist_en,
  output logic                 macro_write,
  output logic [ADDR_BITS-1:0] macro_write_addr,
  output logic [DATA_BITS-1:0] macro_write_data,
  output logic                 macro_read,
  output logic [ADDR_BITS-1:0] macro_read_addr,
  output logic                 fail,
  output logic [ADDR_BITS-1:0] fail_addr
);

  // ENGINE BUS
  logic enable_q;
  logic write_bit_q;
  logic read_bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      macro_write <= 1'b0;
      macro_write_addr <= '0;
      write_bit_q <= 1'b0;
      macro_read <= 1'b0;
      read_bit_q <= 1'b0;
    end else begin
      enable_q <= bist_en;
      macro_write <= bist_write;
      macro_write_addr <= (SHARED_ADDR && bist_read) ? bist_read_addr : bist_write_addr;
      write_bit_q <= bist_write_bit;
      macro_read <= bist_read;
      read_bit_q <= bist_read_bit;
    end
  end

  // Scan capture must reach the functional pins, so BIST_EN stays low in test mode.
  assign macro_bist_en = enable_q && !test_mode;
  assign macro_write_data = {DATA_BITS{write_bit_q}};

  if (SHARED_ADDR) begin : g_shared
    assign macro_read_addr = macro_write_addr;
  end else begin : g_split
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_read_addr <= '0;
      end else begin
        macro_read_addr <= bist_read_addr;
      end
    end
  end

  // READ COMPARE
  logic                 read_d1;
  logic                 read_d2;
  logic                 read_bit_d1;
  logic                 read_bit_d2;
  logic [ADDR_BITS-1:0] read_addr_d1;
  logic [ADDR_BITS-1:0] read_addr_d2;
  logic                 mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      read_bit_d1 <= 1'b0;
      read_bit_d2 <= 1'b0;
      read_addr_d1 <= '0;
      read_addr_d2 <= '0;
    end else begin
      read_d1 <= macro_read && enable_q;
      read_d2 <= read_d1;
      read_bit_d1 <= read_bit_q;
      read_bit_d2 <= read_bit_d1;
      read_addr_d1 <= macro_read_addr;
      read_addr_d2 <= read_addr_d1;
    end
  end

  assign mismatch = read_d2 && (read_data != {DATA_BITS{read_bit_d2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= read_addr_d2;
    end
  end

endmodule
