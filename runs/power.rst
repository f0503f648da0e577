Where release 1.4's power goes
==============================

Release 1.4 is release 1.3's final layout, unchanged. We measured its power at
the typical corner of the sign-off power check (1.20 V, 25 C, the kit's
``typ_1p20V_25C`` cell and SRAM Liberty), with the flow's extraction
(``typ.spef``) and the activity of every pin from a dump of the final
netlist, at the two loads of the IR check:

- the sign-off workload: the ``workload`` run of the bench, over its traffic
  window (89,742.8 to 223,075.8 ns, 16,384 ``clk_core`` cycles), with every
  container of every port open, under the ``func`` constraints;
- the MBIST load: March C- on all twelve macros at once, started through the
  TAP, over the 640 cycles in which all twelve are busy (1,070.147 to
  6,278.467 ns), under the ``mbist`` constraints.

All figures below are from one run at commit 694dffb on release 1.4's
release build (final database, netlist and extraction of the release run at
82a5de2), in 11 minutes on 4 threads::

   make ir-mbist power FLOW_WORK=<release build>/flow IR_DIR=build/power_1_4/ir \
       POWER_DIR=build/power_1_4/groups POWER_ACTIVITY_DIR=build/power_1_4/activity \
       POWER_SIGNOFF=<release build>/signoff/ldc/power/instances.tsv

