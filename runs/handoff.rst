Hand-off views
==============

We built the hand-off views of the release layout (``build/flow``, release
1.0) with ``make handoff FLOW_WORK=build/flow HANDOFF_DIR=build/handoff11
TOOL_THREADS=2 -j2`` at commit 3f17ee1, whose hand-off scripts are those of
153423a. ``make -n`` showed no layout stage before the run. The views and
their checks were written afresh from an empty ``build/handoff11``. The lef,
chain and clock tree checks passed, and the model comparison failed in every
mode and corner on the three reset assertion bounds alone, so ``make handoff``
exits 2. Nothing of ``build/handoff11`` is committed.

The release layout is route-21 rebuilt. Its chain file equals that of
route-21's hand-off (``build/handoff``) line for line apart from the netlist
path in its first line.

Views
-----

==================================== ==========================================================
file                                 contents
==================================== ==========================================================
``ldc_top.gds``                      copy of the merged final GDS
``ldc_top.lef``                      abstract with 320 pins, obstructions on Metal1 to TopMetal1,
                                     four TopMetal1 feed points for each of VDD and VSS
``ldc_top_{mode}_{corner}.lib``      timing model of one mode (func, mbist, shift, capture) at one
                                     corner (slow, typ, fast), library ``ldc_top_{mode}_{corner}``,
                                     each written in a session of its own from the mode's SDC
                                     without driving cells and the corner's SPEF
``ldc_top_{slow,typ,fast}.spef``     extraction of the final DEF, one session a corner, capacitance
                                     scaled by 1.12, 1.00 and 0.88
``ldc_top_{mode}.sdc``               the four modes with their sourced files in line and the port
                                     budgets against fixed reference pins
``ldc_top.v``                        copy of the final netlist
``ldc_top.chains``                   the eight chains in shift order with clocks and lockup latches
``clock_insertion.txt``              mean register arrival and the functional models' tree delays
==================================== ==========================================================

The twelve models have the same 318 signal pins and the same kinds of arcs
on each pin. The mbist models equal the func models apart from their names,
so the MBIST case analysis changes no port arc. The shift and capture
models differ from the func ones in their values, for example in the reset
arcs, where ``test_mode`` sends the resets past the synchronisers. No mode
has an arc on ``scan_en``, because every mode holds it by case analysis.

============================ ======== ============================ ========
step                         time (s) step                         time (s)
============================ ======== ============================ ========
abstract                     2.0      timing model, each           9.8-11.8
chain file                   3.4      block timing, each           26-41
SPEF, each corner            54-58    model timing, each           0.2-0.4
reference pins, each mode    22-23
============================ ======== ============================ ========

The times are from ``logs/times.txt`` with two sessions of two threads side
by side, while the machine was shared.

Model comparison
----------------

Each mode's model is timed alone in a netlist with the block's ports, and the
routed block with the same SPEF and the mode's SDC, each in a session of its
own. A sample of 53 ports is compared with zero external delay and no
uncertainty: 8 west inputs, 8 east outputs, 8 register inputs, 6 register
outputs, the four TAP pins, all 16 chain pins, and the three reset inputs.
The tolerances are those of the functional mode in every mode, 3 ps towards
optimism and 12 ps towards pessimism, since the same tables and loads give
the same interpolation error. A reset arc is the part of the SDC's assertion
bound that the path takes up, the bound less the slack.

======= ====== ============= ============ ============== ================
mode    corner inputs, worst outputs,     outputs, worst reset bounds,
                             optimistic   pessimistic    optimistic
======= ====== ============= ============ ============== ================
func    slow   0.1 ps        0.0 ps       8.4 ps         3,443-3,495 ps
func    typ    0.1 ps        0.1 ps       2.8 ps         2,185-2,217 ps
func    fast   0.1 ps        0.0 ps       1.7 ps         1,508-1,526 ps
mbist   slow   0.1 ps        0.0 ps       8.4 ps         3,443-3,495 ps
mbist   typ    0.1 ps        0.1 ps       2.8 ps         2,185-2,217 ps
mbist   fast   0.1 ps        0.0 ps       1.7 ps         1,508-1,526 ps
shift   slow   0.1 ps        0.1 ps       8.5 ps         3,398-3,495 ps
shift   typ    0.1 ps        0.0 ps       2.8 ps         2,116-2,217 ps
shift   fast   0.1 ps        0.1 ps       1.7 ps         1,407-1,526 ps
capture slow   0.1 ps        0.0 ps       8.4 ps         3,398-3,495 ps
capture typ    0.1 ps        0.1 ps       2.8 ps         2,116-2,217 ps
capture fast   0.1 ps        0.0 ps       1.7 ps         1,407-1,526 ps
======= ====== ============= ============ ============== ================

