Clock gate distances
====================

Every clock gate of the block is an ``sg13g2_slgcp_1`` (the RTL's
``ldc_clock_gate``), and the tree builder inserts buffers and inverters below
each gate before its registers. We measure how far each gate sits from the
registers it clocks.

Method
------

``checks/gate_distance.py`` reads a final DEF and the cell and macro LEFs for
the cell sizes. From each gate's ``GCLK`` net it follows the clock through
buffers, inverters and delay cells to the clock pins of the registers, and
takes each register's Manhattan distance to the gate, cell centre to cell
centre. It fails on a gate whose clock reaches anything else, on a gate that
clocks no register, and on a gate whose farthest register lies beyond the
limit. Beside the distances it reports the figures that point to the cause:
the gate's distance to its registers' centroid and to the driver of its
enable, the best single spot for the gate, and how many registers sit nearer
to the cells on their D and Q nets than to their gate.

The default limit is 1,200 um. Release 2.0's signed-off layout has its
farthest gated register 1,153.6 um from its gate, so the default holds a
derivative to what was signed off and fails a gate left across the die. A
tighter limit only makes sense once the gates are split, as in LDC16 (below).

Release 2.0
-----------

Run on the final DEF of the release build of commit 19ba7af
(``/var/cache/pieris-ldc/rel20/flow_2_0/results/final.def``, sha256
``5a6ff1af``, the DEF that the release run read), with the target's include
given to make::

    make -f Makefile -f mk/gates.mk gate-distance FINAL_DEF=/var/cache/pieris-ldc/rel20/flow_2_0/results/final.def

It passed at the default limit.

=================================================== ==============================
figure                                              value
=================================================== ==============================
gates, registers below them                         287, 7,392
buffers and inverters between                       2,133
register to its gate, median, 90%, worst            86.7, 314.2, 1,153.6 um
registers farther than 100, 200, 300 um             3,360, 1,705, 823
farthest register of a gate, median                 118.4 um
gates beyond 50, 100, 150, 200, 300 um              270, 166, 115, 99, 73
gate to its registers' centroid, median             8.4 um
gate to the driver of its enable, median            158.0 um
registers nearer their D and Q cells than the gate  5,911 of 7,392
=================================================== ==============================

The ten worst gates (all distances in um; best spot is the farthest register
if the gate sat where that distance is least, copies those needed to reach
every register within 100 um):

============================================================= ========= ======= ====== ====== ======== ===== ====== ======
gate                                                          registers buffers worst  median centroid best  enable copies
============================================================= ========= ======= ====== ====== ======== ===== ====== ======
``u_calc.u_work_gate``                                        34        25      1153.6 146.0  36.6     901.5 10.4   6
``u_port[2].u_lane.u_front.u_rx_gate``                        47        33      807.2  428.1  253.9    685.2 1217.8 4
``u_port[3].u_lane.u_demap.u_write_gate``                     41        36      779.9  227.0  33.1     532.1 133.6  4
``u_port[0].u_lane.u_hitless.u_map.u_collar.u_pipeline_gate`` 27        19      707.3  476.6  254.9    394.1 718.1  4
``u_port[3].u_lane.u_rdseq.u_read_gate``                      25        19      706.6  296.8  88.2     578.3 486.4  5
``u_port[1].u_lane.u_demap.u_write_gate``                     41        21      690.0  350.6  117.0    551.1 273.8  2
``u_port[1].u_lane.u_front.u_rx_gate``                        47        17      685.0  275.2  150.3    383.8 1117.8 4
``u_port[3].u_lane.u_front.u_rx_gate``                        47        27      678.7  491.6  142.9    637.1 1307.3 4
``u_regif.u_rdata_gate``                                      33        14      663.8  184.7  256.7    323.6 30.0   3
``u_port[2].u_lane.u_demap.u_write_gate``                     41        22      602.8  340.2  135.8    505.2 219.6  4
============================================================= ========= ======= ====== ====== ======== ===== ====== ======

The gate names drop the ``.u_cell`` of the kit cell. The per-gate table of all
287 gates is written to ``gates.tsv`` in the target's folder.

Cause
-----

The gates are not misplaced. A gate sits a median 8.4 um from the centroid of
its registers, so the placer already pulls it to them, and it is not held by
its enable logic, whose driver lies a median 158 um away. Even at the best
spot for each gate, 147 gates would still have a register beyond 100 um (median
farthest register 101.3 um, worst 901.5 um), and at the centroid nothing is
gained (median 118.2 um, worst 1,190.1 um).