``ir-mbist`` simulated both loads again on the final netlist with the
release-independent bench and solved the grid. Its figures are release 1.4's
exactly: 97.61 mW and 0.876% on VDD at 1.25 times the MBIST load, 76.98 mW
and 0.721% at the traffic load (its traffic dump runs on 321 ns past the
window, into the core reset at the end of the run, which is why the window
below reads 76.97 mW). ``power`` then runs
``flow/power_instances.tcl`` in the layout tool (every instance's power),
``checks/power_breakdown.py`` (groups and units),
``checks/register_activity.py`` and ``checks/macro_access.py`` (registers and
macro accesses, from the same dumps) and ``checks/power_candidates.py``. All
159,773 pins were annotated from the dumps in both loads. The group and unit
tables must add up to ``report_power``'s total within 0.1%, or the run fails.

Power by group
--------------

A cell belongs to the clock network when it drives a clock pin of a flop,
latch or macro through buffers, inverters and the clock pins of clock gates
only: 2,286 cells for 7,807 clock sinks, the same set out of which the timer
propagates the clocks.

=========================================== ======== ========= ======= ======= ======== ========= ======= =======
group (mW)                                  traffic                            MBIST
------------------------------------------- ---------------------------------- ----------------------------------
\                                           internal switching leakage total   internal switching leakage total
=========================================== ======== ========= ======= ======= ======== ========= ======= =======
clock buffers and inverters (2,238)         8.254    9.150     0.001   17.405  8.242    9.103     0.001   17.345
clock gates (48)                            0.100    0.003     0.000   0.103   0.089    0.000     0.000   0.089
sequential: flops (7,753)                   22.011   1.911     0.005   23.927  18.648   0.253     0.005   18.906
sequential: scan lockup latches (10)        0.018    0.001     0.000   0.019   0.014    0.000     0.000   0.014
combinational: logic                        0.730    1.578     0.003   2.311   0.053    0.116     0.003   0.171
combinational: repair, hold, port buffers   0.602    2.085     0.001   2.687   0.089    0.459     0.001   0.549
tie, spare, antenna and fill cells          0.000    0.000     0.000   0.000   0.000    0.000     0.000   0.000
macros: delay buffer banks (8)              23.151   0.021     0.003   23.175  42.210   0.000     0.003   42.213
macros: container maps (4)                  7.336    0.009     0.000   7.345   18.316   0.002     0.000   18.318
total                                       62.202   14.758    0.013   76.973  87.660   9.933     0.013   97.605
=========================================== ======== ========= ======= ======= ======== ========= ======= =======

At the workload the macros take 40% (30.5 mW), the flops 31% (23.9 mW) and
the clock network 23% (17.5 mW); the logic and its buffers take 6.5%. Almost
all of the flops' power is internal, and most of that is the clock pin's own
energy on every edge: a flop on the free-running 122.88 MHz clock that never
changes draws 2.615 uW (``u_calc.cable[0]``). Only 768 of the 7,777 flops sit
behind clock gates. Under MBIST the macros double (60.5 mW) while the clock
network stays at 17.4 mW and the flops lose a fifth, since the traffic stops.

Power by unit
-------------

Named cells go to their unit by instance name. The synthesized and repair
cells of the flat netlist have no unit in their name, so each goes to the
units of the register, clock gate and macro pins that its output cone reaches
first, in proportion to the pins of each unit at that depth (31,801 cells);
a cell whose cone reaches only block outputs goes to the registers and macros
of its input cone (149 cells). Each clock network cell is split among units
in proportion to the clock sinks below it. Logic shared by two units is
therefore an estimate.

============================ ======== ========= ======= ========== ======= ========== =======
unit (mW, four ports summed) traffic                                       MBIST
---------------------------- --------------------------------------------- ------------------
\                            internal switching leakage clock tree total   clock tree total
============================ ======== ========= ======= ========== ======= ========== =======
front ends                   6.548    0.518     0.003   4.798      11.867  4.798      10.859
demapper                     1.081    0.442     0.000   0.536      2.058   0.536      1.431
delay buffer                 25.460   0.984     0.003   2.647      29.093  2.647      47.386
read sequencer               3.162    1.245     0.001   1.936      6.345   1.862      3.529
interpolator                 2.356    1.204     0.001   1.194      4.754   1.194      2.521
remapper                     2.019    0.589     0.000   1.058      3.666   1.058      2.273
hitless controller and map   10.086   0.338     0.001   2.646      13.071  2.646      23.773
other port logic             0.015    0.000     0.000   0.010      0.025   0.010      0.021
delay calculator             1.559    0.014     0.001   1.268      2.843   1.268      2.813
register port                0.969    0.008     0.001   0.900      1.878   0.900      1.852
east timing                  0.162    0.010     0.000   0.118      0.290   0.118      0.263
cycle counter                0.100    0.014     0.000   0.066      0.180   0.066      0.178
MBIST                        0.153    0.000     0.000   0.121      0.275   0.121      0.402
TAP                          0.068    0.000     0.000   0.161      0.229   0.161      0.233
reset and test control       0.009    0.000     0.000   0.017      0.026   0.017      0.026
top level                    0.102    0.239     0.000   0.032      0.373   0.032      0.046
total                        53.848   5.605     0.012   17.508     76.973  17.434     97.605
============================ ======== ========= ======= ========== ======= ========== =======

The delay buffer includes its eight banks and their MBIST collars, and the
hitless controller its four map SRAMs. Together the delay buffer and the read
sequencer draw 35.4 mW at the workload (50.9 mW under MBIST), of which 4.6 mW
is their clock tree. The front ends draw 11.9 mW, 4.8 mW of it clock tree,
because their 2,244 flops run on the free-running clock and 97% of their
ticks change nothing. The four ports stay within 10% of each other in every
row (per-port tables in ``power_breakdown.txt``).

Registers
---------

The final netlist holds 7,777 flops (7,651 scan flops, the TAP's 126 plain
flops) and 10 scan lockup latches. The 24 spare flops have their clock pin
tied low.

============================ ===== =========== =========== ===========
unit                         flops traffic:    traffic:    MBIST:
                                   kept ticks  gated off   kept ticks
============================ ===== =========== =========== ===========
front end                    2,244 96.9%       0.0%        99.6%
demapper                     236   72.9%       0.0%        98.8%
delay buffer                 696   92.7%       0.0%        90.8%
read sequencer               1,388 40.0%       53.6%       44.6%
interpolator                 500   77.3%       0.0%        99.9%
remapper                     460   75.3%       0.0%        100.0%
hitless controller and map   952   97.4%       0.0%        97.0%
other port logic             4     100.0%      0.0%        100.0%
delay calculator             582   99.7%       0.0%        99.7%
register port (``clk_core``) 328   99.9%       0.0%        100.0%
register port (``clk_reg``)  86    99.4%       0.0%        100.0%
east timing                  54    96.3%       0.0%        100.0%
cycle counter                32    93.8%       0.0%        93.8%
MBIST (``clk_core``)         57    100.0%      0.0%        84.3%
MBIST (``tck``)              2     100.0%      0.0%        100.0%
TAP (``tck``)                126   100.0%      0.0%        99.7%
reset and test control       6     100.0%      0.0%        100.0%
all flops with a clock       7,753 83.2%       9.8%        88.3%
============================ ===== =========== =========== ===========

A register-cycle is one flop in one cycle of its own clock (the ``clk_reg``
and ``tck`` flops count against those clocks). In each register-cycle the
flop's clock pin either ticks or is gated off, and a tick is *kept* when Q
has the same value after the edge as before it. The traffic window has
124.47 million register-cycles, of which 83.2% are kept ticks, 9.8% gated off
and 7.0% ticks that load a new value. No flop output changed away from an
edge of its own clock pin.

All 48 clock gates are the read pointer gates
``u_port[N].u_lane.u_rdseq.g_pointer[K].u_gate.u_cell``, and each has exactly
16 flops behind it (the pointer ``value[15:0]``, traced from each flop's clock
pin back through the tree to the gate). With them, 768 flops are gated and
6,767 ungated on ``clk_core``, 88 on ``clk_reg`` and 130 on ``tck``. The
pointers tick once a basic frame at the workload (gated off 96.9% of their
cycles) and never under MBIST.

Synthesis gave 4,235 of the flops an enable (a ``$_DFFE_`` register), and
those hold 66.2 million of the 103.6 million kept ticks. We grouped the flops
by RTL register, took the ports and containers together, and sorted the
groups by kept ticks. The largest groups whose clock runs while their enable
is low:

==================================== ================== ===== ========== =========
register group                       class              bits  kept ticks % of kept
==================================== ================== ===== ========== =========
``u_front.history_time``             other              1,024 16,777,146 16.2
``u_front.history_number``           other              256   4,194,288  4.0
``u_hitless.u_map.read_data[63:17]`` other              188   3,080,192  3.0
``u_hitless.fifo_data``              other              136   2,228,224  2.2
``u_front.meas_delta``               other              128   2,097,152  2.0
``u_front.pair_time``                other              128   2,097,140  2.0
``u_front.rx_time``                  other              128   2,097,140  2.0
``u_front.tx_time``                  other              128   2,097,140  2.0
``u_calc.cable``                     other              112   1,835,008  1.8
``u_calc.t14``                       other              108   1,769,472  1.7
``u_remap.current``                  idle-slot pipeline 128   1,698,464  1.6
``u_dbuf.u_bank1.read_data``         idle-slot pipeline 128   1,680,728  1.6
``u_dbuf.u_bank0.read_data``         idle-slot pipeline 128   1,680,349  1.6
``u_demap.write_data``               idle-slot pipeline 128   1,668,900  1.6
``u_regs.asym``                      configuration      96    1,572,864  1.5
``u_regs.toffset``                   configuration      96    1,572,864  1.5
==================================== ================== ===== ========== =========

Port registers are named without their ``u_port[N].u_lane.`` prefix. By
class:

=================== ===== ========== ========= ===================================================
class               bits  kept ticks % of kept contents
=================== ===== ========== ========= ===================================================
configuration       242   3,886,628  3.8       register-written settings, the TAP's IR and
                                               ``MBIST_CTRL``
pointer and state   816   1,130,544  1.1       read pointers (gated) and the 48 open flags
idle-slot pipeline  1,980 26,180,967 25.3      demapper write register, read sequencer stages,
                                               bank capture, interpolator, remapper, map target
other               4,715 72,390,302 69.9      transmit timestamp history (20.8% of all kept
                                               ticks), receive timestamps and measurement (10.4%),
                                               delay calculator (9.2%), MBIST collars (9.1%),
                                               map copy and register access (5.1%), unused map
                                               capture bits (3.0%), and smaller groups
=================== ===== ========== ========= ===================================================

In the idle-slot pipeline 16.6 million ticks fall where the stage's valid
bit is low (the valid flop of the same port in the dump), and in 0.9 million
of them the stage still loads a new value (mostly the interpolator output,
which is forced to zero in idle slots). The MBIST collars load their address
and data pipeline every cycle from the idle engine bus, and the upper 47 bits
of the map read capture are loaded on every map read though only the MBIST
compare uses them. The classes are our reading of the RTL.

Macros
------

The accesses are counted at the macro pins in the same dumps: a read is MEN
with REN and without WEN, a write MEN with WEN, at a rising edge of the port's
clock (or of its BIST clock while ``BIST_EN`` is set). Rates are per
``clk_core`` cycle; all eight banks have the same rates, and so have the four
maps.

================ ======= ================ ============ ============= ===============================
macro            load    chip select      reads        writes        reads of a word already read
================ ======= ================ ============ ============= ===============================
bank (each of 8) traffic 0.5625           0.3750 (B)   0.1875 (A)    49.9%
map (each of 4)  traffic 0.3750           0.3750       0             99.8%
bank (each of 8) MBIST   1.0000           0.1016 (B)   0.8984 (A)    (March C-)
map (each of 4)  MBIST   0.9984           0.5000       0.4984        (March C-)
================ ======= ================ ============ ============= ===============================

Against the accesses that the data need:

- Bank reads: a read is not needed when its container is closed, when its
  sample never reaches an east word, or when it fetches the newer sample of a
  container whose fraction is 0 (the interpolator then returns the older
  sample alone). The workload's fractions are 16 to 60 on every port, so all
  49,152 bank reads of the window are needed, and every one had its sample
  valid three edges later. Half of them (49.9%) fetch the word that the same
  bank returned one frame earlier with no write in between: the older sample
  of a frame is the newer sample of the frame before.
- Bank writes: every container slot is written every basic frame, enabled or
  not, as the interface requires for a container that opens later, so every
  write is needed.
- Map reads: the hitless controller reads every container's active entry once
  a basic frame. A read is not needed when its word was read before with no
  write to it since. 24,528 of the 24,576 map reads are such repeats (99.8%);
  the 48 others are the first read of each entry in the window. None of the
  reads returns the same word as the read before it, since consecutive reads
  are of different containers.
- Under MBIST every access is a March C- step and needed.

The energy per access comes from the SRAM Liberty: the ``rise_power`` of the
port's clock pin in the group whose ``when`` holds (every value is a scalar,
so it holds at any clock slew).

