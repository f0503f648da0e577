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
hitless controller  takes each active map entry once per basic frame (a map
                    read in release 1.x, a held entry from release 2.0),
                    clamps the target and steps the delay by at most one step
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
the MBIST paths at 8.138 ns with the enable free, so that its own paths to
the macro enables and the functional side are timed as MBIST starts and
stops at speed (in releases 1.5 and 2.0; releases 1.2 and 1.3 held it
active), ``shift`` holds ``scan_en`` at 1 and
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

The sizing run record gives the first synthesis figures. LDC16 is built from
the same RTL at the planned 16 containers (see LDC16).

Release 1.5
-----------

Release 1.5 mends four defects of release 1.3's RTL (interface, Releases) on
release 1.4's layout, in metal alone. Release 1.3's RTL and scripts stay
frozen, so that make still rebuilds release 1.2's database and release 1.4's
ECO of it. The RTL change is a patch in ``eco/``, applied to a copy of
``rtl/release_1``, and the patched RTL is synthesized for the equivalence
checks only. ``flow/eco_1_5_plan.py`` finds, on release 1.4's netlist, the
nets that each change starts from and the nearest free spares, and
``flow/eco_1_5.tcl`` makes the change on the database and routes the touched
nets again.

======================= ============================== ==================================================
change                  RTL                            layout
======================= ============================== ==================================================
east stop               the control word registers     the decode of ``east_word == 0`` feeds the 68
                        load only while ``east_run``   control registers and the read sequencers through
                                                       one tree of repeaters; the two branches that serve
                                                       the control registers take ``east_run`` at their
                                                       input (a spare NAND2 and a spare multiplexer), and
                                                       the three read-sequencer loads inside a branch move
                                                       to an ungated copy (a spare inverter)
east start              one last level per ``txhf``    the old register keeps pin 0, three spare flops
                        pin                            take pins 1 to 3, and three spare multiplexers
                                                       select the level of the source
register port wait      ``R_WAIT_IDLE`` also waits on  three spare gates and a spare flop make
                        ``core_engaged`` through a     ``core_engaged`` in ``clk_core``, two spare flops
                        synchronizer                   synchronize it into ``clk_reg`` behind eight spare
                                                       inverters, and a NOR2 and three multiplexers hold
                                                       ``reg_state`` at ``R_WAIT_IDLE``
held request reset      ``hold_*`` cleared by the core the four repeaters of the register port's reset
                        reset alone                    tree that serve held-request flops alone take the
                                                       core reset at their input, and three reset pins
                                                       change nets
revision                ``LDC_ID`` 32'h4C44_0102,      four bits move to the other tie of their pair
                        IDCODE version 4'h4
======================= ============================== ==================================================

The test modes time the new crossing from ``core_engaged`` into ``clk_reg``,
and ``clk_reg`` reaches the synchronizer about 0.3 ns after ``clk_core``
reaches ``core_engaged`` at the fast corner, so the eight inverters are there
for hold. The new flops stay off the scan chains, with their scan inputs tied
low as spares, so the chains are those of release 1.4. The ``mbist`` mode
leaves the MBIST enable free, as release 2.0's does, and release 1.4's layout
already meets it. The run record is ``runs/eco_1_5.rst``.

Release 2.0
-----------

