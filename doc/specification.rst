Pieris-LDC design specification
===============================

Pieris-LDC is the link delay and ring calibration engine of a four-port CPRI
hub. Each port's receive stream is written into a two-bank delay buffer, every
antenna-carrier container is read back at its own delay, resampled by linear
interpolation and sent east in a stream aligned to the ring's common timing.
The block is one flat level in IHP SG13G2 at 122.88 MHz with twelve SRAM
macros, scan, MBIST and a TAP. What is seen at the pins and registers is in
the Pieris-LDC interface document; this note holds the structure, the
floorplan, the clocking and the budgets behind it.

Units
-----

Each of the four ports (``u_port[N].u_lane``) holds:

=================== ========================================================
unit                job
=================== ========================================================
front end           input registers, K28.5 search and lock, frame counters,
                    receive and transmit timestamps, last eight transmit
                    timestamps, the measurement handed to the calculator
demapper            assembles each container's sample from two or three
                    words, sign-extends I and Q to 16 bits each
delay buffer        two 2P 512x32 banks; sample ``i`` of container ``k`` in
                    bank ``i[0]``, row ``{i[5:1], k}``
read sequencer      16-bit pointer per container in flops (10 integer and 6
                    fraction bits), two reads per container per basic frame,
                    one from each bank in the same cycle
interpolator        ``a + f (b - a) / 64`` on I and Q, two stages
remapper            packs samples into the east payload and adds the east
                    control words
hitless controller  reads each active map entry once per basic frame, clamps
                    the target and steps the delay by at most one step
=================== ========================================================

The shared units are the cycle counter, the delay calculator, the register
file and register interface, the east timing, MBIST (two March C- engines and
twelve collars), the TAP and the reset and test control.

The delay calculator is sequential. It serves the four ports in turn once per
hyperframe and uses a bit-serial divider for the division by 640, so no wide
multiplier or divider stands in one cycle.

Pipeline and latency
--------------------

The fixed latency from the west pins to the east pins is ``L`` = 11 cycles:

====================================================== ======
stage                                                  cycles
====================================================== ======
input register                                         1
wait for the last word of a three-word container       2
demap register (placed at the bank pins)               1
bank write                                             1
bank read (address captured by the SRAM, 6.6 ns)       1
read capture register at the ``DOUT`` pins             1
interpolator                                           2
remap register                                         1
output register                                        1
====================================================== ======

The usable delay follows from the same schedule. A container's read is issued
in read-frame cycle ``first(k)``, and its newer sample ``b`` is written two
cycles after its last word leaves the input register. With
``last(k) - first(k)`` at most 2, ``b`` is in the bank for every delay of 63
steps or more, and we take 64 (one sample, 0.26 us) as the minimum. The older
sample ``a`` is overwritten by sample ``a + 64`` in the same row; with
``last(k) - first(k)`` at least 1, the read comes strictly before that write
for every delay up to 4,028 steps (62.9 samples, 16.4 us), which meets the
required 16 us. The two-port SRAM has no collision logic, and these two bounds
also keep every read off the row written in the same cycle.

Memories
--------

=================================== ===== =============== ==============================
macro                               count size (um)       use
=================================== ===== =============== ==============================
``RM_IHPSG13_2P_512x32_c2_bm_bist`` 8     685.49 x 219.77 delay banks, A writes, B reads
``RM_IHPSG13_1P_64x64_c2_bm_bist``  4     784.48 x 64.36  container maps
=================================== ===== =============== ==============================

The macros take 1.407 mm2. Their signal pins are Metal2 on the bottom edge in
R0, and Metal1 to Metal4 are blocked over them. Mask pins are tied high,
``A_DLY`` and ``B_DLY`` are tied to 1, and each ``*_BIST_CLK`` shares the net
of its ``*_CLK`` because the read data's arcs start only at ``A_CLK`` and
``B_CLK``. Each macro's ``BIST_DIN`` bus is driven from one net per data
background.

Clocks, resets and modes
------------------------

=========== ============ ================ ===============================
clock       func, mbist  shift, capture   source
=========== ============ ================ ===============================
clk_core    8.138 ns     40 ns            jitter cleaner, west edge
clk_reg     20 ns        40 ns            register port, north edge
tck         40 ns        40 ns            TAP, south edge
=========== ============ ================ ===============================