============================ ======== ======== ============================================== ==========
macro                        read pJ  write pJ clock edge while deselected, pJ                leakage nW
============================ ======== ======== ============================================== ==========
512x32 two-port (per port)   36.010   42.317   0 (WEN, REN low), 0.539 (WEN high), 0.323 (REN  318.9
                                               high)
64x64 single-port            39.051   50.498   0 (WEN, REN low), 2.588 (WEN high), 0.251 (REN  49.5
                                               high)
============================ ======== ======== ============================================== ==========

At the measured rates the clock pins give 2.819 mW per bank and 1.819 mW per
map, and with the other pins 2.894 and 1.831 mW, equal to the power run's
macro figures within 0.003 mW. The 24,528 repeated map reads cost 7.14 mW
(a read less the deselected edge that would replace it), 97% of the maps'
power at the workload. The deselected edges themselves cost 1.55 mW, because
each bank's write port has WEN tied high and its read port REN tied high, on
the functional and BIST sides alike, and each map's REN is high while idle.

Two power figures
-----------------

The sign-off power check reads 94.14 mW at the workload, our run 76.97 mW on
the same layout over the same window (release 1.1's layout read 76.12 mW, in
``runs/ir.rst``). Set beside the sign-off's own instance table
(``signoff/ldc/power/instances.tsv`` of the release run) and grouped the
same way:

=========================== ============= ============= ============= ============= ==========
group (mW)                  internal, own internal,     switching,    total, own    difference
                                          sign-off      own/sign-off  / sign-off
=========================== ============= ============= ============= ============= ==========
clock buffers and inverters 8.254         8.254         9.150         17.405/17.405 0.000
clock gates                 0.100         0.104         0.003         0.103/0.107   0.004
flops                       22.011        39.136        1.911/1.912   23.927/41.053 17.125
scan lockup latches         0.018         0.035         0.001         0.019/0.036   0.017
logic and buffers           1.332         1.353         3.663         4.998/5.019   0.021
macros                      30.488        30.488        0.030         30.521/30.521 0.000
total                       62.202        79.370        14.758/14.759 76.973/94.141 17.168
=========================== ============= ============= ============= ============= ==========

The whole difference lies in the internal power of the flops and latches
(16.46 mW of it in the 7,408 ``sg13g2_sdfrbpq_1``). The activities are not
the cause: of the 159,455 pins that the sign-off's activity file sets, 702
pins at the receive inputs differ from our dump by more than 1%, the summed
density differs by 0.013%, and the switching power agrees to 1 uW. Our
script gave the same 76.975 mW with the sign-off's activity file, its
ports-only constraints, its extraction and its macro Liberty read in place of
ours (trials with a copy of ``flow/power_instances.tcl`` outside the
repository, not kept).

The cause is how the two timers read the kit's flop Liberty. The scan flop's
CLK pin has seven internal power tables with a ``when`` condition and one
without, and its D and SCD pins one of each; each table without a condition
repeats the values of a table with one. The layout tool's timer applies the
table without a condition only to the states that no ``when`` covers, while
OpenROAD's timer, which the sign-off check uses, adds it at full weight on
top. So on every edge of a flop that holds its value the sign-off counts the
clock pin's energy twice: 21.5 fJ a cycle against 10.6 fJ, or 5.274 against
2.615 uW for ``u_calc.cable[0]``. OpenROAD's own ``report_power`` on the same
layout and activity gave 94.141 mW, the sign-off's figure, instance for
instance; with the 57 input-pin tables without a condition removed from a
copy of the cell Liberty it gave 72.58 mW and the layout tool 72.34 mW, and
``u_calc.cable[0]`` 2.615 uW in both (trials, not kept).

========================================================== ========= =========
trial, workload window (mW)                                flops     total
========================================================== ========= =========
own run (dump, ``func`` constraints)                       22.011    76.974
own script, the sign-off's activity, constraints,          22.011    76.975
extraction and macro Liberty
OpenROAD, the same inputs                                  39.136    94.141
OpenROAD, tables without a condition removed               17.646    72.578
layout tool, tables without a condition removed            17.413    72.342
========================================================== ========= =========

Release 2.0's power goal should be set on the sign-off check's figure
(``power_mw``, 94.14 mW for release 1.4). It is the figure that the sign-off
measures on every release, that its ``record`` check holds to the recorded
run, and that a ``[[goal]]`` of the limits can name; its own IR check also
works from it. It counts the clock energy of every held flop twice, so it is
an upper bound, 22% above our figure, and it rewards clock gating about 1.7
times as much as our figure does. The table of candidates below gives both
figures, and our 76.97 mW stays the engineering figure for the chip's power
budget.

Candidates
----------

Each candidate keeps the function, the clock and the throughput. None is made
here. The savings are estimates from the measured figures of this run
(``power_candidates.txt``, written by ``checks/power_candidates.py``):

- A gated tick saves the flop's tick, 21.30 fJ (the median of the 4,295
  ``sg13g2_sdfrbpq_1`` that hold their value on the free-running clock;
  42.95 fJ in the sign-off's table), and its share of the leaf clock
  buffers, 10.70 fJ (10.21 mW over 7,765 sinks).
- Each added clock gate costs its own clock every cycle, 17.45 fJ (the mean
  of the 48 gates), and one sink of the upper tree, 6.00 fJ. We assume 16
  flops behind each gate, as behind the pointer gates.
- A macro access saved is priced at the read's energy less the deselected
  edge that replaces it, and added registers at their loads and gates.

== ================================================ ========== ========== ========== ===========
#  candidate                                        own figure sign-off   MBIST load area (um2)
                                                    (mW)       figure     (mW)
== ================================================ ========== ========== ========== ===========
1  clock gates on the 4,034 ungated flops that      14.93      25.52      15.10      +7,800 of
   synthesis gives an enable                                                         gates
2  enables on the MBIST collars' pipelines and on   2.46       4.21       -0.12      +1,300
   the unused map capture bits (656 flops)
3  idle-slot pipeline stages without an enable,     2.79       4.82       4.59       +2,400
   gated by their valid bit (1,224 flops)
4  map entries held in registers, the map read      6.99       6.99       0          +53,400
   only when an entry may have changed
5  the newer sample of a frame kept for the next    6.24       6.24       0          +99,000
   frame instead of a second bank read
6  WEN and REN low on deselected edges              1.55       1.55       1.31       none
7  clock tree with leaves of 16 sinks instead of 8  2.4 to 5.2 2.4 to 5.2 2.4 to 5.2 less
8  operand isolation in the interpolator            below 0.3  below 0.3  0          +isolation
== ================================================ ========== ========== ========== ===========

