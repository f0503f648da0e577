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

Macro power counted edge by edge
--------------------------------

The SRAM Liberty gives each clock edge of a port an energy that depends on
MEN, WEN and REN just before the edge. The power report weighs each of these
``when`` groups by a probability built from independent pin duties, so it
misses that a port's WEN and REN are never high together. Under MBIST each
map's BIST side writes and reads in turn, and the report counted each map
1.01 mW low (Where release 1.4's power goes, section MBIST load and static
IR). The banks, and every macro at the traffic load, were only a few uW off.

``make ir-mbist`` now counts every macro's power from the dump itself. Each
dump is converted once into value changes. For each macro, every toggle of a
pin in the window is charged with the Liberty group whose ``when`` condition
holds just before it, which for a clock pin is the state of MEN, WEN and REN
of that port at the rising edge, functional and BIST side alike. The macros
are the instances of the netlist whose cell is not in the standard cell
Liberty, and each must have a Liberty of its own at the same corner, so no
macro name or count is written into the check. The layout tool keeps its own
figures for the standard cells. Each macro instance is given the counted
internal power plus the tool's switching and leakage power
(``set_pdnsim_inst_power``) before the grid is solved. The dump is read from
the start of the window, which is where the macros are counted from.

The check now fails when:

- a pin of a macro whose Liberty prices it has no net in the dump;
- such a pin toggles to or from an unknown value in the window, its ``when``
  pins are unknown at a toggle, or a toggle falls in no group;
- a macro has no rising clock edge in the window;
- the macros given to the layout tool differ from those of the netlist, or
  their power differs from the counted figure;
- the load's power is not the power report's with the counted macros, or the
  solver's own total differs from it by more than 0.5% (it prints three
  digits). The tap currents must still add up to the load's power within
  0.1%, which shows that the solver used the counted macros.

``IR_KEEP_ACTIVITY=1`` takes the dumps already in ``IR_DIR`` in place of a
new simulation, provided each simulation log holds its pass line and window.

We ran the check as committed in 08fe6aa (before that commit, on a working tree of bfdafa4 with the same changes), on release 1.4's
release build (the final database, netlist and extraction of the release run
at 82a5de2) and with the dumps of the power record's run, in 3 min 55 s on 4
threads::

   make ir-mbist RELEASE=1.4 FLOW_WORK=<release build>/flow IR_DIR=<folder> IR_KEEP_ACTIVITY=1

===================== ================ ================ ================ ================
\                     MBIST, before    MBIST, after     traffic, before  traffic, after
===================== ================ ================ ================ ================
load power            97.61 mW         101.65 mW        76.98 mW         76.96 mW
maps (4)              18.32 mW         22.36 mW         7.34 mW          7.33 mW
banks (8)             42.21 mW         42.21 mW         23.15 mW         23.15 mW
VDD drop at the load  8.40 mV          8.52 mV          6.92 mV          6.92 mV
VDD at 1.25x          0.876%           0.888%           0.721%           0.721%
VSS drop at the load  8.37 mV          8.48 mV          6.85 mV          6.85 mV
VSS at 1.25x          0.872%           0.883%           0.714%           0.714%
largest tap at 1.25x  27.56 mA         27.72 mA         21.34 mA         21.34 mA
===================== ================ ================ ================ ================

The "before" figures are those of the power record's run on the same layout
and dumps. The report's lines::

   mbist: 101.65 mW at the load, 127.06 mW scaled
     activity: 159773 of 159773 pins from the dump (100.0%), the macros' internal power counted edge by edge (64.57 mW, the power report's 60.53 mW)
     VDD: 8.52 mV (0.710%) at the load, 0.888% scaled, 4 feeds, worst at (1324, 532) um, macro_clock_row2
     VSS: 8.48 mV (0.707%) at the load, 0.883% scaled, 4 feeds, worst at (1318, 1005) um, macro_clock_row1
   Worst: 0.888% on VDD at the mbist load.
   IR LOADS PASS