The three clocks are asynchronous in ``func`` and ``mbist``. The crossings
are the register request and acknowledge (two-flop synchronizers, with the
address, data and read data qualified by them), the MBIST run and done levels
between ``tck`` and ``clk_core`` (the status qualified by done), and
``test_mode``, which is static in every mode. In ``shift`` and ``capture``
the tester drives all three clock ports from one 25 MHz source, and chains
change clock only through a lockup latch. A capture cycle pulses one clock
port at a time.

``func`` holds the MBIST enable inactive by case analysis, ``mbist`` times
the MBIST paths at 8.138 ns, ``shift`` holds ``scan_en`` at 1 and
``capture`` leaves it free, so that its path from the pin to every scan
enable is timed within one scan cycle (from release 1.4; up to release 1.3
capture held it at 0), both with ``test_mode`` at 1.

Floorplan
---------

We size the core from the placed cell area rather than the synthesized one,
because scan (about 14.5 um2 more per flop), the clock tree and repair add 20
to 30%. Route-4 placed 0.819 mm2 of standard cells beside the 1.407 mm2 of
macros, so 52% utilization needs a core of 4.28 mm2. The die must be about
1.6 times as wide as it is tall and at most 4.8 mm2.

We keep the ring margins and reshape the core. The north and south margins
(68.04 um each) hold the Metal5 supply bars and the feed points, whose width
sets the grid's IR drop, and the east and west margins (25.44 um) hold only the
TopMetal1 sides of the ring, so neither can give up area. With these margins
a 1.6:1 die puts the core at about 1,590 um in height. We round it to 420 rows
and 5,640 sites:

======== ============================== ===========
outline  size (um)                      area (mm2)
======== ============================== ===========
core     2,707.20 x 1,587.60            4.298
die      2,758.08 x 1,723.68 (1.600:1)  4.754
======== ============================== ===========

The core starts 25.44 um in from the west edge and 68.04 um up from the south
edge. The earlier outline (core 2,624.64 x 1,640.52 um, die 1.506:1) was
frozen with the RTL and is replaced by this one.

Each port's three macros form one row, with the pin edge facing that port's
channel::

   north band  109.09 um   register interface, front ends of ports 0 and 1
   row 0       219.77 um   [bank0 p0] [bank1 p0] [map p0]   R0, pins down
   channel A   332.11 um   ports 0 and 1, register file, delay calculator
   row 1       219.77 um   [bank0 p1] [bank1 p1] [map p1]   MX, pins up
   seam         10.81 um
   row 2       219.77 um   [bank0 p2] [bank1 p2] [map p2]   R0, pins down
   channel B   199.81 um   ports 2 and 3, MBIST engines, TAP
   row 3       219.77 um   [bank0 p3] [bank1 p3] [map p3]   MX, pins up
   south band   56.70 um   scan and TAP pins

The heights follow from where global routing ran short (routing record,
closure layouts):

- Channel A is the widest. The placer puts the register file and the delay
  calculator in it, next to the maps of rows 0 and 1, and their buses to all
  four ports cross it where it meets the bank1-to-map gap. At 200 um (route-4)
  that corner overflowed by about 2,900 tracks, and at 265 to 287 um still by
  40 to 240 tracks. Holding these units in the north band instead moved the
  overflow into the row 0 gaps (route-8).
- The north band was cut from 181 um to give channel A its height. Below about
  100 um its flops were too few to step along it, and the scan walk crossed the
  banks of row 0 in hops of 250 um, so it keeps 109 um.
- Channel B had no east-west overflow at 200 um.
- The south band holds only the TAP, test control and the scan pins. At 181 um
  it was nearly empty in route-4, so it gives its height to the channels.
- Rows 1 and 2 are separated by two cell rows, rounded up to the row grid. The
  banks' own Metal2 reaches to within 0.03 um of their outlines, so abutted
  banks put 2,070 Metal2 spacing pairs into the merged GDS. The floorplan check
  holds every pair of macros at least 0.60 um apart, the widest spacing rule
  of the metals that the macros draw.

