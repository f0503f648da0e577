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
tighter limit only makes sense once the gates are split as proposed below.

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

Proposal for LDC16
------------------

Split a gate whose registers spread, rather than move it. After global
placement, and before the clock tree is built, the layout flow would:

- group each gate's registers into clusters that one gate can reach within
  the radius, starting from the outermost register;
- make one copy of the gate for each further cluster (``make_instance``),
  with the same ``CLK``, ``GATE`` and ``SCE`` nets and a new ``GCLK`` net
  (``make_net``, ``disconnect_pin`` and ``connect_pin`` on the registers'
  clock pins);
- place each copy at its cluster's best spot through odb (``setLocation`` and
  ``setPlacementStatus``), then run ``detailed_placement`` and
  ``check_placement``.

The check counts the copies with ``--split-radius``. On release 2.0's DEF a
100 um radius needs 612 gates, 325 more than today, with 147 gates split. At
150 um it needs 444, 157 more, with 103 split. At 30.8 um² a gate, 325 copies
add about 10,000 um², 1.1% of the 889,851 um² cell area. The enable nets gain
fanout, which the flow's repair buffers. The copies change the netlist after
synthesis, so the placed equivalence check must cover them.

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
- The split. It was not tried in the layout flow. The counts ignore the moves
  of legalisation and the timing of the longer enable nets.
