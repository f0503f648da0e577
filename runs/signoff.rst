Whole sign-off runs
===================

Release layout
--------------

Each run below is ``make signoff`` from a fresh clone of the commit named,
with an empty build folder: synthesis, the layout flow to the final GDS, the
whole ``signoff run signoff/ldc.toml`` (four modes, three corners), then the
project's own checks of the final layout. The layout is deterministic with
the thread count pinned: the runs of df68134 and of the route-21 trial gave
the same final DEF and netlist byte for byte.

=================== ========================== ===========================
check               df68134 (route-21)         2a3f2b7 (release layout)
=================== ========================== ===========================
checks passed       26                         27
electrical          fail: rst_reg_n meets a    pass (37 of 37)
                    flop with no buffer
goals               fail: pending row on the   fail: pending row on the
                    met die aspect             met die aspect
record              fail: pending row; 18      fail: pending row; 18
                    figures written            figures written (committed)
mutants             open (tool row), 24 of 30  open (tool row), 24 of 30
mutant proofs       pass (hold_addr, realign)  pass (hold_addr, realign)
layout limits       pass                       pass
floorplan, chains   pass                       pass
IR at MBIST load    not reached                pass, 0.882% at 1.25 times
netlist simulations not reached                all pass (five runs and the SRAM pin patterns with six faults)
=================== ========================== ===========================

Every check of the layout passed in the 2a3f2b7 run. The two failures are
pending rows that the run itself made stale: the reshaped outline met
``die_aspect`` (1.6001), and the run wrote the record that the ``record`` row
waited for. The rows were removed in the next commit. The electrical failure
of df68134 was a repair that had hung the second reset stage of ``clk_reg``
on the ``rst_reg_n`` net beside its port buffer; the ECO stage now moves such
loads back behind the buffer, which it did once in the 2a3f2b7 run. Every own
check of that run passed; its closing line read OWN CHECKS FAIL only because
the recipe counted the sign-off verdict into it.

Figures of the 2a3f2b7 run (runs/signoff.csv holds the recorded ones)::

    setup_slack_ns=0.850 hold_slack_ns=0.114 power_mw=93.29 ir_drop_pct=0.551
    die_aspect=1.6001 die_area_um2=4.754e+06 utilisation_pct=51.91
    placed_cells=44999 router_violations=0 drc_violations=0 clock_skew_ns=0.323
    clock_slew_ps=54.9 lines_percent=97.96 branches_percent=97.48 mutants_percent=80

The flow's own final report on the same layout read setup +0.849 ns and hold
+0.373 ns at the slow corner and +0.111 ns at the fast corner, against
sign-off's +0.850, +0.373 and +0.114 ns.

The release runs, both ``make signoff`` from fresh clones of commit 922f294
(release 1.0) with empty build folders, rebuilt the same layout:

========================== =============================================
run                        verdict
========================== =============================================
``make signoff``           SIGNOFF OPEN: 29 passed, open: mutants (the
                           ``tool:`` row); OWN CHECKS PASS
``make signoff`` with      SIGNOFF FAIL: 29 passed, failed: mutants,
``SIGNOFF_ARGS=--release`` since a release run allows no open row; every
                           own check passed (its closing line counted the
                           sign-off verdict in, as the recipe then did)
========================== =============================================

The record check passed in both against the committed runs/signoff.csv. The
only item short of its bar is the all-modules mutant bar: 24 of 30 caught,
two more shown equivalent by the project's proofs, which the command's own
proof left undecided. The design is therefore not signed off by the command
(SIGNOFF OPEN, not SIGNOFF PASS).

Earlier layouts
---------------

``signoff run signoff/ldc.toml`` was run whole, in all four modes and at the
three corners, on three routed layouts. Each ran from a clean checkout of the
commit named, with the layout's DEF, GDS and synthesized netlist copied in.

======================= =============== =============== ===============
check                   route-2         route-3         route-4
======================= =============== =============== ===============
design, bench           pass            pass            pass
size, structure, equiv  pass            pass            pass
rtl                     pass (7 of 7)   stopped         pass (7 of 7)
gatesim                 pass (22)       pass (22)       pass (22)
coverage                pass            pass            pass
mutants                 fail, 23 of 30  stopped         open, 22 of 30
crossings               fail (2 items)  fail (2 items)  pass (15 of 15)
placement, grid         pass            pass            pass
antenna                 pass            pass            pass
routing, macros         pass            pass            pass
power, ir               pass (0.52%)    pass (0.49%)    pass (0.52%)
lvs                     pass (11)       stopped         pass (11 of 11)
slack                   fail (6 items)  pass (78 of 78) pass (78 of 78)
electrical              fail (4 items)  pass (37 of 37) pass (37 of 37)
clocks, sdc             pass            stopped         pass
constrained, exceptions pass            stopped         pass
drc                     stopped         stopped         pass (3 of 3)
goals                   not reached     not reached     pass
record                  not reached     not reached     error: no row
======================= =============== =============== ===============

