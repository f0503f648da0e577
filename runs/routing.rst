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

Route-3 and route-4
-------------------

Route-3 delayed the clk_reg and tck roots until their insertion matched
clk_core's (about 2.8 ns at the slow corner), so that the scan modes, where
one source drives all three clocks, need no hold buffers between the domains.
Hold is repaired per mode with each mode's own constraints at both corners,
after global routing and again on the extracted routes, at a 0.12 ns margin.
The macro branch aims at 1.4 ns on the placement estimate, because wiring
took about 0.4 ns off it. Route-4 changed only the scan stitching: placement
is legalized before the chains are ordered, each chain's end steps across the
empty south band on a pair of reset-defined flops, and each synchroniser's two
stages stay adjacent in the chain, which sign-off's crossing check needs.

================================== ============= ============= ==========
figure                             route-3       route-4       limit
================================== ============= ============= ==========
setup WNS, slow, func and mbist    +1.458 ns     +1.454 ns     0
setup WNS, slow, shift and capture +2.248 ns     +2.247 ns     0
hold WNS, slow, every mode         -0.016 ns     +0.011 ns     0
hold WNS, fast, every mode         -0.046 ns     -0.034 ns     0
clk_core insertion (spread), slow  2.876 (0.247) 2.587 (0.270)
clk_reg, tck insertion, slow       2.827, 2.839  2.640, 2.587
macro advance after OCV, slow      1.009-1.014   1.020-1.024   about 1.0
macro advance after OCV, fast      0.464-0.466   0.470-0.472   above 0
hold-buffer share                  1.67%         1.23%         8%
scan hop maximum                   390 um        188 um        200 um
synchroniser pairs adjacent        1 of 8        8 of 8        8 of 8
global-route overflow              2,892         2,908         0
router violations                  0             0             0
instances without fill             44,010        43,322
utilization                        51.9%         51.7%         52%
================================== ============= ============= ==========

These are the flow's own reports on the extracted layout. The whole sign-off
run on route-3 read no hold miss in any mode at any corner (slack 78 of 78
items), so the flow's fast-corner figures are slightly pessimistic against
sign-off's extraction; signoff.rst has the sign-off figures.

Open: global-route overflow of about 2,900 tracks at the mouth of the gap
between bank 1 and the map macro of row 0 and along the map's west edge,
where the delay calculator's buses and the four ports' map read data cross.
Detailed routing clears it (zero router violations), but it should be zero
before detailed routing. The next step is a placement density limit in
channel A at the map's west end.

Closure layouts
---------------

Route-5 was route-4 with two cell rows between the banks of rows 1 and 2; it
routed with no router violation, and it became the reference layout for the
hand-off, IR and netlist scripts. Route-6 to route-21 carry the reshaped
outline (die 2,758.08 x 1,723.68 um, 1.60:1) and were judged at global
routing, the stage report of the router's final overflow (GRT-9010, tracks
over the adjusted capacity) and the scan order's longest hop.

