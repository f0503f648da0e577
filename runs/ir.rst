Static IR drop at the MBIST and traffic loads
=============================================

The block is fed only at its eight TopMetal1 supply pins, two per rail on the
north edge and two on the south edge. The requirement is a static drop of at
most 2% per rail at 1.25 times the higher of two loads: full traffic on all
containers, and MBIST on all twelve macros. The sign-off ``ir`` check judges
only its own workload (see below), so ``make ir-mbist`` measures both loads
on the routed layout and fails when either rail is over 2% at 1.25 times
either load.

Method
------

- The activity of each load comes from a simulation of the final routed
  netlist (four states, kit cell models without delays, the SRAM functional
  models), dumped as VCD over the steady part of the load only.
- MBIST load: a netlist testbench starts MBIST through the TAP (MBIST_CTRL.run
  set at Update-DR), as the interface describes. The dump covers exactly the
  cycles in which all twelve macros have ``BIST_EN`` set and are accessed,
  which is the 640-cycle March C- of the map SRAMs; the delay banks go on
  alone for about 4,500 cycles after that. The testbench fails if that window
  is under 500 cycles, or if MBIST does not finish and pass.
- Traffic load: the top-level testbench's ``workload`` run at 8.138 ns, which
  opens all 12 containers on each of the 4 ports, dumped from the start of
  its throughput window (the first basic frame after cycle 11,000) to the end
  of the run, 16,424 cycles. The run must print its pass line.
- Power at the typical corner (1.20 V, 25 C, the corner of the sign-off power
  check) with the parasitics extracted by the flow, the ``mbist`` or ``func``
  constraints, and every pin's activity from the dump (nets are carried to
  the macro pins, which the SRAM Liberty needs for its enable-dependent
  internal power). Every pin was annotated in both runs (158,428 on the
  release layout in the release 1.1 run, 160,846 on the earlier layouts).
- Static drop per rail solved on the routed grid with only the supply pins
  as sources, read from the database (four per rail, each checked to be on
  TopMetal1). The worst pin voltage is read from the solver's voltage file.
- Every instance current is linear in the power and the grid is linear, so
  the power is scaled by 1.25 by scaling the solved drop.

Results
-------

On the release layout ``make signoff`` ran the check from a clean checkout of
commit 2a3f2b7 (44,999 instances without fill):

=========== ========== ========== ============ ============ ==============
load        power      macros     VDD drop     VSS drop     worst at 1.25x
=========== ========== ========== ============ ============ ==============
MBIST       96.84 mW   60.53 mW   8.46 mV      8.43 mV      0.882% (VDD)
traffic     76.12 mW   30.49 mW   6.92 mV      6.89 mV      0.721% (VDD)
=========== ========== ========== ============ ============ ==============

MBIST is the higher load, and its worst drop at 1.25 times is 0.882% on VDD
and 0.878% on VSS against 2%, at the macro branch's row 1 repeater
(1,323, 1,009 um) in channel A, midway between the feed columns. The same
run's sign-off power check read 93.29 mW over the same traffic window, and its
``ir`` check 0.551% on VDD at the load (0.69% at 1.25 times). The two tools
count the same activity differently (sign-off reads more internal power into
the flops); both stay below the MBIST load's figure. The earlier figures below
are those of the reference layout.

``make ir-mbist FLOW_WORK=<reference layout>`` at commit 1c3210c, on the
reference routed layout (``build/ref5``, 46,206 instances without fill). The
whole target took 179 s of wall time on 4 threads, most of it in the traffic
simulation.

=========== ========== ========== ============ ============ ==============
load        power      macros     VDD drop     VSS drop     worst at 1.25x
=========== ========== ========== ============ ============ ==============
MBIST       102.0 mW   60.5 mW    8.80 mV      8.62 mV      0.917% (VDD)
traffic     81.2 mW    30.5 mW    7.22 mV      7.16 mV      0.752% (VDD)
=========== ========== ========== ============ ============ ==============

At 1.25 times the load the drops are 0.917% (VDD) and 0.898% (VSS) for
MBIST, 0.752% and 0.746% for traffic, against 2%. MBIST is the higher load.
Each 2P bank draws 5.28 mW and each map SRAM 4.58 mW under MBIST, against
2.9 mW and 1.8 mW in traffic. The worst pins lie midway between the two
feed columns (x about 1,280 to 1,300 um, the feeds being at 671 and 1,991 um),
at y 1,297 um on VDD and 476 um on VSS under MBIST. The margin is wide, so no
change of the grid follows from it.

Supply tap currents
-------------------

