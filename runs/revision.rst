Revision change on one mask layer
=================================

Release 2.0 sets each revision bit (the low byte of ``LDC_ID`` and the IDCODE
version, 12 bits) with one Via2. Each bit is a tie-high, a buffer and a
tie-low fixed side by side in one row. The buffer's input and both tie outputs
rise through drawn Via1 and Metal2 stubs, the buffer's stub carries a Metal3
bar over both tie stubs, and one Via2 joins the bar to the chosen tie
(``flow_2_0/revision_ties.tcl``). The metal is the same for either value, so a
change moves Via2 cuts and nothing else. Release 1.3's change, made by the
router, touched Metal1 to Metal3, Via1 and Via2 (``runs/eco_1_3.rst``).

A revision change runs in the layout's own ECO stage (``flow_2_0/eco.tcl``
with ``REVISION_ID`` and ``REVISION_VERSION``, through
``flow_2_0/revision_change.tcl``), which then runs its edits and incremental
global and detailed routing as for any change, and is finished as a flow
variant of its own. ``make revision-trial`` does this on the release's final
database with 0x5A and 0x9, merges the GDS, and compares both layouts:
``checks/gds_xor.py`` XORs the two GDS layer by layer and passes only if Via2
(29/0) alone differs, and ``checks/clock_routes.py`` passes only if every clock
net keeps its pins and wires (nets marked ``USE CLOCK``, and those reached
from them through buffers, inverters and clock gates, since the macro clock
branches are written as ``USE SIGNAL``). It is an own check of ``make
signoff`` for release 2.0. A trial is not a release.

Trials
------

=========================== ============================== ============================== ==============================
item                        small block                    development layout             release 2.0 build
=========================== ============================== ============================== ==============================
layout                      127 instances, stock flow      release 2.0 at 1cf31d6's flow  the release build of 19ba7af
                            with the revision hooks        (``build/flow_2_0r``)          (own check of make signoff)
bits changed                12 (0xA5/6 to 0x5A/9)          6 (0x00/3 to 0x5A/9)           6 (0x00/3 to 0x5A/9)
layers that differ          29/0 only: 24 shapes,          29/0 only: 12 shapes,          29/0 only: 12 shapes,
                            0.8664 um2                     0.4332 um2                     0.4332 um2
clock nets                  6, 195 segments, all the same  3,786 (3,685 ``USE CLOCK``),   3,499 (3,398 ``USE CLOCK``),
                                                           88,600 segments, all the same  85,844 segments, all the same
ECO stage                   (own change script)            0 instances added, 0 nets      0 instances added, 0 nets
                                                           rerouted, 0 router violations  rerouted, 0 router violations
kit DRC of both GDS         only the 8 density rules (no   not run                        not run
                            fill in the small block)
kit LVS                     each layout against its own    not run                        not run
                            netlist passes; the changed
                            layout against the base
                            netlist fails, as it should
=========================== ============================== ============================== ==============================

The small block ran as ``make revision-trial-small`` (5 min 16 s, 4 threads);
its kit DRC ran with ``--disable_extra_rules`` and its LVS in deep mode. The
kit's LVS script exits 0 on a mismatch too, so the target reads its outcome
line. Changing the small block back to 0xA5/6 left no layer different.

The first trial on the development layout failed: the ECO stage ran its timing
repair even with no scene missing, added 11 hold buffers and resized 2 cells,
and 12 layers differed. The stage now repairs only when a scene misses
(1cf31d6), and the trial passed. Its ECO routing had no net to reroute, so it
shows that the stage leaves clock routes alone when nothing else changes; it
does not show a reroute beside a clock net. The stage keeps every unchanged
cell in place through legalization, so a repair that adds cells moves no clock
pin either.

Not checked: the kit's DRC and LVS of the release layout's changed GDS (the
sign-off runs them on the release GDS only), and a change of the IDCODE
version alone.

LDC16
-----

LDC16 uses the same ties and ECO stage. Its own checks in ``make signoff
RELEASE=16 SIGNOFF_ARGS=--record`` ran ``make revision-trial`` on LDC16's
final database (release build, a clone of commit bc3d65b), whose revision is
0x00 and IDCODE version 0x0. The trial sets 0x5A and 0x9, so six bits
change. ``build/flow_16/revision_trial/eco_report.txt`` gives each move, all
3.84 um to the west::

   revision: u_regs.u_revision bit 1 to 1, Via2 from (1903.680, 1116.360) to (1899.840, 1116.360) um
   revision: u_regs.u_revision bit 3 to 1, Via2 from (1926.240, 1161.720) to (1922.400, 1161.720) um
   revision: u_regs.u_revision bit 4 to 1, Via2 from (1925.280, 1144.080) to (1921.440, 1144.080) um
   revision: u_regs.u_revision bit 6 to 1, Via2 from (1941.600, 1151.640) to (1937.760, 1151.640) um
   revision: u_tap.u_version bit 0 to 1, Via2 from (585.120, 1093.680) to (581.280, 1093.680) um
   revision: u_tap.u_version bit 3 to 1, Via2 from (741.600, 1048.320) to (737.760, 1048.320) um
   revision: 6 bits changed
   ECO: 0 instances added, 0 removed, 0 resized, 0 moved; 0 nets rerouted
   ECO routing: 0 router violations

=========================== ============================== ==============================
item                        release 2.0 build              LDC16 build
=========================== ============================== ==============================
bits changed                6 (0x00/3 to 0x5A/9)           6 (0x00/0 to 0x5A/9)
layers that differ          29/0 only: 12 shapes,          29/0 only: 12 shapes,
                            0.4332 um2                     0.4332 um2
clock nets                  3,499 (3,398 ``USE CLOCK``),   4,181 (4,080 ``USE CLOCK``),
                            85,844 segments, all the same  89,718 segments, all the same
ECO stage                   0 instances added, 0 nets      0 instances added, 0 nets
                            rerouted, 0 router violations  rerouted, 0 router violations
=========================== ============================== ==============================

The XOR compared 36 layers and found no cell below the top changed
(``PASS: only allowed layers differ``), and the clock route check printed
``PASS: every clock net has the same pins and wires``. The worst setup and
hold slack of all eight scenes are the same before and after the change
(func slow: setup 0.986 ns, hold 0.375 ns). The rest of the own checks was
still running when these lines were read, so the run's own-check verdict
was not seen. The kit's DRC and LVS of the changed GDS were not run, as for
release 2.0.