The flops of 1, 2 and 3 do not overlap, so their savings add. 7 acts on the
same leaf buffers as 1 to 3, so with them it saves less than alone. All eight
together would take about 37 to 40 mW off our 76.97 mW and 52 to 55 mW off
the sign-off's 94.14 mW, most of it from clock gating (1 to 3) and the two
macro candidates (4 and 5).

1. Clock gates on enabled register groups, by synthesis (clock-gate
   inference on the registers that already have an enable) or in the RTL.
   About 253 gates replace the enable multiplexers of 4,034 flops. The
   enable must then reach the gate one clock stage ahead of the flops, a few
   hundred picoseconds off paths whose worst setup slack is +0.557 ns (func,
   slow, release 1.4), so some enables may need to be registered earlier.
   Hold and latency do not change. In test, every new gate takes the test
   enable ``scan_en & test_mode`` as the 48 pointer gates do, ``scan_en``
   reaches 253 more pins (the capture mode has +12.491 ns on that path), and
   capture exercises each gate's own enable. MBIST is not affected. The
   bench covers it unchanged at the pins: a register that misses or gains a
   load changes an east word, a register read, a timestamp or an MBIST
   result that it checks. The largest groups are the transmit timestamp
   history, the receive timestamps and measurement, and the delay
   calculator, which change once per hyperframe or measurement. Under MBIST
   this candidate alone takes 15.1 mW off the load.
2. Enables on the MBIST collars' address and data pipelines (they load every
   cycle from the idle engine bus) and on the upper 47 bits of each map read
   capture (only the MBIST compare uses them). This is an RTL change. The
   collars' gates open with MBIST, so the MBIST load keeps its power and
   gains the gates' own clock (0.12 mW), and the MBIST access pattern stays
   as it is. Test costs as in 1. The bench covers the collars through its
   MBIST and TAP runs (pass, fail and first failing address read through the
   TAP), and the map capture bits only through MBIST, which reads them.
3. Idle-slot pipeline stages gated by their valid bit: the demapper write
   register, the read sequencer stages, the bank capture registers and the
   interpolator, in the slots where no container sample passes. This is an
   RTL change. The valid bits are registers one stage ahead, so the gate
   enables are early and the latency stays at 11 cycles. Under MBIST the
   valid bits stay low, so it also takes 4.6 mW off the MBIST load. The
   bench checks every sample of every open container at the pins, and closed
   containers send zero, so a stage that misses a load shows.
4. Map entries held in registers: each port keeps the 12 active 17-bit
   entries (816 flops, 51 gates) and reads the map only after a register
   write, a swap, the copy or MBIST, when an entry may have changed. This is
   the chip-select candidate for the maps; 99.8% of their reads return a word
   already read. It saves 7.14 mW of map reads (97% of the maps' power at the
   workload) for 0.15 mW of gates. The target path then starts from
   registers instead of the macro's 5.2 ns read, so timing gains; latency is
   not affected, since the map feeds the target, not the sample path. The
   816 flops join the scan chains (about 102 a chain), and after MBIST the
   held words must be reloaded, since March C- leaves other data in the map;
   the MBIST access pattern does not change. The bench writes the active half
   while containers run and checks that the delay starts moving within two
   east basic frames (``swap``, ``limits``), swaps and copies, and reopens
   the containers after MBIST with new map writes (``mbist``), so it would
   see a stale held word in those cases.
5. The newer sample kept: the older sample that a container reads in a frame
   is, with no write in between, the newer sample that it read one frame
   before (49.9% of bank reads). A 32-bit register per container and port
   (1,536 flops, loaded once a frame) would replace the second read. It
   saves 6.57 mW of bank reads for 0.33 mW of loads and gates, and costs
   about 99,000 um2, the most area of all. Where a step of the pointer moves
   the integer sample by 0 or 2 instead of 1, the bank must still be read,
   which the read sequencer knows in stage 2. Latency and timing stay as
   they are, since the register feeds the same capture stage. The flops join
   the chains (192 a chain). The bench checks every sample at the pins while
   delays step up and down, and it does reach the steps that move the integer
   sample by 0 or 2. A scratch probe of the read sequencer (not kept) counted
   steps of 0 on every port (4, 3, 3 and 8 in ``limits``) and steps of 2 on
   ports 0 to 2 (12, 12 and 60 in ``long_t14``, and a few in ``limits`` and
   ``swap``), but none of 2 on port 3, in the seven runs it watched
   (``workload``, ``phases``, ``long_t14``, ``limits``, ``swap``,
   ``core_reset``, ``relock``). The ports share one design, so a reused
   sample at such a step would show on the others.
   The chip-select candidate for the banks saves nothing at this workload:
   every bank read is needed (no closed container is read, and no fraction is
   0), and every write is needed because every slot is written every frame.
6. WEN and REN driven low on deselected edges: the banks' write port has WEN
   tied high and the read port REN tied high (functional and BIST sides), and
   the maps hold REN high while idle. Driven from MEN instead, each
   deselected edge costs 0 instead of 0.32 to 0.54 pJ in the Liberty model,
   1.55 mW at the workload and 1.31 mW under MBIST. The pins take the timing
   of MEN (setup at most 0.85 ns at slow) and may need a few more hold
   buffers. The BIST side's enables come from the collar, so the MBIST
   access pattern stays. The bench covers it: a wrong level loses writes or
   reads, which change samples and MBIST results. Whether the silicon draws
   this edge energy was not checked.