and the count of one map's clock edges under MBIST (mean of the four)::

   A_BIST_CLK  A_BIST_MEN  & !A_BIST_WEN & A_BIST_REN        39.0507    320  2.3993
   A_BIST_CLK  A_BIST_MEN  & A_BIST_WEN  & !A_BIST_REN       50.4983    319  3.0929
   A_CLK       !A_MEN & !A_WEN & A_REN                        0.2514    640  0.0309

MBIST stays the higher load, and its worst drop at 1.25 times is 0.888% on
VDD and 0.883% on VSS against 2%. The load rose by 4.1%, but the drop only by
1.4%: the added 4.04 mW sits in the four maps, while the worst pins stay at
the macro branch's clock repeaters midway between the feed columns. The
estimate of 0.91% in the power record had scaled the whole drop with the load.
At the traffic load the counted macros are 0.013 mW below the report's, and
the drops do not change in the third digit.

Each check was seen to fail once on a bad input, made in a scratch folder:

=============================== ============================================= ==============================================
part                            bad input                                     what it printed
=============================== ============================================= ==============================================
macro count                     the MBIST dump without the 289 nets of port   "u_port[0].u_lane.u_hitless.u_map.u_ram: 342
                                0's map                                       pins whose nets are not in the dump, such as
                                                                              A_ADDR[0] (net13971)", make exits 2
kept dumps                      the traffic log without its pass line         "ir-mbist: no pass line or window in
                                                                              .../traffic_sim.log", make exits 2
layout tool                     the macro list without port 1's bank 0        "[ERROR FLW-1010] 12 macros in the database,
                                                                              11 in .../mbist.macros"
report                          the MBIST result without port 2's map         "MISS mbist: 11 macros in the result, 12 in
                                                                              the netlist, 1 differ", "IR LOADS FAIL",
                                                                              exit 1
=============================== ============================================= ==============================================

Not checked:

- The dumps were not simulated again at this commit. They are the power
  record's, made from the same final netlist.
- The macro energies are the Liberty model's. Whether the silicon draws them
  was not checked, and the macros' switching and leakage power stay the
  layout tool's.
- The sign-off's own ``ir`` check still takes the macros by duty. It judges
  only the workload, where the two counts differ by 0.013 mW.

LDC16
-----

``make ir-mbist`` ran as an own check of ``make signoff RELEASE=16
SIGNOFF_ARGS=--record`` on LDC16's release build (a clone of commit bc3d65b),
with the macros counted edge by edge. Release 2.0's figures are from its
release build's ``ir_mbist.txt`` and ``ir_taps.txt``.

============================ ================= =================
figure                       release 2.0       LDC16
============================ ================= =================
MBIST load                   82.68 mW          84.86 mW
VDD at 1.25x MBIST           0.739%            0.807%
VSS at 1.25x MBIST           0.727%            0.777%
traffic load (workload)      48.14 mW          62.94 mW
VDD at 1.25x traffic         0.561%            0.794%
VSS at 1.25x traffic         0.554%            0.761%
margin to 2%, MBIST          1.261 points      1.193 points
margin to 2%, traffic        1.439 points      1.206 points
sign-off ``ir``, VDD         0.271%            0.427%
sign-off ``ir``, VSS         0.265%            0.396%
margin to 1.6%, sign-off     1.330 points      1.173 points
============================ ================= =================

