// Register map, map window and swap commands of the core.
module ldc_regfile (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,      // clock gates open during scan shift

  // ACCESS
  input  logic             core_start,
  input  logic             core_we,
  input  logic [15:0]      core_addr,
  input  logic [27:0]      core_wdata,   // no field uses bits 31 to 28
  output logic             core_done,
  output logic [31:0]      core_rdata,

  // STATUS
  input  logic [31:0]      cycle_count,
  input  logic             east_run,
  input  logic             mbist_active,
  input  logic [3:0]       locked,
  input  logic [3:0]       tx_synced,
  input  logic [3:0]       map_active,
  input  logic [3:0]       swap_pending,
  input  logic [3:0][7:0]  lock_losses,
  output logic [3:0]       lock_losses_clear,
  input  logic [3:0][4:0]  phase,
  input  logic [3:0][7:0]  rx_hfn,
  input  logic [3:0][15:0] open_mask,
  input  logic [3:0][26:0] t14,
  input  logic [3:0][27:0] cable,
  input  logic [3:0][15:0] comp,
  input  logic [3:0]       result_valid,
  input  logic [3:0]       comp_valid,
  input  logic [3:0]       pair_error,

  // CONFIGURATION
  output logic             east_enable,
  output logic [1:0]       east_source,
  output logic [12:0]      east_offset,
  output logic [27:0]      ring_target,
  output logic [3:0][23:0] toffset,
  output logic [3:0][23:0] asym,
  output logic [3:0]       swap_req,

  // MAP WINDOW
  output logic [3:0]       map_req,
  output logic             map_we,
  output logic [5:0]       map_addr,
  output logic [16:0]      map_wdata,
  input  logic [3:0]       map_ack,
  input  logic [3:0][16:0] map_rdata
);

  // The low byte of LDC_ID is the revision, wired from metal-programmable ties.
  logic [7:0] revision;

  ldc_revision #(
    .WIDTH(8),
    .VALUE(ldc_release_pkg::REVISION)
  ) u_revision (
    .value(revision)
  );

  // DECODE
  logic       global_space;
  logic       port_space;
  logic       map_space;
  logic [1:0] port_select;
  logic [1:0] map_port;

  assign global_space = (core_addr[15:3] == 13'd0);
  assign port_space = (core_addr[15:6] == 10'h004);
  assign map_space = (core_addr[15:8] == 8'h10);
  assign port_select = core_addr[5:4];
  assign map_port = core_addr[7:6];

  assign map_we = core_we;
  assign map_addr = core_addr[5:0];
  assign map_wdata = core_wdata[16:0];

  // READ MUX
  logic [31:0] global_value;
  logic [31:0] port_value;
  logic [31:0] read_value;

  always_comb begin
    case (core_addr[2:0])
      3'h0: global_value = {ldc_release_pkg::ID_BASE, revision};
      3'h1: global_value = {26'd0, east_source, 3'd0, east_enable};
      3'h2: global_value = {19'd0, east_offset};
      3'h3: global_value = {4'd0, ring_target};
      3'h4: global_value = {28'd0, swap_pending};
      3'h5: global_value = {14'd0, mbist_active, east_run, tx_synced, swap_pending, comp_valid, locked};
      3'h6: global_value = cycle_count;
      default: global_value = '0;
    endcase
  end

  always_comb begin
    case (core_addr[3:0])
      4'h0: port_value = {rx_hfn[port_select], 3'd0, phase[port_select], lock_losses[port_select], 2'd0,
                          swap_pending[port_select], map_active[port_select], pair_error[port_select],
                          tx_synced[port_select], comp_valid[port_select], locked[port_select]};
      4'h1: port_value = {8'd0, toffset[port_select]};
      4'h2: port_value = {8'd0, asym[port_select]};
      4'h3: port_value = {result_valid[port_select], 4'd0, t14[port_select]};
      4'h4: port_value = {result_valid[port_select], 3'd0, cable[port_select]};
      4'h5: port_value = {comp_valid[port_select], 15'd0, comp[port_select]};
      4'h6: port_value = {16'd0, open_mask[port_select]};
      default: port_value = '0;
    endcase
  end

  always_comb begin
    if (global_space) begin
      read_value = global_value;
    end else if (port_space) begin
      read_value = port_value;
    end else begin
      read_value = '0;
    end
  end

  // ACCESS SEQUENCE
  // While MBIST owns the macros a map access completes at once, reading 0 and writing nothing.
  logic map_wait;
  logic register_write;

  assign register_write = core_start && core_we && !map_space;

  logic map_start;
  logic map_done;
  logic rdata_clk;

  assign map_start = core_start && map_space && !mbist_active;
  assign map_done = !core_start && map_wait && map_ack[map_port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_wait <= 1'b0;
      map_req <= '0;
      core_done <= 1'b0;
    end else begin
      core_done <= 1'b0;
      if (map_start) begin
        map_wait <= 1'b1;
        map_req[map_port] <= 1'b1;
      end else if (core_start) begin
        core_done <= 1'b1;
      end else if (map_done) begin
        map_wait <= 1'b0;
        map_req <= '0;
        core_done <= 1'b1;
      end
    end
  end

  ldc_clock_gate u_rdata_gate (
    .clk(clk),
    .enable((core_start && !map_start) || map_done),
    .test_enable(test_enable),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (core_start) begin
      core_rdata <= map_space ? 32'd0 : read_value;
    end else begin
      core_rdata <= {15'd0, map_rdata[map_port]};
    end
  end

  // LOCK LOSS CLEAR
  // From release 1.3 a write to a port's PORT_STATUS clears its lock_losses, in the cycle in which any
  // register write takes effect.
  always_comb begin
    lock_losses_clear = '0;
    if (ldc_release_pkg::LOCK_LOSS_CLEAR && register_write && port_space && (core_addr[3:0] == 4'h0)) begin
      lock_losses_clear[port_select] = 1'b1;
    end
  end

  // CONFIGURATION REGISTERS
  logic global_write;
  logic port_write;
  logic offset_clk;
  logic ring_clk;

  assign global_write = register_write && global_space;
  assign port_write = register_write && port_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_enable <= 1'b0;
      east_source <= '0;
      swap_req <= '0;
    end else begin
      swap_req <= '0;
      if (global_write && (core_addr[2:0] == 3'h1)) begin
        east_enable <= core_wdata[0];
        east_source <= core_wdata[5:4];
      end
      if (global_write && (core_addr[2:0] == 3'h4)) begin
        swap_req <= core_wdata[3:0];
      end
    end
  end

  ldc_clock_gate u_offset_gate (
    .clk(clk),
    .enable(global_write && (core_addr[2:0] == 3'h2)),
    .test_enable(test_enable),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_offset <= '0;
    end else begin
      east_offset <= core_wdata[12:0];
    end
  end

  ldc_clock_gate u_ring_gate (
    .clk(clk),
    .enable(global_write && (core_addr[2:0] == 3'h3)),
    .test_enable(test_enable),
    .gclk(ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_target <= '0;
    end else begin
      ring_target <= core_wdata[27:0];
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic        toffset_clk;
    logic        asym_clk;
    logic [23:0] port_toffset;
    logic [23:0] port_asym;

    ldc_clock_gate u_toffset_gate (
      .clk(clk),
      .enable(port_write && (core_addr[3:0] == 4'h1) && (port_select == port[1:0])),
      .test_enable(test_enable),
      .gclk(toffset_clk)
    );

    always_ff @(posedge toffset_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_toffset <= '0;
      end else begin
        port_toffset <= core_wdata[23:0];
      end
    end

    ldc_clock_gate u_asym_gate (
      .clk(clk),
      .enable(port_write && (core_addr[3:0] == 4'h2) && (port_select == port[1:0])),
      .test_enable(test_enable),
      .gclk(asym_clk)
    );

    always_ff @(posedge asym_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_asym <= '0;
      end else begin
        port_asym <= core_wdata[23:0];
      end
    end

    assign toffset[port] = port_toffset;
    assign asym[port] = port_asym;
  end

endmodule
