Netlist simulations
===================

The five netlist simulations ran on two netlists of the 12-container RTL:

- the synthesized netlist (``make synth``), which has no scan chains yet;
- a netlist written from a global placement of that netlist, made with the
  layout flow's own floorplan, scan swap and scan stitching. It has 7,624 scan
  flops in eight chains of 953, eight lockup latches and 48 clock gates in
  front of 768 flops, as ``checks/scan_chains.py`` traced it.

The simulator ran four-state from an unknown start, with the kit's cell models
(specify blocks off) and the functional SRAM views, on three threads. Every
run is a make target (``sim-xprop``, ``sim-tap``, ``sim-mbist``, ``sim-scan``,
``sim-capture``, and ``netsim`` for all five), with ``NETLIST`` naming the
netlist.

Results
-------

=========== ====================== ====== ======================== ======
simulation  synthesized netlist    time   placed, stitched         time
=========== ====================== ====== ======================== ======
xprop       pass                   0.4 s  fail (``scan_out[7]``)   1.0 s
tap         pass                   0.9 s  pass                     1.1 s
mbist       pass                   1.6 s  pass                     2.3 s
scan        cannot run, no chains  2.3 s  pass                     5.2 s
capture     cannot run, no chains  2.3 s  pass                     7.0 s
=========== ====================== ====== ======================== ======

The scan and capture times include about 2.5 s of chain tracing.

- **tap**: IDCODE reads ``32'h14C44001`` after ``trst_n``, the instruction
  register captures ``0101``, BYPASS and two unused codes delay 40 bits by one
  clock, SCAN_MODE and MBIST_CTRL read back what was written, and both five TMS
  clocks and ``trst_n`` from Shift-DR restore IDCODE and clear ``test_mode``.
  ``tdo_en`` is checked at every shift bit and in Run-Test/Idle.
- **mbist**: one clean run and two runs with a stuck cell. Each run showed
  done 5,756 ``clk_core`` cycles after MBIST_CTRL.run was updated, with the
  status polled every 115 ``tck``.

  ============================================ ====== =====================
  run                                          pass   failing macros
  ============================================ ====== =====================
  clean                                        1      none
  port 1 bank 0, word 301 bit 17 stuck at 0    0      port 1 bank 0 at 301
  port 2 map, word 45 bit 40 stuck at 1        0      port 2 map at 45
  ============================================ ====== =====================

- **scan**: every chain was compared on every shift from its length on (1,017
  bits each) with no mismatch, and SCAN_MODE still read 1 after the flush.
- **capture**: in four rounds, 1,497 gated flops held against a different D
  with their gate's enable low and 34 loaded through an open gate. Every
  gate's test enable was 0 with ``scan_en`` low. Seeds 2 and 3 gave 1,449 and
  26, and 1,520 and 8.

Findings
--------

**scan_out[7] is unknown after reset.** On the stitched netlist chain 7 ends on
``u_port[3].u_lane.u_interp.stage1_older_i[6]``. The interpolator's first
stage loads bank read data in every cycle, and the read capture register loads
``DOUT`` in every cycle, so the unread banks' output reaches this flop. After
reset ``scan_out[7]`` therefore shows a power-up value of the SRAM, not a reset
value. The four streams, ``reg_ack``, ``reg_rdata``, ``tdo``, ``tdo_en`` and
the other scan outputs were known in every cycle. A chain end that reset fully
determines, or a scan output gated by ``scan_en``, would clear this. The
xprop check stays strict, so it fails on this netlist.

**The kit's fault parameters do nothing.** The behavioural two-port core
declares ``P_FORCE_ERROR``, ``P_ERROR_ADDR`` and ``P_ERROR_PATTERN`` but never
reads them, and the single-port core has none. The MBIST testbench therefore
holds one bit of one word at a fixed value through the array itself, after
every falling edge of ``clk_core``.

**Reset order in four states.** The core domain samples MBIST_CTRL.run, which
only ``trst_n`` clears. If the core reset is released before ``trst_n`` falls,
the MBIST sequencer and engines stay unknown in a four-state run, although the
outputs stay known. In silicon they return to idle within a few cycles once
run is 0. The testbenches assert all three resets together.

Bad inputs
----------

Each check was run once on a bad input and failed, with make exiting non-zero.

============ ============================================ ====================================================
simulation   bad input                                    first lines of the failure
============ ============================================ ====================================================
xprop        X forced on ``cmb2_k[1]`` at 3 us            ``core cycle 344: cmb2_k is x0``
tap          ``tdo_en`` disconnected from its flop        ``tdo_en is z after trst_n``
mbist        fault set only by the kit's parameters       ``pass is 1, expected 0``;
                                                          ``port 1 bank 0 fail 0 address 0, expected fail 1
                                                          address 301``
mbist        D of port 1 bank 0's collar fail flop tied 0 ``port 1 bank 0 fail 0 address 301, expected fail 1``
scan         chain 3 cut at its 500th flop (SCD tied 0)   ``chain 3 is broken after ...g_pointer[6].value[7]``
scan         SCE of that flop tied 0                      ``chain 3, shift 956: scan_out x, expected 1``
                                                          (1,017 of 1,017 bits wrong)
scan         chain 0 given as 954 flops, not 953          ``chain 0, shift 955: scan_out 1, expected 0``
                                                          (482 wrong)
capture      every gate's test enable taken from          ``clock gate test enables 111...1 with scan_en
             ``test_mode`` alone                          low``; ``no gated flop was seen holding``
============ ============================================ ====================================================

The scan and capture bad inputs were made from the stitched netlist, the
others from the synthesized netlist.

Not run
-------

- The final routed netlist. Its clock tree adds buffer stages between clock
  edges, which zero-delay simulation can turn into races, so the scan and
  capture results above do not carry over until it has run.
- Any simulation with delays. No SDF was used, and timing checks were off.
- Capture pulses on ``clk_reg`` and ``tck``. No clock gate sits in those
  domains, so only ``clk_core`` was pulsed.
- Faults other than a single stuck bit, and faults in the other ten macros.
- A precise check of the 6,000-cycle MBIST limit. The testbench fails only when
  done is not seen within 8,000 ``clk_core`` cycles, because the status is
  polled about every 565 cycles.

Final routed netlist (route-4)
------------------------------

``make netsim NETLIST=<route-4 final.v>`` on the routed netlist of route-4
(zero-delay, cells from the kit's models, macros from the kit's functional
models):

- xprop: pass, no output unknown after the resets.
- tap: pass.
- mbist: the clean run passes on all twelve macros, done 5,756 clk_core cycles
  after run; port 1 bank 0 with bit 17 of address 301 stuck at 0 fails alone
  at 301; port 2's map with bit 40 of address 45 stuck at 1 fails alone at 45.
- scan: pass on all eight chains (953 and 954 flops), no wrong bit.
- capture: pass, gated pointer registers hold while their enable is low.

Not run: any simulation with delays or timing checks.
