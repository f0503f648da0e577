Release 1.3: metal-only ECO
===========================

Release 1.3 changes two things in the RTL: a register write to a port's
``PORT_STATUS`` clears that port's ``lock_losses``, and the revision moves to
``LDC_ID`` 32'h4C44_0101 and IDCODE version 4'h2. The layout is release 1.2's
final database with the change carried onto its spare cells and revision
ties. ``make eco-1-3`` runs ``flow/eco_functional.tcl`` on release 1.2's
``6_final.odb`` and writes ``6_1_fill.odb`` of the flow variant ``eco_1_3``,
whose finish (the flow's final report and GDS merge) writes the views of
release 1.3. No cell is added, moved, resized or removed, fill included.

The figures below are from the release run, commit dda46c3 (a fresh clone
with an empty build folder, ``make signoff``), in ``build/flow/eco_1_3``. The
first base (``build/flow12``) gave the same patch and the same figures, since
the layout is deterministic with the thread count pinned.

Cones
-----

Only the 32 ``lock_losses`` registers change their next state, and only by
the clear::

   clear[n]         = core_start & core_we & (core_addr[15:6] == 10'h004) & (core_addr[5:0] == {n, 4'h0})
   lock_losses'[n]  = clear[n] ? 8'h00 : (the next state of release 1.2)

The read and write decoders of release 1.2 already compute both halves of
``clear[n]``: the write into the port registers
(``start & we & port space``, used by the TOFFSET and ASYM writes) and each
port's offset 0 (used by the read multiplexer of ``PORT_STATUS``). The ECO
script writes the base's netlist and ``flow/eco_nets.py`` evaluates every net
in the fan-out of the 18 registers ``core_addr[15:0]``, ``core_start`` and
``core_we`` on all 262,144 combinations of their values, then takes the nets
that equal each wanted function::

   write_port: _03734_ (true)
   offset0_select0: net344 (true), net9176 (true), net9177 (true), _01392_ (inverted)
   offset0_select1: net12268 (true), net12269 (true), net342 (true), _01390_ (inverted)
   offset0_select2: _01381_ (true), net335 (true), net336 (true), _01379_ (inverted)
   offset0_select3: net334 (true), net4999 ... (eco_nets.log)

So the patch is small: per port, a spare mux whose low input stays tied is
the AND of the two nets, a spare ``sg13g2_buf_4`` near the port's counter
drives the eight selects, and each counter bit gets a spare mux between its
old next state (A0) and the tied-low input (A1). The write decoder's net
already had eight loads, so a spare buffer beside its driver takes over the
nearest load (``_28599_/B``) and feeds the clears of ports 2 and 3. The
revision bits that change (``LDC_ID`` bit 0, IDCODE version bits 0 and 1)
move their nets to the other tie of their pair.

Spares taken
------------

