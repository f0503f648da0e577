LDC16 outline and layout
========================

LDC16 places release 2.0's RTL at 16 containers per port in an outline of its
own, with release 2.0's rows, pin sides and order, ring margins and layout
scripts. This record gives how the outline was set, what the first layouts
showed and what changed before the release build.

.. image:: ldc16_layout.png
   :width: 100%

The routed layout of the release build (commit bc3d65b, ``make signoff
RELEASE=16`` from a fresh clone).

Size before the outline
-----------------------

The outline was set only from a netlist whose bench passed at 16 containers
(design review R24). Release 2.0's guard on the held-entry read had cast the
count to 4 bits, and a netlist synthesized with it at 16 has no held entries
(8,281 flops, ``make netlist-flops COUNT=16`` fails on it). With the integer
guard the netlist at 16 holds 9,369 flops (8,721 at 12), with 1,088 held-entry
flops (4 x 17 x 16) and 1,024 pointer flops, and synthesis gives 33,125
cells against 29,259 at 12 (33,328 after the R25 forwarding). The first
placement below was made from that netlist before the count-following bench
existed. Run later on a copy of that RTL, the new bench passed every test but
swap, where the RTL's own reload check flagged container 3 (design review
R25). The outline was therefore confirmed on the release build, whose bench
passes at 16 and whose layout in the same outline is at 52.2%.

Outline
-------

Release 2.0 had 0.890 mm2 of cells beside the macros' 1.407 mm2 in a core of
4.298 mm2. Scaling its placed area by the synthesis area at 16 gave about
0.97 mm2, and 52% of (0.97 + 1.407) mm2 needs a core of about 4.57 mm2. At
1.6:1 with release 2.0's margins (25.44 um east and west, 68.04 um north and
south for the supply ring) that is a core of 5,811 sites by 434 rows:

================================ ======================= =======================
item                             release 2.0             LDC16
================================ ======================= =======================
core                             2,707.20 x 1,587.60 um  2,789.28 x 1,640.52 um
die                              2,758.08 x 1,723.68 um  2,840.16 x 1,776.60 um
die area, aspect                 4.754 mm2, 1.600        5.046 mm2, 1.599
channel A (setting, as placed)   331 um, 332.11 um       383.92 um, 385.03 um
west column (setting, as placed) 130 um, 132.48 um       154 um, 154.08 um
bank1-to-map gap                 195 um, 196.75 um       224 um, 234.67 um
east column (the rest)           148.16 um               172.64 um
================================ ======================= =======================

The 14 added rows went to channel A, where the register file, the delay
calculator and the port logic that grows with the count (read pointers and
held entries of ports 0 and 1) are placed, and the 82 um of added width to
the west column, the bank1-to-map gap (the floorplan rounds the map column to
the router's gcells and clear of the TopMetal1 straps) and the east column.
The limits allow 5.2 mm2 at 1.57 to 1.63; the outline leaves 0.15 mm2.

First layout
------------

The first placement at 16 (netlist before the R25 forwarding, flow of commit
6edd3e8) placed 2,225,574 um2 (48.6% of the core) and routed at 52.2%. Its
global route had no overflow on any layer (Metal2 20.7%, Metal3 26.9%,
Metal4 12.9%, Metal5 14.9% used), its tightest gcell at 86% of what
detailed routing can fill, at the north-west corner of port 2's map. Setup
after the repair at global routing was +0.970 ns, and the router ended with
no violation. A partial sign-off of that layout (timing, layout, logic
groups) passed every check it ran: setup +0.807 ns, hold +0.124 ns. Since no
area was short anywhere, the outline was kept as planned and not moved.

Its own checks failed on one item: the longest scan hop was 293 um (limit
200 um), from the delay calculator to port 0's front end, with the 36 um
chain tiles of release 2.0.

Changes before the release build
--------------------------------

- Scan tiles of 40 um (``LDC_SCAN_TILE``): on the first placement's flops,
  30, 33, 40 and 42 um kept every hop at 170 um, 36 um did not.
- Clock gates split (``LDC_GATE_SPLIT_RADIUS`` 100 um, ``flow_2_0/gate_split.tcl``):
  release 2.0's registers sit up to 1,153.6 um from their gate
  (``runs/gates.rst``). After global placement each gate takes a copy for
  every group of its registers within 100 um, and each gate or copy goes to
  its group's centroid: 210 of 319 gates split, 441 copies. The first try
  left gates with a single group where the placer had put them, one 565 um
  from its 13 registers beside its enable driver; they now move too.
- Stray flops (``LDC_SCAN_STRAY`` 150 um, ``flow_2_0/stray_flops.py``): later
  placements left one flop 221 um from any other in the bank1-to-map gap of
  rows 1 and 2, and two front-end flops 163 um from the rest in the bank gap,
  which no chain can reach within 200 um. A group of up to 20 flops farther
  than 150 um from every other flop moves onto its nearest outside flop
  before the chains are ordered.

On the placement of commit 471d24a (the release build's settings) the chains'
longest hop at stitching was 170 um, and every register was within 378 um
of its gate (median of each gate's worst register 66 um; release 2.0: 1,153.6
and 118.4 um).

Release build
-------------

=============================== ==========================================
item                            release build of bc3d65b
=============================== ==========================================
placed design area              2,227,745 um2 after placement, 2,388,568
                                um2 routed (52.2%: 0.981 mm2 cells)
global route                    0 overflow; Metal2 20.9%, Metal3 26.7%,
                                Metal4 12.7%, Metal5 14.5%; tightest gcell
                                88%
flow slack after routing        setup +0.986 ns (func slow), hold +0.112 ns
                                (shift and capture fast); the ECO stage
                                found nothing to change
scan                            8 chains of 1,155 and 1,156 flops, longest
                                hop 181 um
=============================== ==========================================

The sign-off figures of the same build are in ``runs/signoff.rst`` and the
README.

Placed equivalence
------------------

Our proof of the placed netlist against the RTL (``make equivalence-placed
RELEASE=16``) first ended with no answer on LDC16: the 441 copies that the
clock gate split adds have no partner in the RTL, and 485 registers were left
unpaired. The job now folds each copy back into its gate before the proof,
after checking that the copy is the same cell and takes the gate's clock,
enable and test enable through plain buffers alone. On the placement of the
release build of bc3d65b, at commit 4872297:

================== ======================= ===========================
placement          without the fold        with the fold
================== ======================= ===========================
LDC16              INCONCLUSIVE (exit 2),  EQUIVALENT (exit 0), 441
                   143 s                   copies folded, 7.4 s
release 2.0        EQUIVALENT              EQUIVALENT, nothing folded
                                           (netlist unchanged), 11.2 s
================== ======================= ===========================

A copy given another gate's enable stops the fold, and a register moved onto
another gate's clock fails the proof (exit 2). Both plants and the proof run
in LDC16's own checks, and the proof in release 2.0's. Tools, section
Equivalence, has the log lines.