Release 2.0 is a new base layout of the block for lower power, in the same
outline and with the same function at the pins. Its RTL gates the clock of
every enabled register group, holds each port's active map entries in
registers, and keeps the macros' write and read enables low while a macro is
not selected. These are candidates 1 to 4 and 6 of the power record (Where
release 1.4's power goes, Candidates). What the host sees of the change is
given in the Pieris-LDC interface document (Map halves and swap, MBIST,
Releases). The sections above describe releases 1.2 to 1.4 wherever they
differ from this one, and their RTL stays frozen.

Targets
~~~~~~~

The power targets are 70% of release 1.4's figures at the sign-off workload,
which is the bench's workload run with every container open, over its traffic
window of 16,384 cycles at the typical corner. The sign-off power check is the
release figure. Our own power analysis counts the clock energy of a flop that
holds its value once, where the sign-off check counts it twice, and it stays
the engineering figure for the chip's budget.

===================== =========== ======= ======== =======
mW at the workload    release 1.4 target  estimate margin
===================== =========== ======= ======== =======
sign-off power check  94.14       65.9    51.0     14.9
own power analysis    76.97       53.9    48.3     5.6
===================== =========== ======= ======== =======

The estimate is release 1.4's figure less the power record's savings for
candidates 1, 2, 3, 4 and 6 (own 14.93 + 2.46 + 2.79 + 6.99 + 1.55 mW,
sign-off 25.52 + 4.21 + 4.82 + 6.99 + 1.55 mW). Those savings assume 16 flops
behind each new gate, while the release 2.0 netlist has 6,618 flops behind 239
new gates, so the gates' own cost should come out lower. The MBIST load, which
sets the static drop, falls by 17 to 21 mW from release 1.4's 97.61 mW. The
upper figure is the sum of the candidates' MBIST figures, 15.10 + 4.59 +
1.31 mW less the 0.12 mW that the collars' gates add.

The other targets:

======================================= =============================== ==============================
target                                  release 2.0                     release 1.4
======================================= =============================== ==============================
latency beyond the programmed delay     at most 12 cycles               11 cycles, unchanged in the
                                                                        release 2.0 RTL
utilization in the release 1.4 outline  50 to 54%                       52.2%
spare cells                             about 1.5% of the cell area,    1.57%, worst 111 um
                                        every flop within 100 um of a
                                        spare
revision change                         one mask layer                  Metal2 and Metal3, with
                                                                        Metal1 and Via1 at the ties
global-route overflow                   0 before detailed routing       5 tracks on 5 edges
capture mode                            timed with the constraints as   the same
                                        written, ``scan_en`` a timed
                                        input
======================================= =============================== ==============================

Clock gates
~~~~~~~~~~~

Every register group of eight bits or more that holds under an enable has an
``ldc_clock_gate`` (the kit's ``sg13g2_slgcp_1``) in place of its enable
multiplexer. The stages of the idle-slot pipeline now load only in a slot that
carries a sample, and the MBIST collars only while they are busy, so they are
gated too. Groups under eight bits keep their multiplexers. Every gate takes
the test enable ``scan_en & test_mode``, as the read pointer gates do, so
capture still exercises its own enable and the test enable reaches 287 gate
pins.

The synthesized netlist holds 287 gates (the 48 read pointer gates and 239
new ones) and 8,721 registers, of which 7,386 sit behind a gate. We counted
the flops of each group from the netlist, following each gate's ``GCLK`` net
to the flops' clock pins (``checks/gate_groups.py``). Gates and flops are the
sums over the four ports:

================== ==================================== ============================================= ===== =====
unit               register group                       enable                                        gates flops
================== ==================================== ============================================= ===== =====
front end          transmit history, eight entries of   the cycle after a ``txhf`` edge, once the     32    1,280
                   time and number                      number is known or at the two-cycle mark
front end          transmit number, history valid bits  the same                                      4     64
front end          transmit timestamp                   a ``txhf`` edge                               4     128
front end          receive timestamp, comma, phase and  K28.5 at a hyperframe start, locked or a      4     188
                   fill                                 candidate
front end          received HFN                         control word Z.64.0 while locked              4     32
front end          paired transmit time and match       one cycle after the HFN                       4     132
front end          measurement (delta and found)        two cycles after the HFN                      4     132
front end          ``lock_losses``                      a loss below 255, or its clear                4     32
demapper           bank write register                  the last word of a container                  4     164
delay buffer       bank capture                         a functional or collar read done              8     256
delay buffer       collar pipeline                      the collar busy (see MBIST collars)           8     360
delay buffer       collar result                        MBIST start or the first mismatch             8     80
read sequencer     read pointers                        the container's pointer update                48    768
read sequencer     frame base                           east word 0                                   4     64
read sequencer     stage 1                              a container's slot                            4     196
read sequencer     stage 2                              stage 1 valid                                 4     160
read sequencer     read addresses, fraction, bank swap  stage 2 valid                                 4     100
interpolator       alignment stages 1 and 2             the read valid, then one cycle later          8     64
interpolator       arithmetic stage 1                   two cycles after the read valid               4     292
interpolator       output sample                        stage 1 valid                                 4     128
remapper           control word                         east word 0                                   4     68
remapper           sample window                        sample valid                                  4     128
hitless controller held entries, 12 per port            a write-through, the entry's reload or MBIST  48    816
                                                        start
hitless controller map capture, 64 bits                 a functional or collar read done              4     256
hitless controller map collar pipeline                  the collar busy                               4     108
hitless controller map collar result                    MBIST start or the first mismatch             4     28
hitless controller target and its enable bit            three cycles after a fixed slot               4     52
hitless controller map write data                       a register access starting or a copy write    4     68
hitless controller copy buffer, two words               a copy read returning or a copy write         8     176
hitless controller map read data                        a register read returning, or an access       4     68
                                                        refused under MBIST
delay calculator   measurement held per port            a measurement of a locked port                4     128
delay calculator   T14, CABLE and COMP per port         a calculation for the port that found its     4     284
                                                        pair
delay calculator   working registers                    the step that writes each of five groups      5     148
register port      request hold (``clk_reg``)           a request while idle                          1     45
register port      read data (``clk_reg``)              the core's acknowledge                        1     32
register port      request (``clk_core``)               a new request reaching the core               1     45
register port      core read data                       a register access other than a map access,    1     32
                                                        or a map access ending
register port      ``EAST_OFFSET``, ``RING_TARGET``     a write to the register                       2     41
register port      ``TOFFSET``, ``ASYM``                a write to the register                       8     192
east timing        start wait counter                   enable low, the start strobe or waiting       1     14
east timing        basic frame count                    enable low or the last word of a frame        1     8
east timing        HFN and BFN                          enable low or the last word of a hyperframe   1     20
MBIST              bank engine step                     start, or a step of the running engine        1     9
total                                                                                                 287   7,386
================== ==================================== ============================================= ===== =====

Two groups are exceptions to the eight-bit rule. The map collar's result (a fail bit and a
6-bit address) is gated like the banks' 10-bit result, because the collar is
one module for both and its result needs a gate of its own (see MBIST
collars). The TAP's 110-bit data register keeps its enable multiplexer. It is
off the scan chains and must hold through scan shift, where every gate's test
enable would open it, and it draws about 0.2 mW at the workload.

The 1,335 ungated flops are those that load every cycle (the input registers,
the demapper's word window, the remapper's delay line and output registers,
the cycle counter), the state and valid bits and other groups under eight
bits, the synchronizers, and the TAP's 126 flops.

MBIST collars and capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's capture register loads after a functional read (``read_done``, the
registered read ``MEN``) or after a collar read (the collar's ``read_d1``, the
cycle before its compare). The map capture loads all 64 bits in the same two
cases, including the 47 upper bits that only MBIST compares, which release 1.4
loaded on every map read.

