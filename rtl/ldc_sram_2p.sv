// Delay bank: one two-port 512x32 macro with its read capture register and MBIST collar.
module ldc_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,       // also the clock gates' test enable
  input  logic        mbist_block,     // functional access off
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,       // capture register
  input  logic        mbist_clear,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_write_addr,
  input  logic        bist_write_bit,
  input  logic        bist_read,
  input  logic [8:0]  bist_read_addr,
  input  logic        bist_read_bit,
  output logic        fail,
  output logic [8:0]  fail_addr
);

  // MBIST COLLAR
  logic        bist_capture;
  logic        macro_bist_en;
  logic        macro_write;
  logic [8:0]  macro_write_addr;
  logic [31:0] macro_write_data;
  logic        macro_read;
  logic [8:0]  macro_read_addr;

  ldc_mbist_collar #(
    .ADDR_BITS(9),
    .DATA_BITS(32),
    .SHARED_ADDR(1'b0)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_enable(scan_shift),
    .clear(mbist_clear),
    .bist_en(bist_en),
    .bist_write(bist_write),
    .bist_write_addr(bist_write_addr),
    .bist_write_bit(bist_write_bit),
    .bist_read(bist_read),
    .bist_read_addr(bist_read_addr),
    .bist_read_bit(bist_read_bit),
    .read_data(read_data),
    .macro_bist_en(macro_bist_en),
    .macro_write(macro_write),
    .macro_write_addr(macro_write_addr),
    .macro_write_data(macro_write_data),
    .macro_read(macro_read),
    .macro_read_addr(macro_read_addr),
    .capture(bist_capture),
    .fail(fail),
    .fail_addr(fail_addr)
  );

  // MACRO
  logic        write_men;
  logic        read_men;
  logic [31:0] dout;
  logic [31:0] dout_a_unused;

  // Scan shift and the cycles around a BIST_EN change must not access the array.
  assign write_men = write_en && !mbist_block && !scan_shift;
  assign read_men = read_en && !mbist_block && !scan_shift;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(write_men),
    .A_WEN(write_men),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout_a_unused),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_write),
    .A_BIST_WEN(macro_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(macro_write_addr),
    .A_BIST_DIN(macro_write_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_men),
    .B_WEN(1'b0),
    .B_REN(read_men),
    .B_ADDR(read_addr),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(macro_bist_en),
    .B_BIST_MEN(macro_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(macro_read),
    .B_BIST_ADDR(macro_read_addr),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b1}})
  );

  // READ CAPTURE
  // DOUT arrives 6.6 ns after the edge, so nothing may stand before this register. It loads after a
  // functional read and, for the collar's compare, after a BIST read.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_men;
    end
  end

  ldc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_done || bist_capture),
    .test_enable(scan_shift),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