The route-2 run was made at commit b382133, route-3 at 4877162 and route-4 at
6807470 (route-4's layout comes from the flow of 9a0e087). "Stopped" marks a
check still running, on the kit's extra DRC rules, when the run was stopped
to free the machine for the next layout.

Route-4 is the first whole run that passed every check but two::

    SIGNOFF FAIL ldc (not signed off): 28 passed; failed: record; open: mutants;
      not applicable: frozen, rebuilt, levels, faults
    ERROR record  error run: runs/signoff.csv has no row for ldc: run once with
      --record, and commit it
    figures: setup_slack_ns=0.333 hold_slack_ns=0.100 power_mw=83.09
      ir_drop_pct=0.521 clock_skew_ns=0.325 utilisation_pct=51.71
      placed_cells=43322 router_violations=0 clock_slew_ps=53.5

The record check needs runs/signoff.csv, which only a whole run with
``--record`` writes; the route-4 run ended too late in the session for another
whole run, so the record stays open. The mutant bar is open as function.rst
describes.

The route-4 DRC ran the kit's main rules. Its back-end deck also marked 2,070
Metal2 spacing (M2.b) pairs along y = 888.8 um, where the banks of rows 1 and
2 abut: each macro's edge Metal2 lies 0.03 um inside its outline, so abutted
macros leave 0.06 um. Sign-off counts these as inside the kit's macros, which
it treats as black boxes, so the check passes, but a chip-level DRC that reads
the macros' own GDS would see them. A gap of two site rows between rows 1 and 2
routed clean in a trial run (route-5, not committed, not signed off); it is
the first item for the next layout.

Route-2, the lines that failed::

    FAIL  slack        72 of 78 items passed
      fail hold/shift/slow_1p08V_125C: -2.4976 ns, u_regif.req_level/Q to
           u_regif.u_req_sync.sync_stage1/D; 55 of 16136 endpoints miss
    FAIL  electrical   33 of 37 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst 2.516 ns (at most 2.507)
    FAIL  crossings    13 of 15 items passed
      fail reset/rst_reg_n: stage 1 of 2 (u_rst_reg.rst_stage1) must feed one
           flip-flop of its own clock and nothing else, and feeds
           scan_lockup_2_1, u_rst_reg.rst_stage2

The shift-mode hold came from the clk_reg tree being 1.9 ns shorter than
clk_core's while one source drives both in scan; route-3 delayed the clk_reg
and tck roots to match, and slack and electrical passed in every mode and
corner. The crossing failure came from the scan order putting a lockup latch
or another flop after a synchronizer's first stage; route-4 keeps each
synchronizer's two stages adjacent, and crossings passed. The chain ports
were also moved onto clk_core in every mode, since the chains start and end
on clk_core flops, which removed two unlisted capture-mode crossings.

The runs of route-2 and route-3 used the kit's extra DRC rules, which ran
single-threaded for over 45 minutes on this die; they were stopped. The
configuration now runs the kit's main rules, as a release of a block over
10,000 cells does, and route-4's whole run, DRC included, took 2,360 s.

Release 1.1
-----------

Both release runs were made on one build: ``make signoff`` from a fresh
clone of commit e141076 (release 1.1) with an empty build folder
(``/work/rel11``), and ``signoff run signoff/ldc.toml --release -j 5`` on the
same build once the layout was written. The flow rebuilt release 1.0's final
DEF byte for byte, with no global-route overflow before detailed routing.

========================== =============================================
run                        verdict
========================== =============================================
``make signoff``           SIGNOFF OPEN: 29 passed, open: mutants;
                           OWN CHECKS PASS
``signoff run --release``  SIGNOFF FAIL: 29 passed, failed: mutants
========================== =============================================

``make signoff`` took 62.5 minutes in all, the release run 40 minutes
beside it. The record check passed against the committed
runs/signoff.csv. The mutant bar is the only item short::

    OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
          equivalent, 1 set aside)
    SIGNOFF OPEN ldc (not signed off): 29 passed; open: mutants; not
      applicable: frozen, rebuilt, levels, faults

Its survivors (3, 7, 8, 19 and 21) and why no test at the pins sees them are
in the pending row and in the function record. The design is therefore not
signed off (SIGNOFF OPEN, not SIGNOFF PASS).

Figures of the ``make signoff`` run::

    setup_slack_ns=0.850 hold_slack_ns=0.114 power_mw=93.29 ir_drop_pct=0.551
    die_aspect=1.6001 die_area_um2=4.754e+06 utilisation_pct=51.91
    placed_cells=44999 router_violations=0 drc_violations=0 clock_skew_ns=0.323
    clock_slew_ps=54.9 lines_percent=98.49 branches_percent=98.11
    mutants_percent=83.33 control_mutants_percent=100

The own checks of the same run:

=================== ===================================================
check               result
=================== ===================================================
layout limits       pass: hold buffers 1.99% of cell area; macro clock
                    advance 1.078 to 1.234 ns slow, 0.410 to 0.466 ns
                    fast
floorplan, chains   pass: utilization 51.9%, 8 chains of 953 and 954
                    flops, 6 lockups, longest hop 190 um
IR at both loads    pass: 0.882% VDD and 0.878% VSS at 1.25 times the
                    MBIST load, 0.721% and 0.717% at 1.25 times traffic;
                    each rail's four tap currents add up to its current
netlist simulations pass: scan, capture, four-state reset, TAP, MBIST
                    and the SRAM pin patterns with six planted faults
=================== ===================================================

