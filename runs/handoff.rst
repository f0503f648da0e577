Hand-off views
==============

We built the hand-off views of route-21, the final layout, with ``make
handoff FLOW_WORK=build/flow21`` at commit f46c30e, with four threads a
session; route-21 is the layout that ``make signoff`` rebuilds, byte for byte
in its final DEF and netlist. Every own check passed. The target was first
written and tried on route-5 (``build/ref5``) at commit fbb943c, in 4 min
24 s from an empty ``build/handoff``. Nothing of ``build/handoff`` is
committed.

Views
-----

================================ =============================================================
file                             contents
================================ =============================================================
``ldc_top.gds``                  copy of the merged final GDS
``ldc_top.lef``                  abstract with 320 pins, obstructions over the die on Metal1 to
                                 TopMetal1, four TopMetal1 feed points for each of VDD and VSS,
                                 and no TopMetal2 shape
``ldc_top_{slow,typ,fast}.lib``  timing model, one session a corner, from the functional SDC
                                 without driving cells and the corner's SPEF
``ldc_top_{slow,typ,fast}.spef`` extraction of the final DEF, one session a corner, capacitance
                                 scaled by 1.12, 1.00 and 0.88
``ldc_top_{mode}.sdc``           func, mbist, shift and capture with their sourced files in
                                 line and the port budgets against fixed reference pins
``ldc_top.v``                    copy of the final netlist
``ldc_top.chains``               the eight chains in shift order with clocks and lockup latches
``clock_insertion.txt``          mean register arrival and the models' tree delays per corner
================================ =============================================================

The SDC helper that counts the port budgets from the mean clock arrival is
not part of the hand-off. Each of its calls was evaluated on the routed
layout with all three corners loaded, and the flattened SDC names the
register clock pin that it chose, the same in all four modes
(``u_port[0].u_lane.u_hitless.u_map.read_data[57]$_DFF_PP0_/CLK`` for
clk_core). OpenROAD read the four files on the final DEF without a warning.

========================== ======== =========================== ========
step                       time (s) step                        time (s)
========================== ======== =========================== ========
abstract                   0.6      timing model, each corner   6.6-7.0
chain file                 2.4      block timing, each corner   15.3-16.1
SPEF, each corner          42-49    model timing, each corner   0.2-0.3
reference pins, each mode  11-16
========================== ======== =========================== ========

Checks
------

The abstract's pins equal the DEF's in name, layer, shape and place. The
signal pins lie on Metal2 to Metal5 on all four edges, and the supply pins
only on TopMetal1 at the north and south edges.

The model check times each corner's model alone in a netlist with the
block's ports, and the routed block with the same SPEF, each in a session of
its own. A sample of 34 ports is compared with zero external delay and no
uncertainty: 8 west inputs, 8 east outputs, 8 register inputs, 6 register
outputs and the four TAP pins. A difference is optimistic where the model
would let the top pass a path that the block fails.

============ ============== ============== =================
corner       inputs, worst  outputs, worst clock tree delays
============ ============== ============== =================
slow         0.1 ps         4.5 ps         equal to 0.1 ps
typ          0.1 ps         2.8 ps         equal to 0.1 ps
fast         0.1 ps         1.7 ps         equal to 0.1 ps
============ ============== ============== =================

These are route-21's figures; on route-5 the late clock-to-output groups read
up to 9.3 ps pessimistic at the slow corner. No arc was beyond the check's
allowance on either layout.

The setup and hold constraints of the inputs carry the SDC's derates, while
the clock-to-output arcs and the tree delays carry none, so the top's own
derates scale them. The model is therefore timed with the SDC's derates. Its
late clock-to-output groups read up to 10.4 ps later than the block even with
no external load, at the tables' first point. For ``cmb0_data[10]`` at the
slow corner the block reads 5.4916 ns rising and 5.5021 ns falling without
derates, the model's early group the same, and its late group 5.4991 ns and
5.5116 ns. The tables' load points lie far apart (37.5 and 180 fF for that
pin), and reading them at the SDC's 10 and 20 fF moves an arc by about 5 ps
either way. The check allows 3 ps towards optimism and 12 ps towards
pessimism, and lists every difference.

Clock insertion
---------------

The figures below are those of ``build/handoff/clock_insertion.txt``. The
mean register arrival is taken over the rising-edge flops and latches
without the macros, midway between early and late with the SDC's derates,
as the port budgets are. The model's minimum and maximum are its tree delays
at an ideal clock edge without derates, and equal the earliest and latest
sink of the routed tree to 0.1 ps at every corner.

========= ======== ============= ========= =========
corner    clock    register mean model min model max
========= ======== ============= ========= =========
slow      clk_core 3.537         2.192     3.687
slow      clk_reg  3.618         3.606     3.625
slow      tck      3.632         3.611     3.679
typ       clk_core 2.196         1.382     2.301
typ       clk_reg  2.293         2.286     2.301
typ       tck      2.319         2.310     2.334
fast      clk_core 1.455         0.942     1.540
fast      clk_reg  1.579         1.574     1.588
fast      tck      1.609         1.601     1.620
========= ======== ============= ========= =========

All times are in ns. The earliest clk_core sink is an SRAM clock pin, which
the tree clocks ahead of the flops, so the model's range for clk_core is
1.5 ns wide at the slow corner. A top that balances to the middle of that
range would clock the block's flops about 0.6 ns later than its own. The
integration notes must state the register mean. ``tdo`` and ``tdo_en`` are
clocked by the falling edge and appear in the file as tck's negative rows.

Choices
-------

The SPEF files are extracted from the final DEF in OpenROAD, as sign-off
extracts. The layout database carries the platform's wire settings, with cuts
at a tenth of the technology LEF's resistance. On route-5 the layout tool's
own extraction from the same DEF read 27.19 pF on the 3,007 clock nets
against 25.27 pF in OpenROAD (7.6% more), and 2.6% more on the signal nets.

When two corners were loaded, the layout tool refused to write a model
without a named corner, and with the corner named it wrote the same model as
a session of that corner alone. The views are still written one corner a
session.

Not checked
-----------

- The models are written for the functional mode alone. The tool leaves path
  exceptions with ``-through`` or ``-to`` out of a model, so the clock
  crossings' bounds are not in it.
- The arcs are compared on a sample, not on every port, and at the SDC's
  loads and an ideal input edge only.
- The copies of the GDS and the netlist, the SPEF files and the flattened SDC
  are not compared with sign-off's own files by any check.
- The chain file agreed with the layout flow's chain table of route-5 in
  length and lockup latches, compared by hand; on route-21 it was not
  compared by hand again.