=============== ========================== ====== ================================ ==============
gate            spare                      cell   inputs                           at (um)
=============== ========================== ====== ================================ ==============
clear0          spare_16_9_extra0_4_mux2_1 mux2_1 _03734_, net9176                 2002.1, 1185.0
clear0_buf      spare_15_8_extra0_7_buf_4  buf_4  eco_1_3_clear0                   1890.7, 1109.4
lock_losses0_0  spare_14_9_base_3_mux2_1   mux2_1 _03375_, eco_1_3_clear0_buf      1721.8, 1211.5
lock_losses0_1  spare_16_8_extra0_3_mux2_1 mux2_1 _03378_, eco_1_3_clear0_buf      1965.6, 1109.4
lock_losses0_2  spare_15_8_extra0_4_mux2_1 mux2_1 _03379_, eco_1_3_clear0_buf      1882.1, 1109.4
lock_losses0_3  spare_16_8_extra0_4_mux2_1 mux2_1 _03382_, eco_1_3_clear0_buf      1977.1, 1120.8
lock_losses0_4  spare_15_8_extra0_3_mux2_1 mux2_1 _03383_, eco_1_3_clear0_buf      1875.4, 1109.4
lock_losses0_5  spare_12_8_base_3_mux2_1   mux2_1 _03386_, eco_1_3_clear0_buf      1544.6, 1064.1
lock_losses0_6  spare_16_8_base_3_mux2_1   mux2_1 _03387_, eco_1_3_clear0_buf      2000.2, 1117.0
lock_losses0_7  spare_15_9_base_3_mux2_1   mux2_1 _03388_, eco_1_3_clear0_buf      1905.6, 1215.3
clear1          spare_12_9_base_3_mux2_1   mux2_1 _03734_, net12268                1542.2, 1207.7
clear1_buf      spare_13_9_extra0_7_buf_4  buf_4  eco_1_3_clear1                   1673.8, 1207.7
lock_losses1_0  spare_14_8_extra0_3_mux2_1 mux2_1 _03425_, eco_1_3_clear1_buf      1740.0, 1033.8
lock_losses1_1  spare_14_8_extra0_4_mux2_1 mux2_1 _03426_, eco_1_3_clear1_buf      1738.1, 1037.6
lock_losses1_2  spare_14_9_extra0_4_mux2_1 mux2_1 _03428_, eco_1_3_clear1_buf      1737.1, 1230.4
lock_losses1_3  spare_13_8_base_3_mux2_1   mux2_1 _03430_, eco_1_3_clear1_buf      1594.1, 1086.8
lock_losses1_4  spare_14_8_base_3_mux2_1   mux2_1 _03432_, eco_1_3_clear1_buf      1768.8, 1067.8
lock_losses1_5  spare_14_9_extra0_3_mux2_1 mux2_1 _03434_, eco_1_3_clear1_buf      1730.4, 1230.4
lock_losses1_6  spare_13_9_extra0_4_mux2_1 mux2_1 _03436_, eco_1_3_clear1_buf      1669.4, 1207.7
lock_losses1_7  spare_13_9_extra0_3_mux2_1 mux2_1 _03437_, eco_1_3_clear1_buf      1671.4, 1203.9
write_port_copy spare_15_9_extra0_7_buf_4  buf_4  _03734_                          1922.9, 1207.7
clear2          spare_16_9_base_3_mux2_1   mux2_1 eco_1_3_write_port_copy, _01381_ 1995.4, 1207.7
clear2_buf      spare_14_8_extra0_7_buf_4  buf_4  eco_1_3_clear2                   1746.7, 1037.6
lock_losses2_0  spare_14_7_base_3_mux2_1   mux2_1 _03484_, eco_1_3_clear2_buf      1762.1, 996.0
lock_losses2_1  spare_13_7_base_3_mux2_1   mux2_1 _03487_, eco_1_3_clear2_buf      1642.6, 996.0
lock_losses2_2  spare_12_7_base_3_mux2_1   mux2_1 _03488_, eco_1_3_clear2_buf      1525.4, 1018.7
lock_losses2_3  spare_14_10_base_3_mux2_1  mux2_1 _03491_, eco_1_3_clear2_buf      1761.1, 1328.7
lock_losses2_4  spare_13_9_base_3_mux2_1   mux2_1 _03492_, eco_1_3_clear2_buf      1662.2, 1207.7
lock_losses2_5  spare_16_9_extra0_3_mux2_1 mux2_1 _03495_, eco_1_3_clear2_buf      1994.9, 1181.2
lock_losses2_6  spare_15_5_base_3_mux2_1   mux2_1 _03496_, eco_1_3_clear2_buf      1852.3, 708.8
lock_losses2_7  spare_16_6_base_3_mux2_1   mux2_1 _03497_, eco_1_3_clear2_buf      2022.7, 878.9
clear3          spare_17_9_base_3_mux2_1   mux2_1 eco_1_3_write_port_copy, _01380_ 2091.4, 1200.2
clear3_buf      spare_16_8_extra0_7_buf_4  buf_4  eco_1_3_clear3                   1985.8, 1109.4
lock_losses3_0  spare_15_10_base_3_mux2_1  mux2_1 _03532_, eco_1_3_clear3_buf      1875.8, 1283.3
lock_losses3_1  spare_15_9_extra0_3_mux2_1 mux2_1 _03535_, eco_1_3_clear3_buf      1908.5, 1207.7
lock_losses3_2  spare_15_8_base_3_mux2_1   mux2_1 _03537_, eco_1_3_clear3_buf      1887.8, 1067.8
lock_losses3_3  spare_15_9_extra0_4_mux2_1 mux2_1 _03538_, eco_1_3_clear3_buf      1917.6, 1215.3
lock_losses3_4  spare_14_6_base_3_mux2_1   mux2_1 _03540_, eco_1_3_clear3_buf      1815.8, 875.1
lock_losses3_5  spare_15_6_base_3_mux2_1   mux2_1 _03543_, eco_1_3_clear3_buf      1832.6, 852.4
lock_losses3_6  spare_15_7_base_3_mux2_1   mux2_1 _03544_, eco_1_3_clear3_buf      1894.6, 1018.7
lock_losses3_7  spare_16_7_base_3_mux2_1   mux2_1 _03545_, eco_1_3_clear3_buf      2041.9, 1022.5
=============== ========================== ====== ================================ ==============

41 spares in all: 36 multiplexers (32 on the counters, 4 as ANDs) and 5
buffers. The rest stay tied and open, and the spare check of release 1.3
passes with these 41 listed as used.

Nets and layers
---------------

``checks/eco_compare.py`` compares release 1.3's final DEF with release
1.2's (``eco_1_3/compare.txt``)::

   components: 577891 in both, 0 added, 0 removed, 0 moved, resized or turned
   pins: unchanged; die area: unchanged; supply nets: unchanged
   nets: 41 new, 0 gone, 84 with other pins, 134 with other wiring
   layers with added wiring, by net count: Metal1 105, Metal2 123, Metal3 122, Metal4 73, Metal5 60, Via1_XY 55, Via1_YY 79, Via2_YX 114, Via3_XY 73, Via4_YX 60