Each collar's pipeline gate (engine bus, read flags and compare stages) stays
open while ``bist_en``, ``enable_q``, ``macro_write``, ``macro_read``,
``read_d1`` or ``read_d2`` is high. When MBIST ends, ``enable_q`` must still
load the low ``bist_en`` and the compare stages must drain, so ``BIST_EN``
and the compare are back at idle before the gate closes. The result (``fail``
and ``fail_addr``) has its own gate, open on ``mbist_clear`` or on the first
mismatch, because ``mbist_clear`` comes one cycle before ``bist_en`` opens the
pipeline gate.

Held map entries
~~~~~~~~~~~~~~~~

Each port holds entries 0 to 11 of its active half in registers (12 x 17
bits), and the fixed slot of each container takes its held entry instead of
reading the map. The fixed slot of container ``k`` is east word
``first(k) - 6`` (words 28, 30, 0, 2 and so on up to 18 at 12 containers), and
the clamped target is formed three cycles later, as in release 1.x. The map
SRAM is selected only for the reloads, the copy and register accesses, where
release 1.4 read it 0.375 times a cycle.

The held entries follow the active half by these rules:

- A register write to entry ``k`` (0 to 11) of the active half loads held
  entry ``k`` in the cycle of the SRAM write. Writes to the shadow half and to
  entries 12 to 31 leave the held entries alone.
