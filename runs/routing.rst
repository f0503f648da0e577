First routed layouts
====================

The placed design was taken through scan stitching, the clock trees, timing
repair at both corners, global and detailed routing, fill and the GDS merge.
Figures are the flow's stage reports (``flow/stage_report.tcl``) with the
``func`` constraints and, at the final stage, extracted parasitics; "route-1"
and "route-2" are the two runs described here.

============================ ================= ================= ==========
figure                       route-1           route-2           limit
============================ ================= ================= ==========
setup WNS, slow (func)       +1.183 ns         +0.992 ns         0
hold WNS, slow (func)        -0.099 ns         -0.337 ns         0
hold WNS, fast (func)        -0.071 ns         -0.112 ns         0
hold WNS, slow (shift)       not run           -1.494 ns         0
global-route overflow        5,206 tracks      2,042 tracks      0
router violations            45                0                 0
instances without fill       43,603            51,559
cell area                    0.820 mm2         0.910 mm2
hold-buffer share            2.21%             10.83%            8%
scan hop maximum             526 um            474 um            200 um
============================ ================= ================= ==========

Route-1. The 45 router violations were TopVia1 cuts at the west edge of the
map macros, where the macro grid's Metal5 straps met the core grid's TopMetal1
straps after the bank-to-map gap had been widened to clear a global-route hot
spot. The clk_core register arrivals seemed to spread over 1.22 ns; that was
the report counting the macro clock pins as registers. The macro clock
advance held at the slow corner (0.82 to 1.10 ns) but fell to -0.007 ns after
OCV at the fast corner, because the branch was long wire that does not speed
up with the cells.

Route-2. The macros were placed so that every edge stays 6 um clear of a
TopMetal1 strap, which removed all router violations. The macro branch was
rebuilt from repeaters with equal stages, which gave 0.32 to 0.43 ns of
advance after OCV at the fast corner at the clock-tree stage. Chains now end
on flops that reset defines, and the netlist scan flush and X-propagation
simulations pass on the routed netlist. Hold repair with a 0.25 ns margin
pushed hold buffers to 10.8% of cell area, and still left hold misses: the
shift and capture misses are clk_reg to clk_core paths, because in the scan
modes one source drives all three clocks and the clk_reg tree is 1.9 ns
shorter than clk_core's; the func miss is the port 3 map macro, whose wired
branch came late.

What follows: balance the clk_reg and tck trees to clk_core's insertion for
the scan modes, repair hold per mode with each mode's constraints alone at a
smaller margin, correct the port 3 map branch, re-stitch after detailed
placement to bring the hops under 200 um, and clear the overflow at the
channel A mouth by the map macro before detailed routing.
