// Core reset inside an MBIST run, with every container closed until its map entry is written.
`timescale 1ns / 1ps

module ldc_mbist_reset_tb;

`include "ldc_netsim.svh"

`ifdef LDC_CONTAINERS
  localparam int CONTAINERS = `LDC_CONTAINERS;
`else
  localparam int CONTAINERS = 12;
`endif
  localparam int PORTS = 4;
  localparam int HYPERFRAME = 8192;
  localparam int BASIC_FRAME = 32;
  localparam int TX_LEAD = 1000;         // transmit strobe ahead of the receive hyperframe, cycles
  localparam int STREAM_DELAY = 1200;    // first receive hyperframe after the core reset, cycles
  localparam int STATUS_BITS = 110;

  // The reset falls this many clk_core cycles after MBIST took the macros, as in the run that found
  // the stale held entries.
  int reset_after = 150;

  // REGISTER ADDRESSES
  localparam logic [15:0] A_EAST_CTRL = 16'h0001;
  localparam logic [15:0] A_RING_TARGET = 16'h0003;
  localparam logic [15:0] A_STATUS = 16'h0005;

  function automatic logic [15:0] port_register(input int port, input int offset);
    return 16'(16'h0100 + 16 * port + offset);
  endfunction

  function automatic logic [15:0] map_address(input int port, input int entry);
    return 16'(16'h1000 + 64 * port + entry);
  endfunction

  // CYCLE COUNT AND STREAMS
  // Every port gets the same stream: K28.5 at each hyperframe start, hyperframe number 0 in basic
  // frame 64, random payload, and a two-cycle transmit strobe TX_LEAD cycles ahead, so that every
  // transmit number is 0 and every pairing succeeds.
  longint cycle = 0;
  longint stream_base = -1;

  always @(posedge clk_core) begin
    longint next;
    longint position;
    logic [15:0] word;
    logic [1:0] k;
    logic strobe;
    cycle++;
    #1;
    next = cycle + 1;
    word = '0;
    k = 2'b00;
    strobe = 1'b0;
    if (stream_base >= 0 && next >= stream_base) begin
      position = (next - stream_base) % HYPERFRAME;
      if (position == 0) begin
        word = 16'h50BC;
        k = 2'b01;
      end else if (position % BASIC_FRAME >= 2) begin
        word = 16'($urandom);
      end
    end
    if (stream_base >= 0 && next >= stream_base - TX_LEAD) begin
      strobe = ((next - stream_base + TX_LEAD) % HYPERFRAME) < 2;
    end
    for (int port = 0; port < PORTS; port++) begin
      rx_data[port] = word;
      rx_k[port] = k;
    end
    txhf = {PORTS{strobe}};
  end

  // EAST PAYLOAD
  // The word position in the east basic frame follows the K28.5 of the east hyperframe start. A
  // payload word (2 to 31) that is not 0 comes from an open container.
  int east_position [PORTS];
  int payload_words [PORTS];
  int unknown_words [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      east_position[port] = -1;
      payload_words[port] = 0;
      unknown_words[port] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (cmb_k[port] === 2'b01 && cmb_data[port][7:0] === 8'hBC) begin
        east_position[port] = 0;
      end else if (east_position[port] >= 0) begin
        east_position[port] = (east_position[port] + 1) % BASIC_FRAME;
      end
      if ($isunknown(cmb_data[port])) begin
        unknown_words[port]++;
      end else if (east_position[port] >= 2 && cmb_data[port] !== '0) begin
        payload_words[port]++;
      end
    end
  end

  task automatic clear_payload_counts();
    for (int port = 0; port < PORTS; port++) begin
      payload_words[port] = 0;
      unknown_words[port] = 0;
    end
  endtask

  // HELD ENTRIES
  logic [16:0] held [PORTS][CONTAINERS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar entry = 0; entry < CONTAINERS; entry++) begin : g_entry
      assign held[port][entry] = dut.u_port[port].u_lane.u_hitless.g_held[entry].entry;
    end
  end

  // REGISTER PORT
  // Four-phase handshake: request with address and data held until the acknowledge, then released.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 4000) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", address));
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 100) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high after 0x%04h", address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // OPEN CONTAINERS
  task automatic expect_open(input logic [15:0] expected [PORTS], input string when);
    logic [31:0] data;
    for (int port = 0; port < PORTS; port++) begin
      register_read(port_register(port, 6), data);
      if (data[15:0] !== expected[port]) begin
        fail($sformatf("%s: port %0d OPEN reads %h, expected %h", when, port, data[15:0], expected[port]));
      end
    end
  endtask

  initial begin
    logic [127:0] data_out;
    logic [31:0] data;
    logic [15:0] none [PORTS];
    logic [15:0] port0_open [PORTS];
    longint released;
    longint mbist_off;
    int stale;
    int polls;

    void'($value$plusargs("reset_after=%d", reset_after));
    if (dut.N_CONTAINERS != CONTAINERS) begin
      fail($sformatf("the design has %0d containers, the bench expects %0d", dut.N_CONTAINERS, CONTAINERS));
      finish_test("mbist_reset");
    end
    for (int port = 0; port < PORTS; port++) begin
      none[port] = '0;
      port0_open[port] = (port == 0) ? 16'((1 << CONTAINERS) - 1) : '0;
    end

    reset_all();
    tap_reset_tms();

    // MBIST START
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd1, data_out);
    wait (dut.mbist_active === 1'b1);

    // CORE RESET INSIDE THE RUN
    // run stays 1 through the reset, so MBIST starts again after the release while the held
    // entries are being reloaded from the map.
    repeat (reset_after) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    released = cycle;
    stream_base = cycle + STREAM_DELAY;
    $display("core reset %0d clk_core cycles into the MBIST run, released in cycle %0d", reset_after, released);

    // FUNCTIONAL SET-UP DURING THE RESTARTED RUN
    register_write(A_RING_TARGET, 32'd1_294_080);
    register_write(A_EAST_CTRL, 32'h0000_0001);
    register_read(A_STATUS, data);
    if (data[17] !== 1'b1) fail($sformatf("STATUS %h after the core reset: MBIST does not run again", data));

    // MBIST DONE
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, data_out);
    for (polls = 0; polls < 40 && data_out[0] !== 1'b1; polls++) tap_dr(STATUS_BITS, '0, data_out);
    if (data_out[1:0] !== 2'b11 || data_out[STATUS_BITS-1:2] !== '0) begin
      fail($sformatf("MBIST_STATUS %h after the restarted run, expected done and pass alone",
          data_out[STATUS_BITS-1:0]));
    end
    $display("restarted MBIST done and passed, seen %0d clk_core cycles after the release", cycle - released);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'd0, data_out);
    wait (dut.mbist_active === 1'b0);
    mbist_off = cycle;

    // HELD ENTRIES AND MAP AFTER MBIST
    // A complete March C- run leaves the map at 0, and MBIST clears every held entry.
    repeat (4) @(posedge clk_core);
    stale = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int entry = 0; entry < CONTAINERS; entry++) begin
        if (held[port][entry] !== '0) begin
          stale++;
          if (stale <= 8) fail($sformatf("port %0d held entry %0d is %h after MBIST, expected 0", port, entry,
              held[port][entry]));
        end
      end
    end
    $display("held entries not 0 after MBIST: %0d of %0d", stale, PORTS * CONTAINERS);
    for (int entry = 0; entry < CONTAINERS; entry++) begin
      register_read(map_address(0, entry), data);
      if (data !== '0) fail($sformatf("port 0 map entry %0d reads %h after MBIST, expected 0", entry, data));
    end

    // EVERY OTHER CONDITION OF AN OPEN CONTAINER
    // Each port must be locked with comp_valid while the east timing runs, and 64 receive basic frames
    // must have passed since the lock and since MBIST ended, so that only the map entries keep the
    // containers closed.
    polls = 0;
    do begin
      repeat (256) @(posedge clk_core);
      register_read(A_STATUS, data);
      polls++;
    end while ((data[7:0] !== 8'hFF || data[16] !== 1'b1 || data[17] !== 1'b0) && polls < 200);
    if (data[7:0] !== 8'hFF || data[16] !== 1'b1 || data[17] !== 1'b0) begin
      fail($sformatf("STATUS %h: the ports never locked with comp_valid and the east timing running", data));
      finish_test("mbist_reset");
    end
    $display("locked with comp_valid and east running in cycle %0d, MBIST off in cycle %0d", cycle, mbist_off);
    repeat (2 * 64 * BASIC_FRAME) @(posedge clk_core);

    // CLOSED UNTIL THE MAP IS WRITTEN
    clear_payload_counts();
    repeat (128 * BASIC_FRAME) @(posedge clk_core);
    expect_open(none, "before the map is written");
    for (int port = 0; port < PORTS; port++) begin
      $display("before the map write: port %0d east payload words not 0: %0d, unknown: %0d", port,
          payload_words[port], unknown_words[port]);
      if (payload_words[port] != 0 || unknown_words[port] != 0) begin
        fail($sformatf("port %0d sends %0d payload words that are not 0 and %0d unknown before its map is written",
            port, payload_words[port], unknown_words[port]));
      end
    end

    // MAP WRITE OPENS PORT 0
    // The same window must see the containers open once their entries are written, or the check
    // above would pass on a bench that never reaches an open container.
    for (int entry = 0; entry < CONTAINERS; entry++) register_write(map_address(0, entry), 32'h0001_0000);
    clear_payload_counts();
    repeat (32 * BASIC_FRAME) @(posedge clk_core);
    expect_open(port0_open, "after the map write of port 0");
    $display("after the map write: port 0 east payload words not 0: %0d", payload_words[0]);
    if (payload_words[0] == 0) fail("port 0 sends no payload after its map is written");
    for (int port = 1; port < PORTS; port++) begin
      if (payload_words[port] != 0) fail($sformatf("port %0d sends payload without a map write", port));
    end

    finish_test("mbist_reset");
  end

endmodule