- A core reset clears the held entries, but the SRAM keeps its contents. So
  after the release the 12 entries of the active half (half 0, since
  ``map_active`` resets) are read in a row, one a cycle, and a map register
  access waits until this reload ends, about 16 cycles after the release.
- At a swap (east word 0 of basic frame 0, where ``map_active`` changes) the
  12 entries of the new active half are read in a row from the next cycle on,
  ahead of the copy. The reload starts at container 3, the first container
  whose fixed slot follows the swap cycle, and wraps round to containers 0
  to 2. The reload after a core reset takes the same order.
- MBIST start (``mbist_clear``) clears every held entry, so every container
  stays closed after MBIST until the host writes the map again. Nothing is
  reloaded when MBIST ends. The RTL at ca976d8 breaks this rule when a core
  reset comes during an MBIST run that restarts after it (design review,
  R23).

At a swap, held entry ``k`` (3 to 11) is ready ``k + 2`` cycles after the
swap cycle, and container ``k`` forms its first-frame target from it ``2k - 1``
cycles after the swap cycle, so containers 3 to 11 take their first-frame
targets from the new half exactly as a map read at the fixed slot did in
release 1.x. Container 3 has no cycle to spare. Containers 0 to 2, whose fixed
slots come before or at the swap, take the new half from the next frame, as
before. When the swap was requested while the east timing was stopped, the
first frame never opens and container ``k`` forms its first open target
``31 + 2k`` cycles after the hyperframe start, long after its reload. A reload
two basic frames after the swap would be too late for it.

After the reload, the copy reads all 32 entries of the new active half in free
cycles and writes them to the shadow half through a two-word buffer, whether
the east timing runs or not. The fixed slots no longer feed it. Map register
accesses wait during the reload and the copy, and ``swap_pending`` clears when
the copy ends. In a simulation of the RTL at ca976d8 with the east timing
running, the reload ended 17 cycles and the copy 114 cycles after the swap
cycle, within the four east basic frames that the interface allows.

The held entries add 816 flops behind 48 gates, and they join the scan chains.

Macro enables at rest
~~~~~~~~~~~~~~~~~~~~~

Every macro port drives ``WEN`` and ``REN`` from its ``MEN``, on the
functional and the BIST side, so both are low whenever ``MEN`` is low. In the
SRAM Liberty a deselected edge then costs nothing, against 0.25 to 0.54 pJ in
release 1.4, which saves about 1.55 mW at the workload and 1.31 mW under
MBIST.

=============================== ====================== ==============================
pin                             release 1.x            release 2.0
=============================== ====================== ==============================
bank ``A_WEN``, ``A_BIST_WEN``  tied high              ``A_MEN``, ``A_BIST_MEN``
bank ``B_REN``, ``B_BIST_REN``  tied high              ``B_MEN``, ``B_BIST_MEN``
map ``A_WEN``                   the write flag         ``A_MEN`` and the write flag
map ``A_REN``                   not the write flag     ``A_MEN`` and not the write flag
=============================== ====================== ==============================

The banks' ``A_REN`` and ``B_WEN`` and their BIST twins stay tied low, and the
map's BIST side already followed its ``MEN``. The pins take the timing of
``MEN``.

Simulation checks
~~~~~~~~~~~~~~~~~

The RTL carries three checks that run in every simulation and are left out
of synthesis. Each fires on a planted fault of ``tests/assertions/plants.tsv``
in the bench test named beside it:

=================================================== ================================== ==============
check                                               planted fault                      bench test
=================================================== ================================== ==============
from ``N + 8`` cycles after a core reset or a       ``no_reset_reload``,               core_reset,
swap (20 at 12 containers), every held entry        ``no_write_through``               swap
equals its word of the active half, in a model of
the map's functional writes (words that MBIST
wrote are not compared until written again)
a target formed during a swap reload comes from the ``reload_from_zero``               swap
new half, unless its fixed slot came before the
swap
``BIST_EN`` (the collar's ``enable_q``) is high     ``collar_gate_bist_en``            mbist
only while MBIST owns the macro (``bist_en`` one
cycle earlier)
=================================================== ================================== ==============

The fifth plant, ``bank_capture_functional``, gates the bank capture by the
functional read alone. It needs no check of its own, because the bench's mbist
run then reads a failure at address 0 of every bank.

Spares and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups of release 2.0 are placed from the flops' positions after
global placement. A base group goes to the flop farthest from every group so
far, until every flop is within 85 um of one, and the rest of the 1.5% budget
goes to further groups by tile cell area as before. The 15 um between that
cover and the 100 um target is for the moves of legal placement and repair.
The final layout is checked at 100 um (``checks/spares.py``).

Each revision bit is a cluster of a tie-high, a buffer and a tie-low, fixed
side by side in one row near where placement put the buffer. The buffer
drives the bit's logic through ordinary routing. Its input, and each tie's
output, rise through a drawn Via1 and Metal2 stub, and the buffer's stub
carries a Metal3 bar that runs over both tie stubs. One Via2 joins the bar to
the chosen tie's stub. The metal is the same for either value of the bit, so a
revision change moves one Via2 a bit and changes the Via2 mask alone. The
wiring is drawn as special wiring of the two tie nets, which the router
leaves alone, and the ECO stage checks every cluster against the netlist
before it writes its database.

LDC16
-----

LDC16 is a derivative of release 2.0 with 16 antenna-carrier containers per
port, the count that the block implementation specification plans and the
most that the delay buffer holds (see Sizing). Each container still gets 64
samples of buffer, the required 16 us. LDC16 is built from release 2.0's RTL
with ``N_CONTAINERS`` at 16 and keeps its function, pins and pin order,
clocks, modes, register map, macros, power measures and test structures.
Entries 12 to 15 of each map half and ``OPEN`` bits 12 to 15 serve the four
added containers. The layout has a larger outline.

The count and the identification come from the release package, from which
``ldc_top`` takes its ``N_CONTAINERS`` default and the TAP its IDCODE part
number. LDC16's ``LDC_ID`` reads 32'h4C44_1600, and its IDCODE carries part
number 16'h4C16 and version 4'h0 (Pieris-LDC interface, Releases). Release
2.0's package sets 12 containers and part number 16'h4C44, and its
synthesized netlist stays byte-identical to the release build's.

Stream format at 16
~~~~~~~~~~~~~~~~~~~

At 16 containers a sample is 240 / 16 = 15 bits wide and the containers fill
all 480 payload bits. Container ``k`` takes payload bits ``30k`` to
``30k + 29``, with I in the lower 15 bits and Q in the upper 15. Its first
word is ``2 + floor(30k / 16)`` and its last word ``2 + floor((30k + 29) /
16)``. Twelve of the 16 containers span three words, and only containers 0,
7, 8 and 15 fit in two.

========= ============ ========== ========= =====
container payload bits first word last word words
========= ============ ========== ========= =====
0         0 to 29      2          3         2
1         30 to 59     3          5         3
2         60 to 89     5          7         3
3         90 to 119    7          9         3
4         120 to 149   9          11        3
5         150 to 179   11         13        3
6         180 to 209   13         15        3
7         210 to 239   15         16        2
8         240 to 269   17         18        2
9         270 to 299   18         20        3
10        300 to 329   20         22        3
11        330 to 359   22         24        3
12        360 to 389   24         26        3
13        390 to 419   26         28        3
14        420 to 449   28         30        3
15        450 to 479   30         31        2
========= ============ ========== ========= =====

Read schedule and bank rates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read schedule is that of release 2.0. Each container reads its two
adjacent samples once per basic frame, one from each bank in the same cycle,
issued in read-frame cycle ``first(k)``. The first words stay distinct at 16,
so each container keeps a separate read issue slot. All samples of one
receive basic frame go to the bank of that frame's index bit, so each bank
takes the writes of every second frame.

===================================== ====== ======
per port                              12     16
===================================== ====== ======
reads per 32-cycle basic frame        24     32
reads per cycle and bank              0.375  0.5
writes per cycle and bank, on average 0.1875 0.25
read issue slots per basic frame      12     16
===================================== ====== ======

The latency stays at 11 cycles beyond the programmed delay, against a limit
of 12. The pipeline already waits two cycles for the last word of a
three-word container (see Pipeline and latency), so the added three-word
containers need no further stage. The usable delay of 64 to 4,028 steps
holds as well, because ``last(k) - first(k)`` is 1 or 2 for all 16 containers.

Held entries at 16
~~~~~~~~~~~~~~~~~~

Each port holds 16 entries of 17 bits, 1,088 flops for the four ports
against 816 at 12. The fixed slot of container ``k`` stays at east word
``first(k) - 6``, four cycles before its pointer stage 0. At 16 the slots are
east words 28, 29, 31, 1, 3 and so on up to 24 (listed below). Containers 0
and 1, and 8 and 9, have slots one cycle apart, where at 12 the slots are two
cycles apart throughout.

A swap reload keeps the order of release 2.0. It starts at container 3, the
first whose fixed slot follows the swap cycle, and wraps round to containers
0 to 2. The entry in place ``p`` of that order is read in cycle ``p + 1``
and is ready (holds the new word) from cycle ``p + 5``. Container ``k``
forms its first target after the swap three cycles after its fixed slot, and
the margin is that cycle less the ready cycle. With the east timing running
and cycles counted from the swap cycle, the 16 entries go as follows:

========= ==== ===== ========== ====== ======
container read ready fixed slot target margin
========= ==== ===== ========== ====== ======
3         1    5     1          4      -1
4         2    6     3          6      0
5         3    7     5          8      1
6         4    8     7          10     2
7         5    9     9          12     3
8         6    10    11         14     4
9         7    11    12         15     4
10        8    12    14         17     5
11        9    13    16         19     6
12        10   14    18         21     7
13        11   15    20         23     8
14        12   16    22         25     9
15        13   17    24         27     10
0         14   18    28         31     13
1         15   19    29         32     13
2         16   20    31         34     14
========= ==== ===== ========== ====== ======

At 12 containers the same rules give:

========= ==== ===== ========== ====== ======
container read ready fixed slot target margin
========= ==== ===== ========== ====== ======
3         1    5     2          5      0
4         2    6     4          7      1
5         3    7     6          9      2
6         4    8     8          11     3
7         5    9     10         13     4
8         6    10    12         15     5
9         7    11    14         17     6
10        8    12    16         19     7
11        9    13    18         21     8
0         10   14    28         31     17
1         11   15    30         33     18
2         12   16    32         35     19
========= ==== ===== ========== ====== ======

Container 2's fixed slot at 12 falls on the swap cycle itself, so it takes
the new half at its slot of the next frame (cycle 32). Containers 0 to 2
take the new half from the next frame at either count, as in release 1.x.

At 16, container 3 forms its target in cycle 4, while its new entry is still
in the map capture register. The held entry loads it at the end of that
cycle, so container 3 would use the old half for one frame (design review,
R25). The target therefore takes the capture register's word whenever the
reload returns the entry of the container that forms its target in the same
cycle. Under MBIST (``mbist_clear`` or ``mbist_block``) the forwarded word is
0, as the held entry loads 0. The RTL derives the tightest margin from the
count and generates the forwarding only where it is -1. At 12 the tightest
margin is 0 and release 2.0's netlist is unchanged. Elaboration stops if a
count would give a margin below -1, which no count from 12 to 16 does.

When the swap was requested while the east timing was stopped, the swap comes
in the east start cycle and the reload runs in the same cycles. Containers 3
to 15 form a target for frame 0 (container 3 through the forwarding), but the
first frame after a start never opens, so their first open target comes 32
cycles later, with 32 cycles more margin. Containers 0 to 2 go as in the
running case.

After a core reset the reload reads entry by entry from cycle 0 after the
release, in the same order, and the entry in place ``p`` is ready from cycle
``p + 4``. The reload ends in cycle ``N + 3`` and map accesses start in cycle
``N + 4``, which is cycle 16 at 12 containers and cycle 20 at 16. The east
timing is stopped after a core reset, so no target is formed during this
reload.

The RTL's held-entry check (see Simulation checks) starts ``N + 8`` cycles
after a core reset or a swap, 24 at 16, five cycles after the reload's last
entry is ready at either count. Its earlier fixed start of 20 cycles left a
single cycle at 16. At 16 the plant ``no_reload_forward`` is caught by the
reload check in the bench's swap test, and ``guard_cast_4_bits`` (design
review, R24) by the bench's workload test.