A row fills the core width of 2,707.20 um as 132.48 + 685.49 + 74.35 + 685.49
+ 196.75 + 784.48 + 148.16 um: a west column for the front ends and the cycle
counter, the two banks, the map macro and an east column for the output
registers. The columns stay at least 120 um wide. The gaps carry the north-
south wires on Metal2 and Metal4 (40 um channels beside these SRAMs failed
global routing on this kit). The gap between bank1 and the map is the widest,
because the logic round the maps sends most of its wires north and south
through it. It overflowed at 60, 100 and 130 um. The map's west edge sits on a
boundary of the global router's 7.2 um gcells, because a gcell that the edge
cut counted the whole map against the gap's last column. Soft placement
blockages keep the gaps and 15 um beyond each row end free of cells.

Every macro edge is kept at least 6 um from the centre of a TopMetal1 strap. A
strap over a macro edge carries both the core grid's via stack down to Metal1
and the macro grid's vias to its Metal5 straps, and their cuts clash, so the
columns and gaps are rounded up to the next clear position. The map macros are
64 um tall, so each leaves 156 um of its row free, and these spaces join the
channels and bands into an east spine. The streams run west to east inside the
channels on Metal2 to Metal5 over standard cells and never over a macro, so
the stream latency does not depend on the grid's Metal5 over the strips.
Macros are R0 or MX only, so their Metal2 pins are reached in the preferred
direction. The interpolator sits in the channel below the gap between a port's
banks.

Power
-----

The block grid is Metal1 followpins, horizontal Metal5 straps and vertical
TopMetal1 straps; TopMetal2 belongs to the chip. ``VDDARRAY!`` joins VDD. A
macro's Metal4 supply pins lie in bands (2P in R0: ``VDD!`` from y 0 to 47,
``VDDARRAY!`` from 53.4 to 219.8, ``VSS!`` full height; 1P: ``VDD!`` from 0
to 38.8, ``VDDARRAY!`` from 45.5 to 64.4), so the macro grid places its
Metal5 straps per macro, found by query and flipped with the orientation, with
at least two VDD straps over each VDD band and each VDDARRAY band and two VSS
straps. Supply enters at four taps per rail, two on the north edge and two on
the south edge. Each edge has a VDD bar and a VSS bar on Metal5, parallel so
that neither crosses the other, the TopMetal1 straps land only on their own
rail's bar, and a short TopMetal1 stub over each tap is the feed point.
Sign-off feeds the grid at these eight points only.

The static drop limit is 2% per rail at 1.25 times the higher of the full
workload and MBIST on all macros, which is 1.6% (19.2 mV at 1.2 V) at the
load itself.

Timing budgets
--------------

================================= ==================================================
path                              budget at the slow corner
================================= ==================================================
bank ``DOUT`` to capture register 8.138 - 0.245 uncertainty - 6.97 access with 5%
                                  derate - 0.30 scan flop setup = 0.62 ns, plus the
                                  macro clock advance after OCV
register to SRAM input, hold      up to 1.09 + 0.05 ns (slow), 0.42 + 0.05 ns (fast),
                                  less the advance and the launch clock-to-output
west pin to input register        8.138 - 3.7 - 0.245 = 4.19 ns
output register to east pin       8.138 - 4.1 - 0.245 = 3.79 ns
register port pins                40% of 20 ns
TAP and scan pins                 40% of 40 ns
================================= ==================================================

The macro clock pins are taken from a shorter branch of the tree, about
1.0 ns (slow corner) ahead of the mean flop arrival. The SRAM input setup
absorbs this, the read margin gains it, and it removes most of the SRAM input
hold. The branch is built of repeaters at most 200 um apart, with the same
number of stages to every row and to every macro, because long wires keep
their delay at the fast corner while the flop tree, which is nearly all
cells, speeds up. With wires in the branch the advance fell to nothing at
the fast corner. Some of the about 1,900 driven data and address pins will
still need a delay cell each after OCV and the smaller advance at the fast
corner (about 4% of cell area if all do), which the 8% hold-buffer limit
allows for.

Spare cells and revision
------------------------

