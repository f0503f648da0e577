First placement at full size
============================

The first full-size netlist (16 containers, 34,875 cells) was placed on the
designed floorplan: a core of 2,624.64 x 1,640.52 um, four macro rows with
the pins facing their channel, 60 um gaps and 120 um columns. The flops were
swapped to scan flops after the floorplan, and the flow's repair and legal
placement followed global placement. Timing is the layout tool's report with
the ``func`` constraints, placement parasitics and ideal clocks.

======================================== ============ ============ ============ =============
stage (slow corner)                      setup WNS    setup TNS    hold WNS     hold TNS
======================================== ============ ============ ============ =============
global placement                         -2.078 ns    -21.17 ns    -0.649 ns    -145.7 ns
repair and legal placement               +0.256 ns    0            -0.634 ns    -156.5 ns
======================================== ============ ============ ============ =============

After global placement alone, the worst path was an MBIST collar compare
(``u_port[3].u_lane.u_dbuf.u_bank1.u_collar``), where long unbuffered nets
with slow edges dominated; the flow's repair removed it. The worst path after
repair is the register read data (``u_regs.core_rdata[3]``) at +0.256 ns,
inside the placement rule that the repaired setup WNS be no worse than 5% of
the clock period below zero (-0.41 ns at 8.138 ns). The other
modes: ``mbist`` +0.256 ns, ``shift`` and ``capture`` +2.394 ns.

SRAM paths, reported apart:

- Read paths (``DOUT`` to the capture register): 512 endpoints, worst +0.539 ns
  (port 3 bank 0, 6.91 ns from ``B_CLK`` to ``DOUT``).
- Input hold before the clock tree: 558 of 1,228 pins fail at the slow corner
  (worst -0.634 ns) and 575 at the fast corner (worst -0.262 ns). These are
  expected before the macro clock branch is built about 1.0 ns ahead of the
  mean flop arrival, which removes most of them; the rest take one delay cell
  each within the 8% hold-buffer limit.

The static IR estimate at this placement, at the typical corner with 146 mW
(data activity 0.2 and every macro enabled every cycle), fed only at the eight
TopMetal1 feed points: VDD 16.7 mV (1.39%), VSS 18.1 mV (1.51%), against
1.6% at the load. The drop rises along the Metal5 edge bars, so widening the
bars is the margin to use if the sign-off workload comes out higher.

A one-off global route of this placement, before the clock tree, showed 238
overflowing edges in one spot at the mouth of the gap between bank 1 and the
map macro of row 0. It is the next layout item.

Not run at this stage: the clock tree, hold repair, routing and the whole
sign-off.