The clone was brought to commit 56a54ce (documents and hand-off scripts
only) while the last of the SRAM pin fault runs was still going, and
``make handoff -j2`` and ``make integration-tables`` then ran on the same
build; the hand-off record gives their results.

Releases 1.2 and 1.3
--------------------

Both releases were signed off from fresh clones of commit dda46c3 with one
empty build folder (``/var/cache/pieris-ldc/relF``): ``make signoff
SIGNOFF_ARGS=--record`` (release 1.3) built synthesis, the base layout, the
ECO and the release 1.3 netlist and ran the whole sign-off, and ``make
signoff RELEASE=1.2 SIGNOFF_ARGS=--record`` ran release 1.2's whole sign-off
beside it once the ECO had started. Both rebuilt the layouts of the first
base (``build/flow12``) byte for byte, the final DEF of each release
included. The recorded figures are committed in ``runs/signoff.csv``, under
``ldc`` (release 1.3) and ``ldc_1_2`` (release 1.2).

========================== ============================================== ==============================================
check                      release 1.2 (``ldc_1_2``)                      release 1.3 (``ldc``)
========================== ============================================== ==============================================
verdict                    SIGNOFF OPEN: 28 passed, open: mutants         SIGNOFF OPEN: 29 passed, open: mutants
frozen                     not applicable                                 pass (7 of 7): cells added, removed, resized
                                                                          and moved 0, nets rerouted 134
equiv, rtl                 pass, pass                                     pass (against the release 1.3 netlist), pass
mutants                    25 of 30 (open), control 20 of 20              25 of 30 (open), control 20 of 20
record                     not applicable: 18 figures written             not applicable: 18 figures written
========================== ============================================== ==============================================

Figures of the two runs::

    release 1.2: setup_slack_ns=1.161 hold_slack_ns=0.123 power_mw=94.13 ir_drop_pct=0.564
                 utilisation_pct=52.19 placed_cells=45637 router_violations=0 drc_violations=0
                 clock_skew_ns=0.299 lines_percent=98.50 branches_percent=98.13
    release 1.3: setup_slack_ns=0.557 hold_slack_ns=0.123 power_mw=94.14 ir_drop_pct=0.564
                 utilisation_pct=52.19 placed_cells=45637 router_violations=0 drc_violations=0
                 clock_skew_ns=0.302 lines_percent=98.50 branches_percent=98.13

The own checks of the two releases first ran together on the one build and
overwrote each other's netlist-simulation and IR folders; they were stopped,
and in stopping them a race of the two makes' content stamps started the base
layout again from the floorplan. That rebuild (``make final`` for both
releases) gave both final DEFs byte for byte again. The own checks were then
run one release after the other with folders per release, at commit cb79eb9,
whose only changes from dda46c3 are in the own checks (per-release folders,
spare flops left off the chain trace, the release define in the IR activity
runs) and the documents:

=================== ================================================ ================================================
check               release 1.2                                      release 1.3
=================== ================================================ ================================================
layout limits       pass: hold buffers 2.21%; macro advance 1.129 to pass: hold buffers 2.21%; macro advance 1.135 to
                    1.268 ns slow, 0.441 to 0.493 ns fast            1.274 ns slow, 0.443 to 0.495 ns fast
floorplan, chains   pass: utilization 52.2%, chains of 953 and 954   pass: utilization 52.2%, chains of 953 and 954
                    flops, longest hop 183 um                        flops, longest hop 183 um
spares              pass: 1.57%, within 110.5 um of every flop       pass: 1.57%, 41 used, free ones within 110.5 um
                    (median 42.9, 99% 91.7)                          (median 43.1, 99% 91.8)
saturation bench    pass                                             pass
ECO record          not applicable                                   pass: no component, pin, die or supply changed
IR at both loads    pass: 0.875% VDD, 0.872% VSS at 1.25 times       pass: 0.876% VDD, 0.872% VSS at 1.25 times
                    MBIST; 0.721%, 0.714% at 1.25 times traffic      MBIST; 0.721%, 0.714% at 1.25 times traffic
netlist simulations pass: scan, capture, four-state reset, TAP       pass: scan, capture, four-state reset, TAP
                    (IDCODE 0x14C44001), MBIST, SRAM pins            (IDCODE 0x24C44001), MBIST, SRAM pins
verdict             OWN CHECKS PASS                                  OWN CHECKS PASS
=================== ================================================ ================================================

``make handoff`` passed on release 1.3's layout (hand-off record, section
Release 1.3); release 1.2's views were not built.

Release 1.4
-----------

Release 1.4 is release 1.3's layout signed off again with the capture mode
timing ``scan_en`` and the long-counter bench. From a fresh clone of commit
82a5de2 with an empty build folder (``/var/cache/pieris-ldc/rel14``), the
layout was built first (``make`` of release 1.3's final DEF, GDS, netlist,
extraction and netlist for equivalence, started at commit 2e5cfe3, whose
layout inputs are those of 82a5de2), then ``make signoff
SIGNOFF_ARGS=--record`` ran the whole sign-off and the own checks on it. The
final DEF and netlist of release 1.3 and of the base equal those of the
release build of commit dda46c3 (``relF``) byte for byte, and so does the
release 1.3 netlist of synthesis; the GDS files differ only in their time
stamps. The recorded figures are committed in ``runs/signoff.csv`` under
``ldc``: against dda46c3, 7,675 more timed endpoints (104,699, the 7,627 scan
flop enables and 48 clock gate test enables that ``scan_en`` now reaches in
capture) and one exception fewer (19, the case analysis that capture no
longer sets); every other figure is unchanged.