7. A clock tree with 16 sinks per leaf instead of 8 halves the 1,228 leaf
   buffers, whose internal power is 4.74 mW, and the upper tree then drives
   half as many leaves (5.73 mW in all): 2.4 to 5.2 mW, at both loads. It
   needs the fanout limit of 8 in the constraints raised for clock nets, which
   the sign-off's electrical check judges; leaf slews and skew grow, and hold
   repair may add buffers at the fast corner. Function, scan and MBIST do not
   change, and no bench run sees it; the sign-off's timing and electrical
   checks do.
8. Operand isolation in the interpolator on control words and idle slots
   saves little: its stage-1 registers never changed in a slot with the
   valid bit low (0 of 2,990,080 such ticks), so its arithmetic (1.15 mW of
   logic) switches only for samples. The only idle-slot activity left is the
   output forced to zero, 400,920 changes of the 128 sample bits, which with
   the remapper's logic (0.50 mW) bounds the saving below 0.3 mW.

MBIST load and static IR
------------------------

MBIST stays the higher load for IR. Its 97.6 mW are 60.5 mW of macros,
which March C- needs at every access on all twelve macros at once, and
17.4 mW of clock tree. Candidates 1, 3, 6 and 7 lower it by about 23 to
26 mW, to about 72 to 74 mW; 2 raises it by 0.12 mW, and 4 and 5 leave it as
it is. The traffic load would fall further, to about 37 to 40 mW, so the
margin between the two loads grows. Only running the macros of MBIST in
groups instead of all at once would lower the macro part, at the cost of
test time.

The register report's macro count also shows that the project's own IR check
counts each map 1.01 mW low under MBIST: it takes the probability of each
``when`` condition from independent pin duties, and the BIST side's WEN and
REN of a map are never high together. Counted access by access the four
maps draw 4.04 mW more, so the MBIST load is 101.6 mW instead of 97.6 mW.
Scaled in proportion, the worst drop at 1.25 times that load is about 0.91%
on VDD instead of 0.876%, against 2%; the grid was not solved again.

Not checked
-----------

- The unit split of logic shared by two units, and the clock tree split by
  sink count, are estimates (see Power by unit).
- The register classes are our reading of the RTL. Pipeline groups without a
  valid bit are counted by kept ticks only.
- The candidates' savings use one tick energy and one leaf share for every
  flop, and the number of gates assumes 16 flops per gate. The area, timing
  and test costs are estimates; none was synthesized or placed.
- Glitches are not counted by either power figure, and the macro energies are
  the Liberty model's.

Release 2.0
-----------