The spread comes from the registers. The placer puts each register with the
cells on its D and Q nets: 5,911 of the 7,392 gated registers are nearer to
those than to their gate. One gate often loads data that comes from and goes to
far parts of the die. ``u_calc.u_work_gate`` loads the held measurement of
whichever port has its turn, and its ``work_port`` and ``work_fraction[0]``
bits sit near x = 1,711 um while the gate sits at x = 610 um and other
``work_fraction`` bits at x = 142 um. In port 2's ``u_rx_gate``, the
``rx_time`` bits sit 545 to 563 um above the gate and within 29 to 42 um of
their data cells, and ``meas_comma[2]`` sits 807 um away on the other side.
The 2,133 buffers and inverters below the gates are the tree builder's answer
to these distances, not their cause.

Gate split in LDC16
-------------------

LDC16's layout splits the gates after global placement and before the clock
tree (``flow_2_0/gate_split.tcl``, with ``LDC_GATE_SPLIT_RADIUS`` of 100 um in
``flow_16/config.mk``). Each gate's registers are grouped from the outermost
one inwards so that each group lies within 100 um of its centroid. Every
further group gets a copy of the gate with the same clock, enable and test
enable, and each gate or copy is placed at its group's centroid, which also
moves a gate with a single group. Stray flops are moved before the split. In
LDC16's release build the global placement log reads::

   [INFO FLW-0960] Clock gates split: 210 of 319 gates, 441 copies, radius 100 um.

The copies carry the suffix ``_split1``, ``_split2`` and so on. Release 2.0
keeps its layout and the default limit of 1,200 um.

LDC16
-----

Run on LDC16's release build (a clone of commit bc3d65b), read-only on its
final DEF, in 10 s::

    make gate-distance RELEASE=16 GATE_DIR=build/gates_16_record GATE_LIMIT_UM=400

It passed (``gate distance: pass, every register within 400 um of its
gate``), and its ``gates.tsv`` is the same as that of the own check in the
recording sign-off run. The limit of 400 um is ``GATE_LIMIT_16`` in the
Makefile. It was set from LDC16's placed layout, whose farthest register lay
378 um from its gate, and the final layout's worst is 377.5 um. The
count of registers beyond 100, 200 and 300 um is not printed by the check; it
was taken from the check's own DEF reader and clock tracing in a scratch
script, which gives release 2.0's 3,360, 1,705 and 823 again.

=================================================== ======================== ========================
figure                                              release 2.0              LDC16
=================================================== ======================== ========================
gates, registers below them                         287, 7,392               760, 8,022
buffers and inverters between                       2,133                    2,180
register to its gate, median, 90%, worst            86.7, 314.2, 1,153.6 um  34.9, 64.5, 377.5 um
registers farther than 100, 200, 300 um             3,360, 1,705, 823        29, 4, 2
farthest register of a gate, median                 118.4 um                 64.7 um
gates beyond 50, 100, 150, 200, 300 um              270, 166, 115, 99, 73    513, 17, 2, 1, 1
gate to its registers' centroid, median             8.4 um                   6.9 um
gate to the driver of its enable, median            158.0 um                 180.8 um
farthest register, gate at the centroid             118.2, 1,190.1 um        62.0, 278.8 um
(median, worst)
farthest register, gate at its best spot            101.3, 901.5 um          56.1, 212.6 um
(median, worst)
gates needed for 100 um, gates split                612, 147                 765, 4
registers nearer their D and Q cells than the gate  5,911 of 7,392           5,007 of 8,022
=================================================== ======================== ========================

The ten worst gates of LDC16 (columns as for release 2.0, full instance
names):