From release 1.2 the base layers carry spare cells for fixes in metal alone.
They take about 1.5% of the standard-cell area and are added after global
placement, so that they follow the logic. The core is cut into tiles of
120 um. Every tile with flops gets a base group, and further groups go to the
tiles in proportion to their cell area. Within its tile a group takes the bin
of 24 um with the most free room near the tile's flops, which keeps spares out
of the register file's tightest routing. Every spare input is tied low, at
most eight pins to a ``sg13g2_tielo``, and every output is open. The gates and
ties are dont_touch, so no repair resizes or removes them. The spare flops are
not, because the tree builder stops at a dont_touch flop, and they stay off
the scan chains.

=================== ======================================================== ======
group               cells                                                    count
=================== ======================================================== ======
base                ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,  195
                    ``sg13g2_mux2_1``
further             ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,  24
                    two ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``,
                    ``sg13g2_xor2_1``, ``sg13g2_buf_4``,
                    ``sg13g2_sdfrbpq_1``
=================== ======================================================== ======

That makes 996 spare cells (219 each of NAND2, NOR2 and inverter, 243
multiplexers, 24 each of AND-OR-invert, XOR, buffer and scan flop) and 267
ties, 13,156 um2 or 1.57% of the cell area of release 1.2. A multiplexer with
its low input left tied is also a two-input AND. Every flop has a free spare
gate within about 100 um (median 43 um, worst 111 um in release 1.2).

The low byte of ``LDC_ID`` and the IDCODE version field come from
``ldc_revision``: each bit has its own ``sg13g2_tiehi`` and ``sg13g2_tielo``,
placed side by side and held in place from the floorplan on, and the bit's
net is wired to one of them. Moving the net to the other cell of the pair
sets the bit with a change of wiring alone. The router makes that change on
Metal2 and Metal3 and at the two tie pins, whose Metal1 access and Via1 it
draws afresh; a change on Metal2 or Metal3 alone would need both pins of each
pair brought up to Metal2 in the base, which release 1.2 does not have.
Release 1.2 carries the revision of release 1.0 (``LDC_ID``
32'h4C44_0100, IDCODE version 4'h1).

Test
----

Every flop except the TAP controller, the instruction register and the
SCAN_MODE register becomes ``sg13g2_sdfrbpq_1``. Eight chains, balanced
within one flop and stitched in placement order, start and end at the south
pins. A lockup latch (``sg13g2_dllrq_1``, open while the launching clock is
low) stands wherever a chain changes clock, no other hop is longer than
200 um, and no chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` with the test enable ``scan_en & test_mode``, so capture
still exercises each gate's own enable.

MBIST runs March C- on all twelve macros in parallel at 122.88 MHz, one
engine per macro type driving the collars through equal pipeline stages.
Each collar compares the read capture register one cycle after the read and
keeps the first failing address.

Sizing
------

``N_CONTAINERS`` sets the size. The block implementation specification
(Function) plans 16 containers per port and accepts 12 to 20. The buffer
organization allows at most 16 of them. Each port's two banks hold 1,024
words, so N containers get 1,024 / N samples each, and the required 16 us of
stream is 64 samples (64 basic frames of 260.4 ns). Above 16 containers a
container would get fewer than 64, so the parameter stays between 12 and 16.
The buffer keeps 16 slots per row at every setting, so the depth does not
change with it.

The first synthesis at 16 containers gave 34,875 cells and 42,926 placed
instances, and at 12 containers 32,279 cells, so we set ``N_CONTAINERS`` to
12, the setting nearest the planned 33,000 placed instances. The planned count
was an estimate. At 12 containers the block holds about 40,000 instances once
legally placed with scan (39,994 in route-21) and about 45,000 once routed,
with the trees, repair and hold buffers (44,997 without fill and macros in
route-21, 43,322 in route-4). We neither padded nor trimmed any unit to reach
a figure. The routed count divides as follows (route-21):

==================================================== ======
cells                                                count
==================================================== ======
scan flops and lockup latches                        7,633
buffers (clock trees, repair, hold, delay cells)     9,497
inverters                                            7,767
and-or-invert gates (read multiplexers, selects)     11,149
tie cells (mostly macro mask and test pins)          2,329
other logic                                          6,622
==================================================== ======

The sizing run record gives the first synthesis figures.
