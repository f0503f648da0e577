// Four-phase register port handshake between clk_reg and clk_core.
module ldc_reg_if (
  // REGISTER PORT SIDE
  input  logic        clk_reg,
  input  logic        rst_reg_n,     // synchronised to clk_reg
  input  logic        rst_core_pin_n,
  input  logic        test_mode,
  input  logic        test_enable,   // clock gates open during scan shift
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [27:0] reg_wdata,     // no field uses bits 31 to 28
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,    // synchronised to clk_core
  output logic        core_start,    // one-cycle pulse
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [27:0] core_wdata,
  input  logic        core_done,     // one-cycle pulse
  input  logic [31:0] core_rdata     // held until the next start
);

  // CORE RESET SEEN BY THE REGISTER PORT
  // A core reset clears the register port side as well, so reg_ack falls at once and the request is
  // withdrawn, and the access is taken again after the core leaves reset.
  logic rst_core_reg_n;
  logic rst_side_n;

  ldc_reset_sync u_rst_core_reg (
    .clk(clk_reg),
    .rst_n_in(rst_core_pin_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_reg_n)
  );

  assign rst_side_n = rst_reg_n & rst_core_reg_n;

  // REGISTER PORT HANDSHAKE
  // A register port reset withdraws the request, but an access that the core has already taken runs to
  // its end. The port therefore leaves R_WAIT_IDLE only once the core's side is seen idle through a
  // synchroniser that this reset leaves alone, and the held request is kept so that the core never takes
  // a bus that the reset is clearing.
  typedef enum logic [1:0] {
    R_WAIT_IDLE,
    R_IDLE,
    R_BUSY,
    R_ACK
  } reg_state_t;

  reg_state_t  reg_state;
  logic        req_synced;
  logic        core_busy;
  logic        core_ack;
  logic        core_engaged;   // the core holds or is taking an access
  logic        req_pin;
  logic        req_level;
  logic        ack_synced;
  logic        engaged_synced;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [27:0] hold_wdata;

  logic        hold_load;
  logic        rdata_load;
  logic        hold_clk;
  logic        rdata_clk;

  assign hold_load = (reg_state == R_IDLE) && req_pin;
  assign rdata_load = (reg_state == R_BUSY) && ack_synced;

  always_ff @(posedge clk_reg or negedge rst_side_n) begin
    if (!rst_side_n) begin
      reg_state <= R_WAIT_IDLE;
      req_pin <= 1'b0;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_pin <= reg_req;
      case (reg_state)
        R_WAIT_IDLE: begin
          if (!ack_synced && !engaged_synced) begin
            reg_state <= R_IDLE;
          end
        end
        R_IDLE: begin
          if (req_pin) begin
            req_level <= 1'b1;
            reg_state <= R_BUSY;
          end
        end
        R_BUSY: begin
          if (ack_synced) begin
            reg_ack <= 1'b1;
            reg_state <= R_ACK;
          end
        end
        default: begin
          if (!req_pin) begin
            reg_ack <= 1'b0;
            req_level <= 1'b0;
            reg_state <= R_WAIT_IDLE;
          end
        end
      endcase
    end
  end

  ldc_clock_gate u_hold_gate (
    .clk(clk_reg),
    .enable(hold_load),
    .test_enable(test_enable),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_core_reg_n) begin
    if (!rst_core_reg_n) begin
      hold_we <= 1'b0;
      hold_addr <= '0;
      hold_wdata <= '0;
    end else begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  ldc_clock_gate u_rdata_gate (
    .clk(clk_reg),
    .enable(rdata_load),
    .test_enable(test_enable),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_side_n) begin
    if (!rst_side_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  ldc_sync u_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_side_n),
    .d(core_ack),
    .q(ack_synced)
  );

  // After a register port reset the core registers a request still on its way within three core
  // cycles, which the reset's two clk_reg cycles and its release cover with clk_reg at 50 MHz or less.
  ldc_sync u_engaged_sync (
    .clk(clk_reg),
    .rst_n(rst_core_reg_n),
    .d(core_engaged),
    .q(engaged_synced)
  );

  // CORE HANDSHAKE
  ldc_sync u_req_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(req_level),
    .q(req_synced)
  );

  logic core_load;
  logic core_clk;

  assign core_load = !core_busy && !core_ack && req_synced;

  ldc_clock_gate u_core_gate (
    .clk(clk_core),
    .enable(core_load),
    .test_enable(test_enable),
    .gclk(core_clk)
  );

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_we <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else begin
      core_we <= hold_we;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_engaged <= 1'b0;
    end else begin
      core_engaged <= req_synced || core_busy || core_ack;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_start <= 1'b0;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_start <= 1'b0;
      if (core_load) begin
        core_start <= 1'b1;
        core_busy <= 1'b1;
      end else if (core_busy && core_done) begin
        core_busy <= 1'b0;
        core_ack <= 1'b1;
      end else if (core_ack && !req_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST CHECK
  // The held request must be stable from its load until the core takes it, and a new request must not
  // be loaded while the core still holds the last one.
`ifndef SYNTHESIS
  logic [44:0] loaded_request;

  always @(posedge clk_reg) begin
    if (hold_load) begin
      loaded_request <= {reg_we, reg_addr, reg_wdata};
      if (rst_core_n && (req_synced || core_busy || core_ack)) begin
        $error("register port %m: a request was loaded while the core still holds the last one");
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && core_load && ({hold_we, hold_addr, hold_wdata} !== loaded_request)) begin
      $error("register port %m: the core took held request %h, the port loaded %h",
             {hold_we, hold_addr, hold_wdata}, loaded_request);
    end
  end
`endif

endmodule