Release 2.0 makes the power record's candidates 1 to 4 and 6: clock gates on
every enabled register group of eight bits or more (with the collars' and the
idle-slot stages' enables), the map entries held in registers, and WEN and REN
low whenever MEN is low (the design specification, section Release 2.0). It
does not make candidate 5 (the newer sample kept) or 7 (leaves of 16 sinks):
both targets were met without them (below), and 5 would have cost about
99,000 um2, which the outline's 54% would not have held (53.4% without it).

All figures of release 2.0 are from its release build (a fresh clone of commit
19ba7af): ``ir-mbist`` and ``power-breakdown`` ran as own checks of ``make
signoff``, ``power-activity`` afterwards on the same build and dumps. The
macros are counted access by access in both loads (``checks/macro_access.py
power``), since the layout tool prices them from independent pin duties, which
once WEN and REN follow MEN gives the banks 7.20 mW at the workload where each
access counted gives 21.68 mW. Release 1.4's figures are those of the sections
above; its macros counted access by access differ from the tool's by 0.013 mW
at the workload and by 4.04 mW under MBIST (101.65 against 97.61 mW,
``runs/ir.rst``).

============================================ ============ ============ ============ ============
group (mW, own analysis)                     workload 1.4 workload 2.0 MBIST 1.4    MBIST 2.0
============================================ ============ ============ ============ ============
clock network (buffers, inverters, gates)    17.51        11.89        17.43        12.21
flops and latches                            23.93        10.28        18.92        6.44
logic, repair, hold and port buffers         5.00         4.27         1.13         0.77
macros: delay buffer banks                   23.18        21.70        42.21        41.03
macros: container maps                       7.35         0.00         22.36        22.24
leakage (in the rows above)                  0.013        0.014        0.013        0.014
total                                        76.97        48.14        101.65       82.68
============================================ ============ ============ ============ ============

The workload falls by 28.83 mW (37.5%), against the target of at most
53.9 mW. The flops save 13.65 mW, the clock network 5.62 mW, the maps 7.35 mW
(no map access at all at the workload) and the banks 1.48 mW (the deselected
edges, which now cost nothing, about candidate 6's 1.55 mW). By unit:

============================= ============ ============
unit (mW, with its clock)     workload 1.4 workload 2.0
============================= ============ ============
delay buffer                  29.09        25.25
hitless controller and map    13.07        4.16
front end                     11.87        3.81
read sequencer                6.35         4.14
interpolator                  4.75         2.93
remapper                      3.67         3.11
delay calculator              2.84         0.64
demapper                      2.06         2.35
register port                 1.88         0.48
MBIST                         0.28         0.30
TAP                           0.23         0.24
============================= ============ ============

The demapper rises by 0.29 mW. Its bank write register's gate is open in most
cycles (the demapper is gated off in 34.2% of its register-cycles), so it saves
little; we did not trace the rest of the rise.

Registers
~~~~~~~~~

Release 2.0 holds 8,721 flops with a clock (7,753 in release 1.4; the 816 held
map entries are most of the difference) behind 287 gates. Over the workload's
140.3 million register-cycles, 15.4% are ticks that keep the value (release
1.4: 83.2%), 78.6% are gated off (9.8%) and 6.0% load a new value. The front
end is gated off in 88.6% of its cycles, the delay calculator in 96.1%, the
hitless controller in 84.0%, the delay buffer's capture and collars in 85.2%.
The demapper (34.2%), interpolator (60.5%) and remapper (31.7%) gate less,
since their stages carry a sample in most slots. Under MBIST, 76.3% of the
register-cycles are gated off.

Macros
~~~~~~

Each bank still takes 0.5625 accesses a cycle at the workload (0.375 reads,
0.1875 writes), all needed. The maps take none: the held entries serve the
fixed slots, and no register access falls in the window (release 1.4: 0.375
reads a cycle, 99.8% of them of a word read before). Under MBIST every macro
is selected in every cycle, as before. With WEN and REN low while MEN is low,
a deselected clock edge costs nothing in the Liberty model, where it cost 0.32
to 0.54 pJ.

Two figures
~~~~~~~~~~~

The sign-off power check reads 38.66 mW (release 1.4: 94.14 mW), 41% of
release 1.4 against its goal of at most 65.9 mW in ``signoff/ldc_2_0.toml``.
Our own analysis reads 48.14 mW. The two differ by 9.47 mW, in two places,
grouped alike from the sign-off's instance table:

======================================= =========== ============
group (mW, workload)                    own         sign-off
======================================= =========== ============
flops (internal)                        8.54        13.47
delay buffer banks                      21.70       7.22
all other groups                        17.90       17.97
total                                   48.14       38.66
======================================= =========== ============

- The flops: the sign-off's timer adds the flop Liberty's tables without a
  ``when`` condition at full weight, as in release 1.4 (section Two power
  figures above), now 4.93 mW.
- The banks: the timer prices a macro's ``when`` groups by independent pin
  duties. With WEN equal to MEN, the probability it takes for MEN and WEN high
  together is the product of their duties, not their common duty, so it
  counts each write and read at a fraction of its energy: 7.22 mW against
  21.70 mW counted access by access.

So the sign-off's figure is the lower one for release 2.0, where it was the
higher one for release 1.4, and our own figure is the one to budget with. Both
meet their targets.

MBIST load and static IR
~~~~~~~~~~~~~~~~~~~~~~~~

MBIST stays the higher load: 82.68 mW, 18.97 mW below release 1.4's 101.65 mW
counted alike, inside the plan's 17 to 21 mW. The clock network (5.22 mW) and
the flops (12.48 mW) give most of it, the banks 1.18 mW and the maps 0.12 mW. The own IR check gives 0.739% on VDD and
0.727% on VSS at 1.25 times that load (release 1.4, counted alike: 0.888% and
0.883%), and 0.561% and 0.554% at 1.25 times the workload, against 2%. The
sign-off's IR check reads 0.271% at the workload.

Not checked
~~~~~~~~~~~

- Glitches are not counted by either figure, and the macro energies are the
  Liberty model's.
- The unit split of logic shared by two units, and of the clock tree by sink
  count, are estimates, as for release 1.4.
- Candidates 5 and 7 were not tried on release 2.0.

LDC16
-----

LDC16 has no power target. Its figures are from LDC16's release build (a
clone of commit bc3d65b): ``make power-breakdown RELEASE=16`` on the dumps
that ``ir-mbist`` left as an own check of ``make signoff RELEASE=16
SIGNOFF_ARGS=--record``, and that run's sign-off power check. The workload
is the bench's ``workload`` run over the same window as before (89,742.8 to
223,075.8 ns), now with all 16 containers of every port open, and the MBIST
load is the same 640 cycles of March C- on all twelve macros. Our figure
counts the macros access by access, as for release 2.0. The sign-off check
judges only the workload, so it gives no MBIST figure. Release 2.0's figures
are those of its own ``power_breakdown.txt`` and sign-off run.

By group
~~~~~~~~

========================================= ========= ========= ========= ========= ========= =========
group (mW)                                workload, own       workload, sign-off  MBIST, own
----------------------------------------- ------------------- ------------------- -------------------
\                                         2.0       LDC16     2.0       LDC16     2.0       LDC16
========================================= ========= ========= ========= ========= ========= =========
clock network (buffers, inverters, gates) 11.89     14.33     11.95     14.52     12.21     13.95
flops and latches                         10.28     12.28     15.21     18.02     6.44      6.60
logic, repair, hold and port buffers      4.26      7.41      4.29      7.43      0.77      1.04
macros: delay buffer banks                21.70     28.93     7.22      12.45     41.03     41.03
macros: container maps                    0.00      0.00      0.00      0.00      22.24     22.24
leakage (in the rows above)               0.014     0.015     0.014     0.015     0.014     0.015
total                                     48.14     62.94     38.66     52.42     82.68     84.86
========================================= ========= ========= ========= ========= ========= =========

