// Free-running cycle counter shared by the four ports and the register file.
module ldc_cycle_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
