// Map memory: one single-port 64x64 macro with its read capture register and MBIST collar.
module ldc_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,       // also the clock gates' test enable
  input  logic        mbist_block,     // functional access off
  input  logic        mem_en,
  input  logic        write_en,
  input  logic [5:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,       // capture register
  input  logic        mbist_clear,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic        bist_write_bit,
  input  logic        bist_read_bit,
  output logic        fail,
  output logic [5:0]  fail_addr
);

  // MBIST COLLAR
  logic        bist_capture;
  logic        macro_bist_en;
  logic        macro_write;
  logic [5:0]  macro_addr;
  logic [63:0] macro_write_data;
  logic        macro_read;
  logic [5:0]  macro_read_addr_unused;

  ldc_mbist_collar #(
    .ADDR_BITS(6),
    .DATA_BITS(64),
    .SHARED_ADDR(1'b1)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_enable(scan_shift),
    .clear(mbist_clear),
    .bist_en(bist_en),
    .bist_write(bist_write),
    .bist_write_addr(bist_addr),
    .bist_write_bit(bist_write_bit),
    .bist_read(bist_read),
    .bist_read_addr(bist_addr),
    .bist_read_bit(bist_read_bit),
    .read_data(read_data),
    .macro_bist_en(macro_bist_en),
    .macro_write(macro_write),
    .macro_write_addr(macro_addr),
    .macro_write_data(macro_write_data),
    .macro_read(macro_read),
    .macro_read_addr(macro_read_addr_unused),
    .capture(bist_capture),
    .fail(fail),
    .fail_addr(fail_addr)
  );

  // MACRO
  logic        men;
  logic [63:0] dout;

  // Scan shift and the cycles around a BIST_EN change must not access the array.
  assign men = mem_en && !mbist_block && !scan_shift;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(men && write_en),
    .A_REN(men && !write_en),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_write || macro_read),
    .A_BIST_WEN(macro_write),
    .A_BIST_REN(macro_read),
    .A_BIST_ADDR(macro_addr),
    .A_BIST_DIN(macro_write_data),
    .A_BIST_BM({64{1'b1}})
  );

  // READ CAPTURE
  // It loads after a functional read and, for the collar's compare, after a BIST read.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= men && !write_en;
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