The cause of route-4's 2,908 tracks was the corner where channel A meets the
bank1-to-map gap. The register file and the delay calculator sit there, next
to the maps of rows 0 and 1, and their buses to all four ports cross the
channel at the map's west edge while the ports' east-west traffic passes
along it. Route-6 gave channel A 65 um more and the bank1-to-map gap 195 um,
and the overflow fell to 69 tracks. The rest of the runs found the height that
clears the corner without starving the north band::

   [INFO GRT-9010] 1501 gcell edges exceed the adjusted capacity by 2908 tracks   route-4
   [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 69 tracks       route-6
   Total          2648186        438374           16.55%             0 /  0 /  0 route-20, main route

======== ============================================== ========== =========
run      change                                          overflow   scan hop
======== ============================================== ========== =========
route-4  channel A 200 um, gap 130 um                    2,908      188 um
route-6  new outline, A 265, B 200, north 177, gap 195   69         220 um
route-7  gap mouths blocked 15 um, 50% density cap at    142        211 um
         the map corner, stepping pairs in row 3's gap
route-8  register file and calculator fenced north       7,876      215 um
route-9  fence and cap gone, A 275, B 190                53         198 um
route-10 Metal3 reserve 0.1 in the gaps, A 287           66         170 um
route-11 that reserve only beside the map's free rows    240        170 um
route-12 placer's congestion target 0.85                 352        190 um
route-13 A 390, north 64                                 13         267 um
route-14 A 370, B 210                                    11         313 um
route-15 map edge on the gcell grid                      18         266 um
route-16 A 340, B 240                                    16         275 um
route-17 gap reserves gone, route without timing,        3 before   275 um
         fresh route after repair                        repair
route-18 A 331, B 200, north 109                         not run    273 um
route-19 bridges of four flops in each row 0 gap         1          186 um
route-20 Metal5 reserve 0.1 at global routing            0 (1)      190 um
======== ============================================== ========== =========

Overflow is after the global-route repair. Route-20's main route and a fresh
route of its repaired netlist ended at zero, but its in-session update after
the repair left one track, so the flow now routes the repaired netlist afresh
in a session of its own and stops before detailed routing on any overflow.

What did not work, and why:

- A density cap at the map corner (route-7) only moved the hot spot 100 um
  east.
- Fencing the register file and the calculator into the north band (route-8)
  sent their buses down through row 0's gaps, which overflowed by 7,876.
- Lower reserves in the gaps (route-10, route-11) drew east-west wires into
  them, and these met the map's wall.
- A north band under about 100 um (route-13 to route-18) held too few flops to
  step along, so the scan walk crossed row 0's banks in hops of 250 um. Four
  flops moved into each gap of row 0 now bridge it.

Route-20 was routed to the end: 0 router violations, and the ECO stage found
nothing to change (every mode at both corners met setup and hold on the final
reports' extraction, worst setup +0.893 ns and hold +0.114 ns). The floorplan
and chain check passed on its final DEF (utilization 51.6%, longest hop
190 um), but the layout limits missed on the macro clock advance, 1.482 to
1.628 ns at the slow corner against 0.8 to 1.4 ns. With the cut resistances
of the technology LEF the flop tree reads slower once extracted, so the
branch's advance grew by only 0.1 to 0.16 ns from the tree estimate, where it
used to shrink by 0.4 ns, and the scan clocks' delayed roots came out 0.62 to
0.69 ns early. The tree's aims were set from these figures for route-21.

Release 1.2 base
----------------

Release 1.2 adds the revision tie pairs to the netlist and about 1,260 spare
cells after global placement. Its first base (``build/flow12``, commits
fd50606 to 95d6942) left the fresh global route a few tracks over where
channel A meets the bank1-to-map gap of row 1, the corner of route-4::

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.   spares at the flops' centre
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.   spares in the roomiest bin

No spare cell stood within 40 um of those edges, so the spares were not their
cause; the changed netlist moved the placement a little, and that corner had
been at zero with one track to spare in route-20. Moving each spare group into
the bin of its tile with the most free room took two tracks off. The gate in
front of detailed routing now lets up to 10 tracks through when the router
reports a free track beside every edge that is over, and stops on anything
else. Detailed routing of that base ended with 0 router violations and the
ECO stage with none either.

Release 2.0 after the east, register port and MBIST enable repairs
------------------------------------------------------------------

The repaired RTL (three strobe levels, a synchroniser and a busy flop more)
and the ``mbist`` mode with the MBIST enable free moved release 2.0's
placement a little. Its first global route (commit c5772cf, clone
``/work/t20``) stopped the flow on one Metal3 edge one track over, at the
south-west corner of port 2's map, where horizontal wires to the map's
bottom-edge pins meet the channel from bank 1::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   comment: capacity:19 usage:20 congestion:1
   bbox = (1792.8000, 540.0000) - (1800.0000, 547.2000) on Layer -

Metal3 averaged 28% there. Global routing now keeps 45% of Metal3 back in
place of the placer's 50% (``flow_2_0/grt_pre.tcl``, commit 847a162), and
the next layouts of both releases routed with no edge over (release 2.0:
Metal3 at 25.8%, 0 of every layer). Detailed routing ended with 0 router
violations in both, and the ECO stage found nothing to change.