An input's worst difference is the larger of its optimistic and pessimistic
one. The largest pessimism is on the late clock-to-output of ``scan_out[3]``
and ``scan_out[7]`` at the slow corner (5.5047 ns on the block, 5.5131 ns on
the model in func). Every port arc of every mode lies within the tolerances.

The reset arcs fail by far in every mode and corner. For ``rst_core_n`` in
capture at the slow corner the block reads 7.4339 ns of path and 0.2487 ns of
recovery against the 20 ns bound, 12.3174 ns of slack. The model's arc is a
setup check of 4.2850 ns against the clk_core pin, 15.7150 ns of slack. The
SDC bounds the assertion with ``set_max_delay -ignore_clock_latency``, and
the model's arc has the clock insertion already taken off. The model is
therefore optimistic by the capturing register's clock latency, about 3.4 ns
at the slow corner. In the func and mbist sessions the model writer warned
that it leaves out exceptions with ``-through`` or ``-to``, which are the
clock crossing bounds there. The reset bound has ``-from`` alone, draws no
warning in any mode, and comes through in this wrong form. The check keeps the three misses in every mode.

The clock tree delays of every mode's model equal the routed tree's earliest
and latest sink to 0.1 ps at every corner, and the register mean lies in the
model's range. The tree check is now a check of its own, so the insertion
figures are written while the arc comparison fails.

Chain check
-----------

``checks/handoff_chains.py`` compares the chain file with the final netlist.
It reads each cell's role from the Liberty (scan input and scan enable from
the test view, the latch's data and enable, buffers and inverters from their
functions, clock gates from their clock pins) and traces every chain from
``scan_in[i]`` through buffers and inverters to one scan data or latch data
pin at a time, until ``scan_out[i]``. Each cell's clock is traced back to its
port with its edge or open level, and each scan flop's scan enable back to
``scan_en``. It then compares the scan pins, length, lockup count, inversion
and every cell in order with the file, and counts the scan flops outside the
chains. It passed on the release layout:

===== ===== ======= ==================================================
chain flops lockups lockup latches (after flop, launch to capture)
===== ===== ======= ==================================================
0     953   0
1     953   0
2     954   0
3     954   2       ``scan_lockup_3_0`` after 408, clk_core to clk_reg,
                    ``scan_lockup_3_1`` after 492, clk_reg to clk_core
4     953   0
5     954   2       ``scan_lockup_5_0`` after 34, clk_core to clk_reg,
                    ``scan_lockup_5_1`` after 38, clk_reg to clk_core
6     953   2       ``scan_lockup_6_0`` after 783, clk_core to tck,
                    ``scan_lockup_6_1`` after 787, tck to clk_core
7     953   0
===== ===== ======= ==================================================

All 7,627 scan flops are in the chains, every latch is open while its clock
is low, and no chain inverts. Copies of the file with two flops swapped, a
lockup latch taken out and a wrong scan output each failed it (run record Own
checks seen to fail).

Clock insertion
---------------

The figures below are those of ``build/handoff11/clock_insertion.txt``,
written from the functional models. The mean register arrival is taken over
the rising-edge flops and latches without the macros, midway between early
and late with the SDC's derates, as the port budgets are. The model's minimum
and maximum are its tree delays at an ideal clock edge without derates, and
equal the earliest and latest sink of the routed tree to 0.1 ps at every
corner. The figures equal those of route-21 to the picosecond.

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

- ``scan_en`` is held by case analysis in every mode, so neither the block's
  SDC nor any model times its change between shift and capture.
- The reset assertion bounds are wrong in every model (see above).
- The clock crossing bounds inside the block are in no model, since they
  have ``-to``. They do not reach a port.
- The arcs are compared on a sample of 53 ports, at the SDC's loads and an
  ideal input edge only.
- The copies of the GDS and the netlist, the SPEF files and the flattened SDC
  are not compared with sign-off's own files by any check.
- The chain check reads the same netlist and cell library as the writer, so
  a fault common to both inputs would pass both.

Reset assertion arcs
--------------------