Of the 134 existing nets with new wiring, 84 have new pins (the counters' old
next states, the decoder nets, the revision nets, and the spare ties whose
pins left them) and 12 kept their pins but were moved by the router, among
them one clock leaf (``clknet_leaf_223_clk_core``); the router moves
neighbours as it pleases (section Clock leaf). The revision nets changed on Metal1 to Metal3 with
Via1 and Via2::

   _01442_ | other pins | Metal1 Metal2 Metal3 Via1_YY Via2_YX | Metal1 Metal2 Metal3 Via1_XY Via2_YX
   _15397_ | other pins | Metal1 Metal2 Metal3 Via1_XY Via2_YX | Metal1 Metal2 Metal3 Via1_YY Via2_YX
   _24370_ | other pins | Metal1 Metal2 Metal3 Via1_YY Via2_YX | Metal1 Metal2 Metal3 Via1_XY Via2_YX

so the revision change is not one of Metal2 and Metal3 alone: the router
draws the pin access on Metal1 and the Via1 at the tie pins afresh. A change
of one metal mask alone would need both pins of each tie pair brought up to
Metal2 in the base, which release 1.2 does not have.

Timing before and after
-----------------------

The stage times every mode at both corners on the final reports' extraction,
before the edits and after the routing:

======= ====== ============ =========== =========== ==========
mode    corner setup before setup after hold before hold after
======= ====== ============ =========== =========== ==========
func    slow   1.160        0.555       0.376       0.376
func    fast   2.572        2.572       0.123       0.123
mbist   slow   1.160        0.555       0.376       0.376
mbist   fast   2.572        2.572       0.123       0.123
shift   slow   2.210        2.210       0.376       0.376
shift   fast   2.572        2.572       0.123       0.123
capture slow   2.210        2.210       0.376       0.376
capture fast   2.572        2.572       0.123       0.123
======= ====== ============ =========== =========== ==========

Through the 32 counter muxes (func mode, ns)::

   after, patch paths at slow: setup 0.555 ns, hold 1.013 ns
   after, patch paths at fast: setup 5.157 ns, hold 0.370 ns

The worst setup path after the patch runs into ``lock_losses[7]`` of port 2
through its counter mux, which the nearest-pair assignment placed about
200 um from the flop: the base's o21ai_1 drives the long wire to A0 (1.09 ns)
and the mux adds 0.78 ns. It still meets timing by 0.55 ns. Hold does not
move, because every patch path is at least a mux longer than before.

Sign-off's ``frozen`` check compares the final layout with release 1.2's
final DEF and keeps ports, placement, base layers, clock tree, pins, pin
order and outline; it passes with nothing listed under ``except``
(cells added, removed, resized and moved 0, nets rerouted 134).

Pictures
--------

``runs/eco_1_3.png`` shows the die with the rerouted nets highlighted and
``runs/eco_1_3_zoom.png`` the register file region round the used spares.

What was not checked
--------------------

- The patch was not simulated at gate level with delays; the netlist
  simulations ran on the patched netlist without delays, and the sign-off
  ``equiv`` and ``rtl`` checks prove it against the release 1.3 netlist and
  RTL.
- The spare flops, AOI and XOR cells were not used, so their usefulness in
  an ECO rests on their being tied and open.

Clock leaf
----------

The leaf ``clknet_leaf_223_clk_core`` clocks port 1's ``lock_losses[2]`` to
``[5]``, whose D nets the patch rewired through the counter multiplexers. The
router loads the wires already drawn and may move them to make way
(``-around_routed_nets`` is always on). It moved 2.52 um of the leaf's Metal2
(at x = 1,770.72 um, y = 1,065.12 to 1,067.64 um) onto a Metal3 and Metal4
hop with a Via2 and a Via3, and reordered its segments; the leaf kept its
pins, buffer and every other wire. The clock tree check of ``frozen`` (cells
and connections) passed, and the worst hold slack stayed at +0.123 ns;
sign-off's clock skew figure read 0.302 ns against release 1.2's 0.299 ns.

Whether the move was needed was tried once, in a scratch copy of the ECO
stage (not kept) that held all 2,188 clock nets under dont_touch while the
router ran, on release 1.2's final database with the same patch (41 spares,
125 nets with new pins): it routed with 0 violations and the same slacks, and
moved the leaf's wiring in the same way, so dont_touch does not hold a net's
wires in this router (its help ties dont_touch to the antenna cure). A second
scratch trial gave the 2,188 clock nets to the router as ``-first_nets``
(routed first, giving way last): again 0 violations, the same slacks and the
same move of this one leaf, with no other clock net touched. The router thus
moves this wire even when clock nets give way last, which points at the new
D-pin access of the rewired flops beside it; no setting of the router that
keeps a net's drawn wires was found short of fixed wires, which stall it on
this machine, so it stays open whether the patch could have routed with the
leaf untouched. A
later ECO that must keep the clock wiring should check the clock nets'
wiring after routing (``checks/eco_compare.py`` lists them) and, if one
moved, block the space it took and route again.