Release 2.0's MBIST macros are split here as its ``mbist.macros`` counts them
(5.128 mW a bank, 5.559 mW a map). The Release 2.0 section's table had split
the same 63.27 mW as 40.21 and 23.06 mW; it now gives the figures of its
``power_breakdown.txt`` (41.03 and 22.24 mW).

At the workload LDC16 draws 14.81 mW more than release 2.0 on our figure
(+30.8%) and 13.75 mW more on the sign-off's. The banks give 7.22 mW of it.
Each bank now takes 0.5 reads and 0.25 writes a cycle, where release 2.0's
took 0.375 and 0.1875 (``traffic.macro_power.txt``: 8,192 read and 4,096
write edges a bank in the 16,384 cycles, against 6,144 and 3,072), which is
the 16 to 12 ratio of the containers. The clock network gives 2.44 mW, the
flops 2.00 mW and the logic 3.14 mW. The final netlist has 9,405 flops
against 8,754 (spares included), of which the held map entries give 272 (1,088 against 816) and the
read pointers 256 (1,024 against 768). Its 760 clock gates (287 in release
2.0) are the 319 of the netlist and the 441 copies that the layout's gate
split adds, and the gates' own clock rises from 0.71 to 1.95 mW. The clock
network has 4,178 cells for 9,433 sinks (3,496 for 8,782).

Under MBIST the macros draw the same 63.26 mW as in release 2.0, since
March C- does not depend on the container count. The 2.18 mW rise is the
clock network (1.75 mW), the logic (0.27 mW) and the flops (0.16 mW).

By unit
~~~~~~~

The sign-off's instance table was split among units with the rules of
``checks/power_breakdown.py`` (a scratch script outside the repository, which
reproduces our own unit tables for both releases).

============================== ========= ========= ========= ========= ========= =========
unit (mW, with its clock tree) workload, own       workload, sign-off  MBIST, own
------------------------------ ------------------- ------------------- -------------------
\                              2.0       LDC16     2.0       LDC16     2.0       LDC16
============================== ========= ========= ========= ========= ========= =========
front end                      3.81      4.77      4.53      5.49      2.72      3.35
demapper                       2.35      3.08      2.84      3.65      1.43      1.70
delay buffer                   25.25     33.22     11.06     17.15     45.17     45.19
read sequencer                 4.14      5.70      5.10      7.03      1.71      2.30
interpolator                   2.93      3.75      3.48      4.46      0.40      0.43
remapper                       3.11      4.60      3.81      5.49      1.88      1.98
hitless controller and map     4.16      4.67      4.96      5.50      27.17     27.25
other port logic               0.03      0.03      0.04      0.04      0.03      0.03
delay calculator               0.64      0.85      0.74      0.95      0.52      0.77
register port                  0.48      0.52      0.54      0.58      0.40      0.48
east timing                    0.18      0.17      0.21      0.20      0.32      0.31
cycle counter                  0.21      0.23      0.27      0.30      0.21      0.23
MBIST                          0.30      0.35      0.43      0.48      0.44      0.51
TAP                            0.24      0.28      0.34      0.38      0.24      0.28
reset and test control         0.04      0.04      0.04      0.05      0.04      0.04
top level                      0.28      0.67      0.28      0.68      0.02      0.02
total                          48.14     62.94     38.66     52.42     82.68     84.86
============================== ========= ========= ========= ========= ========= =========

- The delay buffer rises by 7.98 mW at the workload, most of it the bank
  accesses above.
- The read sequencer rises by 1.56 mW with its 256 more pointer flops and
  16 more open flags, and its clock tree share goes from 1.87 to 2.57 mW.
- The sample path (demapper, interpolator, remapper) rises by 3.04 mW
  together, since it carries the samples of 16 open containers a frame
  instead of 12. The remapper also has 112 more flops.
- The front end keeps its 2,244 flops, but its 60 gates became 198 in the
  split, and its clock tree share goes from 1.86 to 2.48 mW.
- The hitless controller rises by 0.51 mW with its 272 more held entries.
  Its maps still take no access at the workload.

The delay buffer of each port is within 1% of the others at both loads. The
smaller units differ more between ports, up to 25% for the hitless controller
at the workload (1.06 to 1.32 mW, per-port tables in ``power_breakdown.txt``).

Two figures
~~~~~~~~~~~

The two figures differ by 10.53 mW at the workload (9.47 mW for release
2.0), for the same two reasons as in release 2.0. The sign-off's timer prices
the banks from independent pin duties, 12.45 mW against 28.93 mW counted
access by access (-16.47 mW), and it adds the flop Liberty's tables without
a ``when`` condition at full weight (+5.74 mW, most of it in
``sg13g2_sdfrbpq_1``). The clock gates add 0.18 mW. Our figure is the one to
budget with.

Not checked
~~~~~~~~~~~

- ``power-activity`` was not run on LDC16, so there are no register-cycle or
  access-need tables for it. The access rates above are read from
  ``traffic.macro_power.txt``, and the flop counts from the instance table.
- The sample path's rise is put down to the 16 open containers from the
  bank write rate. It was not traced register by register.
- Glitches, and the unit split of shared logic and of the clock tree, as for
  release 2.0.