We ran ``make handoff FLOW_WORK=build/flow HANDOFF_DIR=build/handoff12 -j2``
on the release layout with the hand-off scripts of commit 17be6f0, from an
empty ``build/handoff12``. ``make -n`` showed no layout stage first. Every
check passed and ``make handoff`` exited 0. The sessions ran at two threads
each, which the hand-off rules now derive from ``-j2`` and a budget of four
threads (four a session at ``-j1``).

The model writer takes the capturing register's clock latency off every
check, also off the reset bound, which ignores clock latency, so the reset
arcs of build/handoff11 were 1.4 to 3.5 ns optimistic. A model SDC with the
bound but without ``-ignore_clock_latency``, and one without the bound, gave
the same ``rst_core_n`` arc in capture at the slow corner (4.2850 ns), so no
form of the bound reaches the writer. Each model session now
writes a second model with ideal clocks, and ``flow/handoff_reset.py`` puts
its setup and recovery arcs of ``rst_core_n``, ``rst_reg_n`` and ``trst_n``
in place of the writer's own. Every other arc is left as the writer wrote it,
and the writer's model equals build/handoff11's line for line. An ideal clock
has a sharp edge, which gives a larger recovery time than the tree's leaves.
Each ideal clock is therefore given the sharpest slew of its tree at any
register (0.032, 0.029 and 0.016 ns for clk_core, clk_reg and tck at the slow
corner), which keeps the arcs on the safe side. The comparison and its
tolerances are unchanged.

======= ====== ============= ============ ============== ==============
mode    corner inputs, worst outputs,     outputs,       reset arcs,
                             optimistic   pessimistic    pessimistic
======= ====== ============= ============ ============== ==============
func    slow   0.1 ps        0.0 ps       8.4 ps         3.7-3.9 ps
func    typ    0.1 ps        0.1 ps       2.8 ps         1.8-2.3 ps
func    fast   0.1 ps        0.0 ps       1.7 ps         0.9-1.2 ps
mbist   slow   0.1 ps        0.0 ps       8.4 ps         3.7-3.9 ps
mbist   typ    0.1 ps        0.1 ps       2.8 ps         1.8-2.3 ps
mbist   fast   0.1 ps        0.0 ps       1.7 ps         0.9-1.2 ps
shift   slow   0.1 ps        0.1 ps       8.5 ps         2.5-7.0 ps
shift   typ    0.1 ps        0.0 ps       2.8 ps         1.4-3.5 ps
shift   fast   0.1 ps        0.1 ps       1.7 ps         0.8-1.7 ps
capture slow   0.1 ps        0.0 ps       8.4 ps         2.5-7.0 ps
capture typ    0.1 ps        0.1 ps       2.8 ps         1.4-3.5 ps
capture fast   0.1 ps        0.0 ps       1.7 ps         0.8-1.7 ps
======= ====== ============= ============ ============== ==============

The port arcs are those of build/handoff11 to the tenth of a picosecond. In
capture at the slow corner the block reads 7.6826, 2.3686 and 3.9234 ns for
``rst_core_n``, ``rst_reg_n`` and ``trst_n``, and the model 7.6896, 2.3711 and
3.9271 ns. The writer's own model of that session still reads 4.2850,
-1.0669 and 0.4284 ns, and the comparison fails it (run record Own checks
seen to fail). The clock tree, chain and abstract checks passed, the clock
insertion file equals that of build/handoff11, and so does the chain file
apart from its first line.

The model sessions took 16.8 to 24.5 s against 9.8 to 11.8 s before, since
each writes two models. The other steps took as long as in build/handoff11.

With these models the chip can time every port of the block, the reset
assertion included, against the model of the mode and corner. Timing the
block flat with its netlist, the corner's SPEF and the mode's SDC is needed
only for what no model holds: the clock crossing bounds inside the block,
which reach no port.

Not checked:

- The larger recovery at a sharper clock edge was seen on the reset arcs of
  this layout (with a zero slew the rst_core_n arc read 13.2 ps over the
  block, with the sharpest leaf slew 7.0 ps), not proven for every cell.
- A reset input is compared through its worst path alone. An arc to a
  second clock (``rst_core_n`` to clk_reg, ``trst_n`` to the falling tck
  edge) is compared only where it is the worst one.
- ``scan_en`` was timed nowhere between shift and capture up to release
  1.3; from release 1.4 the capture models carry its arcs (section Release
  1.4).

Release 1.1 build
-----------------

``make handoff -j2`` ran once more on the build of the release 1.1 run
(runs/signoff.rst), with the hand-off scripts of commit 56a54ce. It took
7.2 minutes and every check passed: the abstract, the chain file, and the
model comparison and clock tree check of each mode at each corner (``PASS:
0 arc misses`` in all twelve).

