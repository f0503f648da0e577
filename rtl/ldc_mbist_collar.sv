// MBIST collar of one macro: registered engine bus and compare of the read capture.
module ldc_mbist_collar #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter bit SHARED_ADDR = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 test_enable,      // clock gates open during scan shift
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
  output logic                 capture,          // read data at the macro output, for the capture register
  output logic                 fail,
  output logic [ADDR_BITS-1:0] fail_addr
);

  // PIPELINE GATE
  // The gate stays open until the collar's own controls are back at 0, so that BIST_EN and the read
  // compare return to idle after MBIST before the gate closes.
  logic                 enable_q;
  logic                 write_bit_q;
  logic                 read_bit_q;
  logic                 read_d1;
  logic                 read_d2;
  logic                 pipeline_busy;
  logic                 pipeline_clk;

  assign pipeline_busy = bist_en || enable_q || macro_write || macro_read || read_d1 || read_d2;

  ldc_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_busy),
    .test_enable(test_enable),
    .gclk(pipeline_clk)
  );

  // ENGINE BUS
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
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
    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_read_addr <= '0;
      end else begin
        macro_read_addr <= bist_read_addr;
      end
    end
  end

  // READ COMPARE
  logic                 read_bit_d1;
  logic                 read_bit_d2;
  logic [ADDR_BITS-1:0] read_addr_d1;
  logic [ADDR_BITS-1:0] read_addr_d2;
  logic                 mismatch;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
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

  assign capture = read_d1;
  assign mismatch = read_d2 && (read_data != {DATA_BITS{read_bit_d2}});

  // RESULT
  logic result_load;
  logic result_clk;

  assign result_load = clear || (mismatch && !fail);

  ldc_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(test_enable),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= '0;
    end else begin
      fail <= !clear;
      fail_addr <= clear ? '0 : read_addr_d2;
    end
  end

  // OWNERSHIP CHECK
`ifndef SYNTHESIS
  logic owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else begin
      owned <= bist_en;
    end
  end

  always @(posedge clk) begin
    if (rst_n && enable_q && !owned) begin
      $error("collar %m: BIST_EN is high while MBIST does not own the macro");
    end
  end
`endif

endmodule
