// Every output known after the three resets, in four states from an unknown start.
`timescale 1ns / 1ps

module ldc_xprop_tb;

`include "ldc_netsim.svh"

  int check_cycles = 800;
  int checked = 0;
  bit checking = 1'b0;
  bit unknown_before = 1'b0;

  // OUTPUT CHECK
  task automatic check_outputs(input string when);
    for (int port = 0; port < 4; port++) begin
      if ($isunknown(cmb_data[port])) fail($sformatf("%s: cmb%0d_data is %b", when, port, cmb_data[port]));
      if ($isunknown(cmb_k[port])) fail($sformatf("%s: cmb%0d_k is %b", when, port, cmb_k[port]));
    end
    if ($isunknown(reg_ack)) fail($sformatf("%s: reg_ack is %b", when, reg_ack));
    if ($isunknown(reg_rdata)) fail($sformatf("%s: reg_rdata is %b", when, reg_rdata));
    if ($isunknown(tdo)) fail($sformatf("%s: tdo is %b", when, tdo));
    if ($isunknown(tdo_en)) fail($sformatf("%s: tdo_en is %b", when, tdo_en));
    if ($isunknown(scan_out)) fail($sformatf("%s: scan_out is %b", when, scan_out));
  endtask

  // Sampled in the middle of every cycle of every clock, so each output is seen in each of its cycles.
  always @(negedge clk_core) if (checking) begin
    check_outputs($sformatf("core cycle %0d", checked));
    checked++;
  end
  always @(negedge clk_reg) if (checking) check_outputs("register cycle");
  always @(posedge tck) if (checking) check_outputs("tck cycle");

  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));

    // Some output must be unknown before reset, or the netlist did not start unknown.
    repeat (3) @(posedge tck);
    unknown_before = $isunknown({cmb_data[0], cmb_data[1], cmb_data[2], cmb_data[3], cmb_k[0], cmb_k[1],
        cmb_k[2], cmb_k[3], reg_ack, reg_rdata, tdo, tdo_en, scan_out});
    if (!unknown_before) fail("no output is unknown before reset, so the start was not unknown");

    reset_all();
    checking = 1'b1;
    repeat (check_cycles) @(negedge clk_core);
    checking = 1'b0;
    $display("checked %0d core cycles after the last reset release", checked);
    finish_test("xprop");
  end

endmodule