Release 1.3
-----------

``make handoff -j2`` on the release 1.3 build (``/var/cache/pieris-ldc/relF``,
the layout of the release run at dda46c3, views in ``build/handoff_1_3``) at
commit b437937 passed all 26 checks: the abstract against the final DEF, the
chain file (7,627 scan flops in the 8 chains, the 24 spare flops counted apart
and left off), and the models and clock trees of every mode at each corner.
The first attempt at 55c11fd stopped only on the chain check, which then
still counted the spare flops as chain flops. Release 1.2's views were not
built.

Release 1.4
-----------

Release 1.4 is release 1.3's layout with the capture mode timing
``scan_en``. ``make -j3 handoff`` ran on a build holding that layout (its
final database, DEF and netlist equal to the release build's byte for byte)
with the scripts of commit 051f8c4, and passed all 26 checks. The model
check now compares ``scan_en`` as a group of its own: where a port reaches
registers of several clocks (``scan_en`` reaches ``clk_core``, ``clk_reg``
and ``tck`` flops in capture), the worst of its paths is its arc, and in
func, mbist and shift, which hold ``scan_en`` by case analysis, the group is
expected to have no arc in either view. The first run, with the group added
alone, failed in those three modes (``FAIL scan_enable: no arc of the group
could be compared``) and stopped in capture on the several path groups
(``Report without both clock edges``).

The capture models' ``scan_en`` arcs against the block (ns):

======= ============= ============= ============= =============
corner  block setup   model setup   block hold    model hold
======= ============= ============= ============= =============
slow    6.7740        6.7740        2.8320        2.8320
typ     3.9297        3.9296        1.7416        1.7416
fast    2.3605        2.3605        1.1483        1.1483
======= ============= ============= ============= =============

The sessions took 441 s together (``logs/times.txt``). ``make -j3 handoff``
then ran once more on the release build itself (``/var/cache/pieris-ldc/rel14``,
after its sign-off runs) at commit 3dc1363 and passed all 26 checks again, and
``make integration-tables`` rewrote the integration notes' generated tables
from that build: the outline, pins, supply taps, loads and clock insertion
are now those of release 1.4's layout, where they had been release 1.1's
(commit 56a54ce). The clock insertion the chip balances to moved with the
layout, ``clk_core`` at the slow corner from 3.537 to 3.171 ns.

Release 2.0
-----------

``make handoff`` ran on release 2.0's release build (``/var/cache/pieris-ldc/rel20``,
the layout of commit 2999d7a with the final DEF of commit 19ba7af) while its
sign-off ran, and passed all 26 checks: the abstract against the final DEF,
the timing model of each mode and corner against the block, the clock tree
of each, and the chain file. The sessions took 635 s together
(``logs/times.txt``). The views carry the clock gates and the held map
entries inside and change nothing at the pins. The clock insertion that the
chip balances to, ``clk_core`` at the slow corner, is 3.612 ns (release 1.4:
3.171 ns), with 8,527 sinks behind the root.

LDC16
-----

``make handoff RELEASE=16`` ran on LDC16's release build
(``/var/cache/pieris-ldc/rel16``, the layout ``build/flow_16`` of commit
bc3d65b) while its recording sign-off ran, and passed all 26 checks: the
abstract against the final DEF, the timing model of each mode and corner
against the block, the clock tree of each, and the chain file. Every check
wrote its ``.ok`` file and the run ended with ``EXIT 0``. The layout sessions
ran at four threads each, and the sessions took 830 s together
(``logs/times.txt``, 45 steps).

================================== =============================================================
file                               contents
================================== =============================================================
``ldc_top.gds``                    the final GDS, equal to ``build/flow_16/results/final.gds``
                                   byte for byte
``ldc_top.lef``                    abstract with 320 pins, obstructions on Metal1 to TopMetal1,
                                   four TopMetal1 taps each on the north and south edges, no
                                   TopMetal2
``ldc_top_{mode}_{corner}.lib``    twelve models, func, mbist, shift and capture at slow, typ
                                   and fast, with the ideal-clock reset arcs
``ldc_top_{slow,typ,fast}.spef``   extraction of the final DEF, one per corner
``ldc_top_{mode}.sdc``             the four modes with the port budgets against fixed reference
                                   pins
``ldc_top.v``                      the final netlist, equal to ``build/flow_16/results/final.v``
``ldc_top.chains``                 the eight chains in shift order with clocks and lockup
                                   latches