============================================================================ ========= ======= ===== ====== ======== ===== ====== ======
gate                                                                         registers buffers worst median centroid best  enable copies
============================================================================ ========= ======= ===== ====== ======== ===== ====== ======
``u_port[3].u_lane.u_remap.u_control_gate.u_cell``                           17        8       377.5 48.4   98.7     212.6 974.6  3
``u_regs.g_port[2].u_asym_gate.u_cell_split1``                               15        3       155.5 46.9   9.9      111.8 216.2  2
``u_port[0].u_lane.u_interp.u_stage1_gate.u_cell_split1``                    13        3       148.0 45.1   14.4     107.7 266.0  2
``u_regs.u_rdata_gate.u_cell_split1``                                        7         2       144.8 48.3   34.3     84.2  679.3  1
``u_regs.u_rdata_gate.u_cell_split2``                                        18        4       140.1 42.7   19.7     104.5 611.7  2
``u_regif.u_core_gate.u_cell``                                               22        8       135.7 40.8   5.4      99.8  191.8  1
``u_port[0].u_lane.u_dbuf.u_bank1.u_collar.u_pipeline_gate.u_cell_split2``   15        3       132.6 35.2   7.5      97.4  13.9   1
``u_port[3].u_lane.u_rdseq.u_stage2_gate.u_cell``                            35        7       127.3 41.0   26.0     75.4  40.8   1
``u_port[2].u_lane.u_dbuf.u_bank1.u_collar.u_pipeline_gate.u_cell_split1``   29        5       117.6 37.0   5.1      86.8  22.3   1
``u_regif.u_rdata_gate.u_cell_split1``                                       22        6       117.2 32.5   13.7     76.3  91.9   1
============================================================================ ========= ======= ===== ====== ======== ===== ====== ======

The median register now sits 34.9 um from its gate instead of 86.7 um, and
only 17 gates have a register beyond 100 um. The worst gate,
``u_port[3].u_lane.u_remap.u_control_gate``, was not split, and it sits
98.7 um from its registers' centroid. Seven of its 17 registers, bits 8 to 13
and 15 of port 3's remapper ``control_data``, lie 171 to 378 um south of it.
The scan step moved these bits 119.8 to 263.7 um south as chain ends,
after the split (the ``FLW-0956`` lines of the same log). The median distance to the enable driver
grew from 158.0 to 180.8 um, since each copy takes the enable net to its own
group. The copies' cost in timing and power is judged only by the sign-off's
timing checks and by the power record, where the gates' own clock rises from
0.71 to 1.95 mW at the workload (Where release 1.4's power goes, section
LDC16).

Bad inputs
----------

The check was shown failing once on each of these, and make exited non-zero:

- The DEF with ``u_regs.u_offset_gate.u_cell`` moved to (40.0, 75.6) um:
  ``FAIL u_regs.u_offset_gate.u_cell: a register 3089.2 um away, limit 1200
  um``.
- No DEF at ``FINAL_DEF``: ``gate-distance: no final DEF ...``.
- The DEF cut off after 50 MB: ``gate distance: no NETS section in ...``.

Not checked
-----------

- The timing and power cost of the distances. The release met timing with
  them, and the gate enables and test enables are timed by the sign-off and
  the scan enable check.
- A split of release 2.0's own layout. Its counts above ignore the moves of
  legalisation and the timing of the longer enable nets.

LDC16 with the split after the chains
-------------------------------------

LDC16's layout of commit c9383a0 failed the check: port 2's front-end gate
``u_hfn_gate`` clocked ``rx_hfn[5]`` and ``rx_hfn[6]`` 657.8 um away. The
scan step had moved both, as the lowest clk_core flops in the gap column of
row 3, to the chain-end pair 120 um and 245 um above the die edge, about
900 um south, after the split, and the tree builder then moved the gate
between its two groups. The split now runs after the chain stitching
(``flow_2_0/global_place_post.tcl``, commit 38c2271), so moved chain-end and
bridge flops get a copy of their gate beside them.

The next layout (38c2271) failed on two other gates, ``u_regif.u_core_gate``
(543.5 um) and ``u_regs.u_rdata_gate`` (406.8 um): the stitching had hung a
lockup latch on each gate's net, the split grouped only ``CLK`` pins, so the
latch stayed on the original gate, which then served a register 800 um away,
and the tree builder again moved the gate between them. The split now groups
lockup clock pins (``GATE_N``) with the registers (commit cdfe926).

On the layout of commit 276ff59 the global placement log reads::

   [INFO FLW-0960] Clock gates split: 219 of 319 gates, 535 copies, radius 100 um.

and the check passed with every register within 400 um of its gate, the
worst 110.2 um (``u_port[0].u_lane.u_front.u_meas_gate``, 25 registers),
against 377.5 um before the repairs. Release 2.0 splits no gates and keeps
the default limit; its worst is 838.0 um.