========================== ==============================================
run                        verdict
========================== ==============================================
``make signoff             SIGNOFF OPEN: 29 passed, open: mutants (25 of
SIGNOFF_ARGS=--record``    30 against 26, the ``tool:`` row); frozen pass
(82a5de2)                  (7 of 7, cells added, removed, resized and
                           moved 0, nets rerouted 134); record not
                           applicable (18 figures written)
own checks (same make)     OWN CHECKS PASS
``signoff run              SIGNOFF FAIL: 30 passed, failed: mutants (25
signoff/ldc.toml           of 30 against 26; a release counts no pending
--release`` (a2982e6)      row); record pass (20 of 20, every figure
                           within 2% of the row above)
========================== ==============================================

Figures of the run::

    setup_slack_ns=0.557 hold_slack_ns=0.123 power_mw=94.14 ir_drop_pct=0.564
    utilisation_pct=52.19 placed_cells=45637 router_violations=0 drc_violations=0
    clock_skew_ns=0.302 lines_percent=98.50 branches_percent=98.13
    mutants_percent=83.33 (25 of 30) control_mutants_percent=100 (20 of 20)
    capture mode: setup 2.300 ns slow, hold 0.284 ns slow and 0.123 ns fast

The own checks of the same run:

=================== ================================================================
check               release 1.4 (release 1.3's layout)
=================== ================================================================
layout limits       pass: hold buffers 2.21%; macro advance 1.135 to 1.274 ns slow,
                    0.443 to 0.495 ns fast
floorplan, chains   pass: utilization 52.2%, 7,627 scan flops on 8 chains, longest
                    hop 183 um
spares              pass: 1.57%, 41 used, free ones within 110.5 um of every flop
                    (median 43.1, 99% 91.8)
saturation bench    pass
long-counter bench  pass (both preloads made, every numbering word of the four
                    preloaded hyperframes checked on every port)
mutant proofs       pass: 3 (under the interface's clock ratio) and 7, on the run's
                    mutant list
scan enable paths   pass: 7,627 of 7,627 scan flop enables, setup +12.491 ns slow,
                    hold +0.171 ns fast; 48 of 48 clock gates, +17.152 ns and
                    +0.948 ns
ECO record          pass: base layers, pins and outline unchanged
IR at both loads    pass: 0.876% VDD, 0.872% VSS at 1.25 times MBIST; 0.721%,
                    0.714% at 1.25 times traffic
netlist simulations pass: scan, capture, four-state reset, TAP (IDCODE 0x24C44001),
                    MBIST, SRAM pins with six planted faults
verdict             OWN CHECKS PASS
=================== ================================================================

Release 1.2's configuration takes the same constraints. Its layout was not
signed off again as a whole; ``signoff run signoff/ldc_1_2.toml --only
parasitics,slack,sdc,constrained,exceptions`` on its final DEF (commit
2e5cfe3's constraints, the release build's layout) passed every item: setup
+1.161 ns, hold +0.123 ns, 104,699 timed endpoints. Its scan enable paths
read +12.493 ns setup and +0.173 ns hold (``runs/scan_enable.rst``), so its
row in ``signoff/pending`` names only the mutant bar.

Release 1.4's column of the targets table, as it stood in the README before
the table kept release 2.0 and LDC16 alone:

=============================================== ===========================================
target                                          release 1.4 (release 1.3's layout)
=============================================== ===========================================
sign-off verdict                                SIGNOFF OPEN (29 passed, open: mutants,
                                                ``tool:`` row)
power, sign-off check at the workload           94.14 mW
power, own analysis at the workload             76.97 mW
power under MBIST, own analysis                 101.65 mW (macros access by access,
                                                commit 08fe6aa)
throughput, latency                             100%, 11 cycles
setup, hold                                     +0.557 ns, +0.123 ns
scan enable in capture mode                     setup +12.491 ns, hold +0.171 ns
outline, utilization                            2,758.08 x 1,723.68 um, 52.2%
static IR drop, sign-off at the workload        0.564%
static IR drop at 1.25 times the MBIST and      MBIST 0.888% VDD, 0.883% VSS; traffic
traffic loads, own check                        0.721%, 0.714% (commit 08fe6aa)
hold buffers                                    2.21%
scan                                            953 and 954 flops, longest hop 183 um
spares                                          996 cells, 1.57%, worst 111 um
revision change                                 Metal1 to Metal3, Via1, Via2
revision (``LDC_ID``, IDCODE)                   4C44_0101, 0x24C44001
global-route overflow before detailed routing   5 tracks on 5 edges
DRC and LVS                                     clean
placed instances                                45,637
coverage, lines and branches                    98.50% / 98.13%
mutants, all modules and control                25 of 30 (open), 20 of 20
=============================================== ===========================================

Release 2.0
-----------

Release 2.0 is a new base layout from its own RTL and flow. From a fresh clone
of commit 2999d7a with an empty build folder (``/var/cache/pieris-ldc/rel20``),
``make signoff SIGNOFF_ARGS=--record`` built the layout. Its first sign-off run,
stopped once this was seen, failed the parasitics check at every corner on the
12 revision bit nets, whose
drawn wiring the final DEF had listed as special wiring, which extraction does
not read for a signal net. The final DEF now lists that wiring under NETS
(commit 19ba7af, ``flow_2_0/def_signal_wiring.py``; the shapes and the GDS
are the same), and ``make signoff SIGNOFF_ARGS=--record`` ran again on the same
build at 19ba7af: only the final DEF, the extraction and what follows were made
again.

========================== ==============================================
run                        verdict
========================== ==============================================
``make signoff             SIGNOFF PASS: 29 passed; frozen, rebuilt,
SIGNOFF_ARGS=--record``    levels, faults and record not applicable (18
(19ba7af)                  figures written)
own checks (same make)     OWN CHECKS FAIL on the capture netlist bench and
                           the SRAM pin patterns (below); every other own
                           check passed
``signoff run              SIGNOFF PASS: 30 passed; frozen, rebuilt,
signoff/ldc_2_0.toml       levels and faults not applicable; record pass
--release`` (19ba7af)      (20 of 20, every figure within 2% of the row
                           above)
========================== ==============================================

Figures of the run::

    setup_slack_ns=0.813 hold_slack_ns=0.111 power_mw=38.66 ir_drop_pct=0.271
    utilisation_pct=53.44 placed_cells=44813 cell_area_um2=889851
    lines_percent=99.14 branches_percent=98.23
    mutants_percent=86.67 (26 of 30) control_mutants_percent=90 (18 of 20)
    capture mode: setup 2.283 ns slow, hold 0.111 ns fast
    goal power_mw at most 65.9: pass

The own checks of the same run:

=================== ================================================================
check               release 2.0
=================== ================================================================
layout limits       pass: hold buffers 3.20%; macro advance 1.083 to 1.243 ns slow,
                    0.481 to 0.542 ns fast
floorplan, chains   pass: utilization 53.4% (50 to 54%), 8,595 scan flops on 8
                    chains of 1,074 and 1,075, 8 lockups, longest hop 184 um
spares              pass: 1,266 cells, 1.55%, every flop within 87.7 um of a free
                    spare (median 35.6, 99% 72.2)
saturation bench    pass
long-counter bench  pass
bench defines       pass
mutant proofs       pass: 27 (realign), on the run's mutant list
scan enable paths   pass: 8,595 of 8,595 scan flop enables, setup +15.063 ns slow,
                    hold +0.232 ns fast; 287 of 287 clock gate test enables,
                    +11.767 ns and +2.016 ns
IR at both loads    pass: 0.739% VDD, 0.727% VSS at 1.25 times MBIST (82.68 mW);
                    0.561%, 0.554% at 1.25 times traffic (48.14 mW)
power breakdown     pass: 48.137 mW at the workload, within 53.9 mW
revision trial      pass: 6 bits changed, Via2 alone differs (12 shapes), 3,499
                    clock nets keep their wires
netlist simulations xprop, TAP, MBIST, scan pass; capture failed (18 flops behind
                    the clk_reg read data gate); SRAM pins failed to generate
verdict             OWN CHECKS FAIL
=================== ================================================================

Both failures were in our own benches, not in the layout. The capture bench
pulsed only ``clk_core``, as it could while every clock gate was on that
clock; release 2.0 has gates on ``clk_reg`` too, so their flops missed the
capture edge. The bench now pulses all three clocks, as the tester's one
source does (commit 1e4e41c). The SRAM pattern generator asked a deselected
map for WEN or REN high, which release 2.0's enables at rest rule out; it now
takes ``--enables-follow-select`` for release 2.0 (commits 5f739bb and bf04e53). On the same build, at commit 1701b08, ``make
netsim sim-sram-pins`` then passed: xprop, TAP (IDCODE 0x34C44001), MBIST,
scan and capture (4 rounds, 9,025 gated flops held against a different D,
6,660 loaded), and the SRAM pins (83 patterns, 30,208 read bits, each of the
six planted stuck pins caught in its own macro alone). Every own check of
release 2.0 has so passed on its release build; the own checks were not run
again as a whole.

LDC16 and release 2.0 with the count-following bench
----------------------------------------------------

LDC16 was signed off from a fresh clone of commit bc3d65b with an empty build
folder (``/var/cache/pieris-ldc/rel16``), and release 2.0 was run again from
a fresh clone of commit 7a0adc9, whose bench follows the container count and
whose layout scripts release 2.0 reads from ``flow/`` (``.../rel20b``).

========================================== ==========================================
run                                        verdict
========================================== ==========================================
LDC16, ``make signoff RELEASE=16``         SIGNOFF PASS: 29 passed; frozen, rebuilt,
with ``SIGNOFF_ARGS=--record``             levels, faults and record not applicable.
                                           OWN CHECKS PASS
LDC16, ``signoff run signoff/ldc16.toml``  SIGNOFF PASS: 30 passed (record among
with ``--release`` on the same build       them: 20 of 20 figures within 2%); frozen,
                                           rebuilt, levels and faults not applicable
release 2.0, ``make signoff`` at 7a0adc9   SIGNOFF PASS: 30 passed (record among
                                           them). OWN CHECKS PASS. Final DEF and
                                           netlist equal to the release build's
========================================== ==========================================

LDC16's recording run gave setup +0.987 ns (func and mbist, slow), hold
+0.112 ns (shift and capture, fast), 33,316 synthesized cells, a die of
5.046 mm2 at 1.599:1 (goals at most 5.2 mm2 and 1.57 to 1.63), 0.981 mm2 of
cells, power 52.42 mW at the workload, IR 0.427% VDD and 0.396% VSS (limit
1.6%), coverage 99.14% of lines and 98.25% of branches, mutants 26 of 30 and
18 of 20. DRC ran the kit's 590 rules with nothing found, and LVS compared
619,209 instances, 50,890 nets and 320 ports.

Its own checks:

=================== ================================================================
check               LDC16
=================== ================================================================
layout limits       pass: hold buffers 2.92%; macro advance 1.088 to 1.260 ns slow,
                    0.413 to 0.477 ns fast
floorplan, chains   pass: utilization 52.2% (50 to 54%), 9,243 scan flops on 8
                    chains of 1,155 and 1,156, 8 lockups, longest hop 181 um
spares              pass: 1,407 cells, 1.56%, every flop within 85.7 um of a free
                    spare (median 34.8, 99% 72.2)
saturation bench    pass
long-counter bench  pass
bench defines       pass (12 cases)
mutant proofs       pass: realign, on the run's mutant list
scan enable paths   pass: 9,243 of 9,243 scan flop enables, setup +14.039 ns slow,
                    hold +0.396 ns fast; 760 of 760 clock gate test enables,
                    +13.370 ns and +1.506 ns
IR at both loads    pass: 0.807% VDD, 0.777% VSS at 1.25 times MBIST (84.86 mW);
                    0.794%, 0.761% at 1.25 times traffic (62.94 mW)
revision trial      pass: 6 bits changed, Via2 alone differs, 4,181 clock nets keep
                    their wires
netlist flops       pass: every count-dependent register group matches 16 containers
gate distance       pass: every register within 400 um of its gate (worst 377.5 um)
R22, R23 benches    pass: core reset inside MBIST on the RTL; TAP data register held
                    through scan shift on the RTL and the final netlist
netlist simulations xprop, TAP (IDCODE 0x04C16001), MBIST, scan, capture pass; SRAM
                    pins pass, each of six planted stuck pins caught in its own macro
verdict             OWN CHECKS PASS
=================== ================================================================

Release 2.0's own checks at 7a0adc9 passed the same list, on a layout equal
byte for byte to the release build's, and the new ones:
netlist flops at 12 containers, gate distance within the default 1,200 um
(worst 1,153.6 um), and the R22 and R23 benches. This closes the own checks
of release 2.0 that were not run again as a whole after its release run.

Release 2.0 and LDC16 at one commit
-----------------------------------

Both releases were signed off again from fresh clones of commit 906fa86, each
with an empty build folder (``/var/cache/pieris-ldc/fin20`` and ``.../fin16``),
running side by side: ``make signoff SIGNOFF_ARGS=--record`` (``RELEASE=16``
for LDC16) with its own checks, then ``signoff run CONFIG --release`` on the
same build, on its own ``--out``. The commit holds the MBIST bench's run with
every macro failing, the placed-equivalence fold and its plants in the own
checks, and no change to the RTL or the layout.

========================================== ===================================== =====================================
run                                        release 2.0                           LDC16
========================================== ===================================== =====================================
``make signoff ... SIGNOFF_ARGS=--record`` SIGNOFF PASS: 29 passed; frozen,      SIGNOFF PASS: 29 passed; frozen,
                                           rebuilt, levels, faults and record    rebuilt, levels, faults and record
                                           not applicable                        not applicable
own checks (same make)                     OWN CHECKS PASS                       OWN CHECKS PASS
``signoff run ... --release``              SIGNOFF PASS: 30 passed, record 20    SIGNOFF PASS: 30 passed, record 20
                                           of 20 within 2%                       of 20 within 2%
final DEF, sha256                          5a6ff1af712d, equal to the release    4ead973837d1, equal to the release
                                           build's                               build's
final netlist, sha256                      1f1766925ece, equal                   75a7e499c452, equal
========================================== ===================================== =====================================

Figures of the recording runs, equal to those of the release builds but for
the RTL simulation time::

    release 2.0: setup_slack_ns=0.813 hold_slack_ns=0.111 power_mw=38.66 ir_drop_pct=0.271
      utilisation_pct=53.44 placed_cells=44813 lines_percent=99.14 branches_percent=98.23
      mutants_percent=86.67 (26 of 30) control_mutants_percent=90 (18 of 20)
    LDC16: setup_slack_ns=0.987 hold_slack_ns=0.112 power_mw=52.42 ir_drop_pct=0.427
      utilisation_pct=52.20 placed_cells=49950 lines_percent=99.14 branches_percent=98.25
      mutants_percent=86.67 (26 of 30) control_mutants_percent=90 (18 of 20)

The own checks gave the figures of the release builds' runs (tables above),
and the new ones passed: the MBIST netlist bench with a stuck cell in every
macro and then a clean run (every collar cleared), and the placed equivalence
(release 2.0: nothing to fold, EQUIVALENT; LDC16: 441 copies folded,
EQUIVALENT, and both plants failing it).

Releases 1.4 and 1.2 were built again from a fresh clone of commit ef77137,
whose RTL, constraints and layout scripts for them are those of 906fa86, with
``make final RELEASE=1.4`` then ``make final RELEASE=1.2`` (8 threads, 13
minutes together): DEFs de57fdab2407 and d22cffa17531, netlists
03527dccc577 and f53bb4b79c6f, equal to their release builds.

CI (``.ci/run``) passed on a fresh clone of 906fa86 with an empty HOME in
1,310 s (21.8 minutes), beside the two sign-off runs.

The README's figures come from these runs: the sign-off figures from the
recording runs, the power at the workload and under MBIST and the IR drop at
1.25 times each load from ``make ir-mbist`` in the own checks (release 2.0's
48.14 mW also passed ``make power-breakdown`` against 53.9 mW), and the
hold-buffer, scan, spare and scan-enable figures from the layout limits,
floorplan, spare and scan-enable checks of the same runs.

Release 2.0 and LDC16 after the east, register port and MBIST enable repairs
-----------------------------------------------------------------------------

Both releases were laid out again with the repaired RTL (east stop and start,
register port reset), the ``mbist`` mode with the MBIST enable free, and the
flow changes that their layouts needed. Each ran in a clone of its own
(``/work/t20``, ``/work/t16``, build folders under ``/var/cache/pieris-ldc``),
with the runs below in order. A run marked failed was stopped or mended, and
the next one names the change.

================================ ================================================ ================================================
run                              release 2.0                                      LDC16
================================ ================================================ ================================================
first layout (c5772cf)           global route stopped: one Metal3 edge one track  not judged (relaid after the flow changes)
                                 over (``runs/routing.rst``); Metal3 kept 45%
                                 back from 847a162
layout                           0ac437a: 0 overflow, 0 router violations, ECO    0ac437a, then 8883912 for the record
                                 found nothing to change
``make signoff ... --record``    8883912: SIGNOFF PASS, 29 passed                 8883912: parasitics failed on one spare tie net
                                                                                  (pins outside its resistor network), stopped;
                                                                                  final DEF written in touching order from
                                                                                  c9383a0, where the run gave SIGNOFF PASS, 29
                                                                                  passed
own checks (same make)           OWN CHECKS FAIL: SRAM pin patterns stopped on an c9383a0: OWN CHECKS FAIL, gate distance 657.8
                                 antenna diode and on a data net shared by both   um (limit 400): two chain-end flops moved from
                                 banks; generator mended (3428dc6)                their gate; split after the stitching (38c2271,
                                                                                  whose layout failed on two gates with lockup
                                                                                  latches), lockups grouped (cdfe926), routed
                                                                                  repair's mode (276ff59); runs/gates.rst
``make own-checks``              8e95d77, same build: OWN CHECKS PASS
``make signoff ... --record``                                                     276ff59 (placement of cdfe926, routed at 276ff59):
                                                                                  SIGNOFF PASS, 29 passed, and OWN CHECKS PASS
``signoff run ... --release``    ddf6b39, same build: SIGNOFF PASS, 30 passed,    f98d2bd, same build: SIGNOFF PASS, 30 passed,
                                 record 20 of 20                                  record 20 of 20
final DEF, netlist (sha256)      998d057270f1, ccdf4fb0d543; the same from a      28032798ae41, 2979638a3c2c; the same from a
                                 fresh clone of 276ff59 (``make final``)          fresh clone of 9e26fcd (``make final RELEASE=16``)
================================ ================================================ ================================================

Figures of the recording runs::

    release 2.0: setup_slack_ns=0.607 (mbist mode; func 0.907) hold_slack_ns=0.122 power_mw=37.91
      ir_drop_pct=0.281 utilisation_pct=53.71 placed_cells=45582 synth_cells=29212
      lines_percent=99.15 branches_percent=98.43 mutants_percent=86.67 (26 of 30)
      control_mutants_percent=90 (18 of 20), survivors 1, 8, 17, 27; control 90, 92
    LDC16: setup_slack_ns=0.523 (mbist mode; func 0.544) hold_slack_ns=0.090 power_mw=52.72
      ir_drop_pct=0.359 utilisation_pct=52.36 placed_cells=50555 synth_cells=33299
      lines_percent=99.15 branches_percent=98.44 mutants_percent=86.67 (26 of 30)
      control_mutants_percent=90 (18 of 20), survivors 1, 8, 18, 27; control 90, 92

The sign-off's equivalence check of the final netlist against the
synthesized one passed in both with a note that 128 (release 2.0) and 120
(LDC16) of its compare points, the interpolators' sample registers, rest on
20,000 random cycles; the own checks' proof of each placement against the RTL
ended EQUIVALENT.

Release 2.0's own checks at 8e95d77 gave: layout limits pass (hold buffers
4.03% of cell area), utilization 53.7%, eight chains of 1,075 or 1,076 flops
with the longest hop 187 um, spares 1.54% with every flop within 86.6 um of
a free spare, the bench's saturation, long-counter and define checks, the
mutant proofs (``realign_2_0``, ``rx_stamp_2_0``) on the recording run's
mutant list, scan enable paths (setup +14.204 ns, hold +0.144 ns), MBIST
enable paths (1,096 endpoints, 44 macro pins, setup +0.609 ns, hold +0.454
ns), IR at 1.25 times each load (MBIST 81.35 mW at the load, 0.746% on VDD;
traffic 47.36 mW, 0.564%), the power breakdown against 53.9 mW (47.36 mW),
the revision trial (six bits on Via2 alone), 12-container flop counts, gate
distance (worst 838.0 um, limit 1,200 um), the R22 and R23 benches, the
placed equivalence and the netlist simulations (scan, capture, MBIST with
every macro failing and the clean run after it, TAP, x-propagation, SRAM
pins with six faults).

LDC16's own checks at 276ff59 gave: layout limits pass (hold buffers 3.15%),
utilization 52.4%, eight chains of 1,156 or 1,157 flops with the longest hop
181 um, spares 1.56% with every flop within 83.6 um, the mutant proofs, scan
enable paths (setup +12.198 ns, hold +0.257 ns), MBIST enable paths (1,455
endpoints, 44 macro pins, setup +0.525 ns, hold +0.435 ns), IR at 1.25 times
each load (MBIST 85.25 mW at the load, 0.777% on VDD; traffic 63.21 mW), the
revision trial (six bits on Via2 alone), 16-container flop counts, gate
distance (every register within 400 um, the worst 110.2 um), the R22 and R23
benches, the placed equivalence with its two plants, and the netlist
simulations.

Releases 1.4 and 1.2 keep their ``mbist`` mode in
``constraints/release_1/ldc_mbist.sdc``. Built with the free enable (tree of
3f897b0), release 1.2 came out different (DEF 315b92ff5107, netlist
c46adbd3b107); with the kept mode, ``make final RELEASE=1.4`` then
``RELEASE=1.2`` from a fresh clone of 9e26fcd gave DEFs de57fdab2407 and
d22cffa17531 and netlists 03527dccc577 and f53bb4b79c6f, equal to their
release builds; commit c0f43ae gave release 1.2's the same on this machine.

CI (``.ci/run``) passed on a fresh clone of 9e26fcd with an empty HOME in
1,238 s (20.6 minutes), beside the LDC16 and release 2.0 runs, and on a fresh
clone of d3f939a, with these records and the README, in 1,182 s.

Release 1.5
-----------

Release 1.5 is signed off from ``signoff/ldc_1_5.toml``: release 1.4's limits,
the four modes of release 2.0 (``mbist`` with the MBIST enable free), a
``[[crossing]]`` for ``u_regif.core_engaged`` and a ``[frozen]`` table against
release 1.4's final DEF (``runs/eco_1_5.rst``).

=================== ============================================================
run                 release 1.5
=================== ============================================================
first layout        ``make signoff RELEASE=1.5 SIGNOFF_ARGS=--record`` on the
                    plan of 06234cd in the working tree: 29 passed, ``clocks``
                    failed (191.35 ps at the typical corner on the clock pins of
                    one ``clk_reg`` leaf, over 150)
recording run       ``make signoff RELEASE=1.5 SIGNOFF_ARGS=--record`` in a
                    fresh clone of b445813: SIGNOFF PASS, 30 passed
release run         ``signoff run signoff/ldc_1_5.toml --release`` at 4edb67b,
                    on a second fresh build of b445813 with the same DEF and
                    netlist: SIGNOFF PASS, 31 passed, record 20 of 20
release run with    the same at abeded6, whose configuration adds the
the revision's      revision's own targets (``cells_added``, ``cells_removed``,
targets             ``cells_moved``, ``cells_resized`` at most 0): SIGNOFF
                    PASS, 31 passed, goals 9 of 9, record 20 of 20
final DEF, netlist  6ae18f9378ef, b80c19e8df7f (sha256), the same in both clones
=================== ============================================================

Figures of the recording run::

    release 1.5: setup_slack_ns=0.204 (mbist mode; func 0.562) hold_slack_ns=0.112 power_mw=94.19
      ir_drop_pct=0.564 utilisation_pct=52.19 placed_cells=45637 synth_cells=32648
      clock_slew_ps=138.7 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=102
      lines_percent=98.51 branches_percent=98.36 mutants_percent=86.67 (26 of 30)
      control_mutants_percent=100, survivors 6, 7, 19, 21

Release 1.5's own checks (``make own-checks RELEASE=1.5`` at 7a26bb8, on the
second fresh build of b445813, with the recording run's mutant list) gave
OWN CHECKS PASS: layout limits pass (hold buffers 2.21% of cell area),
utilization 52.2%, release 1.2's eight chains of 953 or 954 flops with the
longest hop 183 um, spares 1.57% with every flop within 114.1 um of a free
spare (68 used), the bench's saturation, long-counter and define checks, the
mutant proof of ``realign`` (survivor 6), scan enable paths (setup +12.49 ns,
hold +0.171 ns), MBIST enable paths (286 endpoints, 20 macro pins, setup
+0.205 ns, hold +0.362 ns), the ECO record against release 1.4 (base layers,
pins and outline unchanged), IR at 1.25 times each load (MBIST 101.68 mW at
the load, 0.888% on VDD; traffic 77.00 mW, 0.721%) and the netlist
simulations (x-propagation, TAP, MBIST, scan, capture, SRAM pins).