The chip sizes its straps and bumps from each tap's current, so ``make
ir-mbist`` also reports how each rail's current divides between its four
taps (``ir_taps.txt``). The solver writes the current of every wire piece of
the solved grid (its electromigration output). A tap's source nodes are the
TopMetal1 nodes under its source square, 12 um wide, and are all held at the
rail's voltage. Every piece that leaves them therefore carries current out of
the tap (into the grid on VDD, out of it on VSS), and the tap's current is
their sum. The check fails when current flows between two nodes of one
source, when no current leaves a tap, or when a rail's four taps do not add up
to the load's power over 1.2 V within 0.1%.

``make ir-mbist IR_DIR=build/ir11`` ran at commit 3f17ee1 on the release
layout (``build/flow``), in 4 min 26 s of wall time on 4 threads. The
drops are those of the release record above (8.46 and 8.43 mV at MBIST), so
the extra output changes nothing in the solution.

==== ===== ======== ========== ============= ============ =============
rail edge  x (um)   MBIST (mA) at 1.25x (mA) traffic (mA) at 1.25x (mA)
==== ===== ======== ========== ============= ============ =============
VDD  north 711.44   21.83      27.29         17.02        21.28
VDD  north 2,071.44 18.33      22.91         14.81        18.51
VDD  south 711.44   22.02      27.52         16.91        21.13
VDD  south 2,071.44 18.53      23.16         14.70        18.38
VSS  north 691.44   21.67      27.08         16.88        21.10
VSS  north 2,051.44 18.54      23.18         14.99        18.73
VSS  south 691.44   21.85      27.32         16.76        20.94
VSS  south 2,051.44 18.64      23.30         14.81        18.52
==== ===== ======== ========== ============= ============ =============

The sums from the report::

    rail mbist VDD: taps 80.702 mA, rail 80.702 mA, difference +0.000%
    rail mbist VSS: taps 80.702 mA, rail 80.702 mA, difference +0.001%
    rail traffic VDD: taps 63.439 mA, rail 63.438 mA, difference +0.002%
    rail traffic VSS: taps 63.438 mA, rail 63.438 mA, difference +0.000%
    IR TAPS PASS

The two western taps of each rail carry about 27% of its current each and
the two eastern taps about 23%, at both loads. The north and south taps of a
column differ by at most 0.2 mA. The
largest tap current is 27.52 mA at 1.25 times the MBIST load (VDD, south,
x 711.44 um).

The report also gives densities at 1.25 times each load against the
technology LEF (TopMetal1 15 mA/um of width, TopVia1 1.4 mA/um2 of cut area).
The whole tap current taken through the 8 um TopMetal1 strap under the stub
gives at most 3.44 mA/um (23%). The array of 315 TopVia1 cuts under each stub
carries at most 21.76 mA, a mean of 0.392 mA/um2 (28%). Most of a tap's
current goes down that array into the Metal5 bar, and the rest runs along the
strap. The strap figure overstates the density, while the via figure is a
mean over the array, so a single cut can carry more.

Grid resistance
---------------

The routed database keeps the sheet and cut resistances that the flow's wire
settings gave it, not the kit's: Metal1 1.367 ohm against 0.135, Metal2 0.507
against 0.103, Via1 to Via4 2 ohm against 20, TopVia1 0.4 against 4. The
check sets every layer back to the technology LEF's value before solving.

=============================== ================ ================
MBIST load, at the load         VDD drop         VSS drop
=============================== ================ ================
database resistances            12.57 mV         12.48 mV
technology LEF resistances      8.80 mV          8.62 mV
=============================== ================ ================

Note that the placement estimate (first placement record) solved the grid on
the database's resistances after the flow's wire settings, not on the kit's,
so its 1.39% and 1.51% are not comparable with these figures.

Sign-off workload
-----------------

``signoff/ldc.toml`` now names the sign-off workload in a ``[power]`` table:
the testbench's ``workload`` run over its throughput window, from 89,742.8 to
223,075.8 ns, in which every container of every port (12 on each of the 4
ports) is open and carries traffic. The set-up before it is left out. Before
this table the sign-off checks averaged the whole run, whose first 11,000
cycles are link set-up and map writes with the containers closed (route-4:
0.52% at 83.1 mW). The MBIST load is judged only by ``make ir-mbist``.

Not checked
-----------

- Glitch power: the simulations have no cell delays.
- The traffic window is the testbench's own workload. No other traffic
  pattern, and no MBIST window other than the one with all twelve macros
  running, was measured.
- Dynamic drop was not looked at. Current density was looked at only at the
  taps, and not per via cut, nor on the rest of the grid.
- The chip's side of the taps (TopVia2 and TopMetal2) is not in the block
  and was not checked.
- The two loads were not summed: the requirement asks for the higher of the
  two, and MBIST and traffic do not run together.