``clock_insertion.txt``            register mean and the functional models' tree delays
================================== =============================================================

================================ ======= ===========================================
check                            result  report line
================================ ======= ===========================================
abstract (``lef``)               pass    ``PASS: 0 misses``
chain file (``chains``)          pass    ``PASS: 0 misses in the chain file``
model arcs, 4 modes x 3 corners  pass    ``PASS: 0 arc misses`` in all twelve
clock trees, 4 modes x 3 corners pass    ``PASS: 0 clock tree misses`` in all twelve
================================ ======= ===========================================

The model check compares 54 ports: 8 west inputs, 8 east outputs, 8 register
inputs, 6 register outputs, ``tms`` and ``tdi``, ``tdo`` and ``tdo_en``,
``scan_en``, the 16 chain pins and the three resets. The tolerances are 3 ps
towards optimism and 12 ps towards pessimism. In func, mbist and shift
``scan_en`` is held by case analysis, and its two arcs found no path in
either view, as the check expects. The worst differences (ps):

======= ====== ============= ============ ============== ==============
mode    corner inputs, worst outputs,     outputs,       reset arcs,
                             optimistic   pessimistic    pessimistic
======= ====== ============= ============ ============== ==============
func    slow   0.1           1.3          5.2            1.4-3.9
func    typ    0.1           1.0          2.2            0.5-1.8
func    fast   0.1           0.2          1.8            0.3-1.0
mbist   slow   0.1           1.3          5.2            1.4-3.9
mbist   typ    0.1           1.0          2.2            0.5-1.8
mbist   fast   0.1           0.2          1.8            0.3-1.0
shift   slow   0.1           1.3          5.2            1.0-5.7
shift   typ    0.1           1.0          2.2            0.5-2.9
shift   fast   0.1           0.2          1.8            0.4-1.3
capture slow   0.1           1.3          5.2            1.0-5.7
capture typ    0.1           1.0          2.2            0.5-2.9
capture fast   0.1           0.2          1.8            0.4-1.3
======= ====== ============= ============ ============== ==============

The largest pessimism of a port arc is the late clock-to-output of
``scan_out[6]`` at the slow corner (5.0904 ns on the block, 5.0956 ns on the
model in func), and of a reset arc ``rst_core_n`` in shift and capture at the
slow corner (8.1885 ns against 8.1942 ns). The capture models' ``scan_en``
arcs match the block to 0.1 ps:

====== =========== =========== ========== ==========
corner block setup model setup block hold model hold
====== =========== =========== ========== ==========
slow   5.2738      5.2739      2.8736     2.8737
typ    3.0338      3.0338      1.7885     1.7885
fast   1.7807      1.7807      1.1775     1.1775
====== =========== =========== ========== ==========

The models' clock tree delays equal the routed tree's earliest and latest
sink to the fourth decimal of a nanosecond in all twelve sessions, and the
register mean lies in the model's range.

The chain check passed with 9,243 scan flops, all in the eight chains, and
the 36 spare flops left off:

===== ===== ======= ==================================================
chain flops lockups lockup latches (after flop, launch to capture)
===== ===== ======= ==================================================
0     1,155 2       ``scan_lockup_0_0`` after 20, clk_core to tck,
                    ``scan_lockup_0_1`` after 22, tck to clk_core
1     1,155 0
2     1,155 0
3     1,156 2       ``scan_lockup_3_0`` after 341, clk_core to clk_reg,
                    ``scan_lockup_3_1`` after 427, clk_reg to clk_core
4     1,156 2       ``scan_lockup_4_0`` after 76, clk_core to clk_reg,
                    ``scan_lockup_4_1`` after 78, clk_reg to clk_core
5     1,156 0
6     1,155 0
7     1,155 2       ``scan_lockup_7_0`` after 1,047, clk_core to tck,
                    ``scan_lockup_7_1`` after 1,049, tck to clk_core
===== ===== ======= ==================================================

Every lockup latch is open while its clock is low.

The clock insertion of ``clock_insertion.txt`` (ns), written from
``build/flow_16`` at commit bc3d65b:

====== ======== ============= ========= ========= =====
corner clock    register mean model min model max sinks
====== ======== ============= ========= ========= =====
slow   clk_core 3.752         2.373     3.895     9,175
slow   clk_reg  3.877         3.855     3.890     90
slow   tck      3.872         3.855     3.894     130
typ    clk_core 2.330         1.494     2.415     9,175
typ    clk_reg  2.452         2.431     2.461     90
typ    tck      2.455         2.439     2.470     130
fast   clk_core 1.544         1.017     1.606     9,175
fast   clk_reg  1.686         1.664     1.696     90
fast   tck      1.688         1.672     1.702     130
====== ======== ============= ========= ========= =====

The clock insertion that the chip balances to, ``clk_core`` at the slow
corner, is 3.752 ns (release 2.0: 3.612 ns, 8,527 sinks). The earliest
``clk_core`` sink is still an SRAM clock pin. The falling-edge ``tdo`` and
``tdo_en`` flops see ``tck`` at 3.856 to 3.857 ns at the slow corner.

=========================== ============ =========================== ============
step                        time (s)     step                        time (s)
=========================== ============ =========================== ============
abstract                    0.9          timing model, each          13.5-19.3
chain file                  4.3          block timing, each          20.5-32.0
SPEF, each corner           58.5-85.2    model timing, each          0.21-0.38
reference pins, each mode   17.2-19.6
=========================== ============ =========================== ============

The TAP and MBIST netlist benches had not yet run on LDC16's final netlist
in the recording sign-off's own checks, so we ran them with ``make sim-tap
sim-mbist NETLIST=build/flow_16/results/final.v RELEASE=16
NETSIM_DIR=build/netsim_16_handoff NETSIM_THREADS=2`` in the release build.
Both passed (``NETSIM PASS tap``, ``NETSIM PASS mbist``). The benches took
LDC16's defines from its design description (``LDC_EXPECT_IDCODE_PART=4C16``,
``LDC_EXPECT_IDCODE_VERSION=0``), so the IDCODE they read and accepted is
``0x04C16001``, in the TAP bench after ``trst_n``, after the IDCODE
instruction, after five TMS clocks and after ``trst_n`` in Shift-DR. The
MBIST bench's clean run saw done 5,756 ``clk_core`` cycles after the run bit
was set (status polled every 115 ``tck``), with pass set and no failing
macro. Its planted faults were both reported, port 1 bank 0 stuck at 0 at
address 301 bit 17 and port 2 map stuck at 1 at address 45 bit 40.

Not checked:

- The models were compared on a sample of 54 ports, at the SDC's loads and an
  ideal input edge only.
- The GDS and netlist copies equal the release build's final files, but they,
  the SPEF files and the flattened SDC were not compared with sign-off's own
  files.
- The chain check reads the same netlist and cell library as the chain
  writer.

Release 2.0 and LDC16, new layouts
----------------------------------

The hand-off views were written again for the layouts signed off after the
east, register port and MBIST enable repairs, each on a fresh build equal to
the signed-off one byte for byte (release 2.0: a clone of commit 276ff59,
``make final`` then ``make handoff``; LDC16: a clone of 9e26fcd, ``make
final RELEASE=16`` then ``make handoff RELEASE=16``). Both runs passed all 26
checks, each writing its ``.ok`` file and ending with ``EXIT 0``; the
sessions took 524 s and 542 s (``logs/times.txt``). The ``mbist`` views now
come from the ``mbist`` SDC with the MBIST enable free. The integration notes'
generated tables were written from these views, the final DEFs and the IR
reports of the layouts' own checks.

========================================= =============== ===============
figure (``clock_insertion.txt``, slow)    release 2.0     LDC16
========================================= =============== ===============
``clk_core`` register mean, sinks         3.187 ns, 8,531 4.291 ns, 9,178
========================================= =============== ===============

Release 1.5
-----------

Release 1.5's views were written on a fresh clone of commit b445813 (``make
RELEASE=1.5`` to the final views, then ``make handoff RELEASE=1.5`` into
``build/handoff_1_5``), whose final DEF and netlist equal those of the signed
off build byte for byte. All 26 checks passed and the run ended with status
0; the sessions took 630 s. The ``mbist`` views come from the ``mbist`` SDC
with the MBIST enable free, as release 1.5 is signed off. The pins and outline
are release 1.4's (the sign-off's ``frozen`` check). In
``clock_insertion.txt`` at the slow corner, the ``clk_core`` register mean is
3.172 ns over 7,564 sinks and the ``clk_reg`` mean 3.445 ns over 94 sinks,
the latest of them a spare flop of the new synchronizer
(``spare_15_8_extra0_8_sdfrbpq_1``). The integration notes' generated tables
were not written again for release 1.5; they describe release 2.0.