Size, outline and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout figures of this subsection are from the first placement at 16,
made with the layout scripts of 6edd3e8 from a netlist that did not yet hold
the R25 forwarding. The final layout's utilization and placed instance count
are given in the targets table of the project README.

Synthesis of the RTL with the forwarding gives 33,328 cells and 9,369 flops
at 16, against 29,259 and 8,721 at 12. The count adds 272 held-entry flops (1,088 against 816) and 256
pointer flops (1,024 against 768).

We size the core from the placed cell area, as for release 2.0. At about
0.97 mm2 of standard cells beside the 1.407 mm2 of macros, 52% utilization
needs a core of about 4.57 mm2. The die must be 1.57 to 1.63 times as wide as
it is tall and at most 5.2 mm2, at 50 to 54% utilization. With release 2.0's
ring margins a 5.2 mm2 die holds a core of about 4.72 mm2, where 0.97 mm2 of
cells come to 50.3%, so the usable range under the cap is about 50.3 to 54%.

======== ============================== ===========
outline  size (um)                      area (mm2)
======== ============================== ===========
core     2,789.28 x 1,640.52            4.576
die      2,840.16 x 1,776.60 (1.599:1)  5.046
======== ============================== ===========

The core is 5,811 sites by 434 rows. We keep release 2.0's ring margins
(25.44 um west and east, 68.04 um south and north), its rows, macro
orientations and pin edges, and its settings for the south band (56 um),
channel B (200 um) and the bank gap (70 um). The 14 added rows go to channel
A, where the port logic that grows with the count is placed. The 82 um of
added width goes to the west column, the bank1-to-map gap and the east column.
The floorplan rounds each setting to the row grid, the strap clearance and
the gcell grid as before, and its report at the first placement gave these
sizes:

===================== ==================== ====================
space (um)            release 2.0          LDC16
===================== ==================== ====================
channel A             332.11 (set to 331)  385.03 (set to 383.92)
north band            109.09               109.09
west column           132.48 (set to 130)  154.08 (set to 154)
bank gap              74.35 (set to 70)    72.43 (set to 70)
bank1-to-map gap      196.75 (set to 195)  234.67 (set to 224)
east column           148.16               172.64
===================== ==================== ====================

The first placement and its routed layout gave these figures, all from the
layout flow's reports:

======================================= ==========================================
figure                                  first placement at 16
======================================= ==========================================
design area after global placement      2,225,574 um2 (48.6%)
utilization of the first routed layout  52.2% (0.980 mm2 of cells and 1.407 mm2 of
                                        macros over 4.576 mm2)
global-route overflow                   0 (Metal2 20.7%, Metal3 26.9%, Metal4
                                        12.9%, Metal5 14.9%, tightest gcell 86%)
setup after global-route repair         +0.970 ns
routed layout                           0 DRC violations, func setup +0.809 ns
                                        (slow), hold +0.098 ns (fast)
longest scan hop                        290 um with 36 um tiles
======================================= ==========================================

Two settings of LDC16's layout differ from release 2.0's and came after this
placement. The scan chains are stitched in tiles of 40 um, which kept the
longest hop at 170 um on the first placement's flop positions (design review, R29).
Each clock gate whose registers spread beyond 100 um is split after global
placement into a copy per group of its registers, placed at the group's
centroid (design review, R30).
