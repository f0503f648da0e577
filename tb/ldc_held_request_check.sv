// Bench monitor of the register port's held request, bound into every ldc_reg_if.
module ldc_held_request_check (
  input logic        clk_reg,
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        hold_load,    // the port loads the held request at this clk_reg edge
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [27:0] reg_wdata,
  input logic        hold_we,
  input logic [15:0] hold_addr,
  input logic [27:0] hold_wdata,
  input logic        req_synced,
  input logic        core_busy,
  input logic        core_ack
);

  logic [44:0] loaded_request;

  always @(posedge clk_reg) begin
    if (hold_load) loaded_request <= {reg_we, reg_addr, reg_wdata};
  end

  // A register port reset may withdraw an access, but the core must then take the request as it was
  // loaded or not at all. A cleared bus turns a write into a read of address 0, which the bench alone
  // can't tell from a withdrawn write that took no effect.
  always @(posedge clk_core) begin
    if (rst_core_n && !core_busy && !core_ack && req_synced
        && ({hold_we, hold_addr, hold_wdata} !== loaded_request)) begin
      $error("register port %m: the core took held request %h, the port loaded %h",
             {hold_we, hold_addr, hold_wdata}, loaded_request);
    end
  end

endmodule

// The connections name signals and the state encoding of ldc_reg_if itself, which release 1.3 and
// release 1.5 share.
bind ldc_reg_if ldc_held_request_check u_held_request_check (
  .clk_reg(clk_reg),
  .clk_core(clk_core),
  .rst_core_n(rst_core_n),
  .hold_load((reg_state == R_IDLE) && req_pin),
  .reg_we(reg_we),
  .reg_addr(reg_addr),
  .reg_wdata(reg_wdata),
  .hold_we(hold_we),
  .hold_addr(hold_addr),
  .hold_wdata(hold_wdata),
  .req_synced(req_synced),
  .core_busy(core_busy),
  .core_ack(core_ack)
);