MBIST still sets the check, but only just: 0.807% on VDD at 1.25 times the
MBIST load against 0.794% at 1.25 times the traffic load. The MBIST load rose
by 2.18 mW only, since its macros draw what they drew in release 2.0, while
the traffic load rose by 14.81 mW with the 16 open containers (Where release
1.4's power goes, section LDC16). The worst VDD pin lies at y 1,009 um in
both loads, under MBIST at a macro clock branch cell (x 1,324 um) and in
traffic at a clock buffer (x 1,306 um), between the feed columns at x 711 and
2,111 um, as in the earlier releases. The report's lines::

   mbist: 84.86 mW at the load, 106.08 mW scaled
     VDD: 7.74 mV (0.645%) at the load, 0.807% scaled, 4 feeds, worst at (1324, 1009) um, macro_clock_path1_1_2
     VSS: 7.46 mV (0.622%) at the load, 0.777% scaled, 4 feeds, worst at (1362, 1013) um, macro_clock_row1
   traffic: 62.94 mW at the load, 78.68 mW scaled
     VDD: 7.62 mV (0.635%) at the load, 0.794% scaled, 4 feeds, worst at (1306, 1009) um, clkbuf_9_0_0_clk_core
     VSS: 7.30 mV (0.608%) at the load, 0.761% scaled, 4 feeds, worst at (1311, 1006) um, macro_clock_path1_1_3
   Worst: 0.807% on VDD at the mbist load.
   IR LOADS PASS

The sign-off's ``ir`` check judges its own workload at the load itself,
against 1.6% (``signoff/ldc16.limits.toml``, 2% at 1.25 times). It read
0.42658% (5.12 mV at ``macro_clock_1_1``, (1284.92, 1008.81) um) on VDD and
0.39617% (4.75 mV) on VSS. It takes the macros from independent pin duties,
12.45 mW of banks against the 28.93 mW counted access by access, and its
total is 52.42 mW against our 62.94 mW. Its drop is below our traffic figure
at the load (0.635%). We did not compare the two grid solutions.

Tap currents
~~~~~~~~~~~~

LDC16's die is 2,840.16 by 1,776.60 um (release 2.0: 2,758.08 by 1,723.68),
so the northern and eastern taps and the western VSS taps have moved (release
2.0: x 711.44 and 2,071.44 um on VDD, 691.44 and 2,051.44 um on VSS). The
currents at 1.25 times each load, from ``ir_taps.txt``, with release 2.0's
tap at the same edge and side:

==== ===== ======== =========== =========== ============= =============
rail edge  x (um)   MBIST, 2.0  MBIST,      traffic, 2.0  traffic,
                    (mA)        LDC16 (mA)  (mA)          LDC16 (mA)
==== ===== ======== =========== =========== ============= =============
VDD  north 711.44   21.34       21.98       14.91         21.28
VDD  north 2,111.44 20.71       21.13       9.86          11.14
VDD  south 711.44   22.67       23.24       15.77         22.08
VDD  south 2,111.44 21.41       22.05       9.61          11.06
VSS  north 731.44   21.14       22.21       14.79         21.57
VSS  north 2,131.44 20.95       20.93       9.99          10.88
VSS  south 731.44   22.51       23.48       15.68         22.38
VSS  south 2,131.44 21.54       21.78       9.68          10.74
==== ===== ======== =========== =========== ============= =============

Each rail's taps add up to the load's current within 0.002% (70.719 mA at the
MBIST load, 52.454 mA in traffic), and the report ends ``IR TAPS PASS``.

Under MBIST the four taps of a rail carry 23.7 to 26.6% of its current each.
In traffic the two western taps carry 32.5 to 34.1% each and the eastern ones
16.4 to 17.0% (release 2.0: 29.5 to 31.4% and 19.2 to 19.9%), so most of the
added traffic current enters through the western taps. The largest tap
current is 23.48 mA at 1.25 times the MBIST load (VSS, south, x 731.44 um;
release 2.0: 22.67 mA). The densities stay low: at most 2.935 mA/um on the
TopMetal1 strap (19.6% of 15 mA/um) and a mean of 0.324 mA/um2 over a TopVia1
array (23.1% of 1.4 mA/um2).

Not checked
~~~~~~~~~~~

- No other traffic pattern was solved. The margin between the two loads is now 0.013 points, so a heavier
  traffic pattern than the bench's workload could set the check instead of
  MBIST.
- As for the earlier releases, the drop is static and glitch power is left
  out.
