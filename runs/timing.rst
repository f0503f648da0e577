Worst timing paths
==================

The sign-off timer writes, for every mode and corner, the five worst paths of
each path group in ``setup.rpt`` and ``hold.rpt``. The groups are the three
clocks, ``asynchronous`` (recovery and removal) and ``path delay`` (the
exceptions' maximum delays). The worst path of a mode and check is the one
with the least slack over all groups at the three corners. So the reports
already hold every path below, and no timing session of our own was needed.

Each excerpt keeps the launch clock edge, the start point's clock pin with its
latency, the three largest stage delays after it, the end pin and the arrival.
It then gives the capture edge, the capture clock pin, the adjustments, the
required time and the slack. ``...`` marks rows left out. A stage's delay
includes the wire into its pin, since the report lists output pins only.
Times are in ns.

Release 2.0
-----------

The release run of release 2.0, ``signoff run signoff/ldc_2_0.toml
--release`` on the release build of commit 19ba7af, wrote the folder
``/var/cache/pieris-ldc/rel20/signoff/ldc_2_0_release``. The tables and
excerpts were made from its ``timing/<mode>/<corner>/`` reports with::

    python3 checks/timing_excerpts.py --timing /var/cache/pieris-ldc/rel20/signoff/ldc_2_0_release/timing

======= ===== =============== ================================== ================================== =========== ========
mode    check corner          start                              end                                clock       slack ns
======= ===== =============== ================================== ================================== =========== ========
func    setup slow_1p08V_125C ``u_regif.core_addr[3]$_DFF_PP0_`` ``u_regs.core_rdata[4]$_DFF_PP0_`` clk_core    +0.8134
func    hold  fast_1p32V_m40C ``tms``                            ``u_tap.tap_state[2]$_DFF_PN1_``   tck         +0.1112
mbist   setup slow_1p08V_125C ``u_regif.core_addr[3]$_DFF_PP0_`` ``u_regs.core_rdata[4]$_DFF_PP0_`` clk_core    +0.8134
mbist   hold  fast_1p32V_m40C ``tms``                            ``u_tap.tap_state[2]$_DFF_PN1_``   tck         +0.1112
shift   setup slow_1p08V_125C ``u_tap.tdo_en$_DFF_NN0_``         ``tdo_en``                         tck' to tck +2.2830
shift   hold  fast_1p32V_m40C ``tms``                            ``u_tap.tap_state[2]$_DFF_PN1_``   tck         +0.1112
capture setup slow_1p08V_125C ``u_tap.tdo_en$_DFF_NN0_``         ``tdo_en``                         tck' to tck +2.2830
capture hold  fast_1p32V_m40C ``tms``                            ``u_tap.tap_state[2]$_DFF_PN1_``   tck         +0.1112
======= ===== =============== ================================== ================================== =========== ========

The worst slack of each mode, check and corner:

======= ===== =============== =============== =============
mode    check slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
======= ===== =============== =============== =============
func    setup +0.8134         +2.6058         +2.4782
func    hold  +0.3692         +0.1112         +0.2107
mbist   setup +0.8134         +2.6058         +2.4782
mbist   hold  +0.3692         +0.1112         +0.2107
shift   setup +2.2830         +2.6058         +2.4782
shift   hold  +0.3691         +0.1112         +0.2107
capture setup +2.2830         +2.6058         +2.4782
capture hold  +0.3691         +0.1112         +0.2107
======= ===== =============== =============== =============

The setup figures match the run's ``setup_slack_ns=0.813`` and the capture
mode's 2.283 ns, and the hold figure its ``hold_slack_ns=0.111``. The ``func``
and ``mbist`` reports are byte for byte the same at every corner: the case
analysis of the ``mbist`` mode changes none of the five paths kept per group.
``shift`` and ``capture`` differ in other paths but share their worst ones.

- The setup limit of ``func`` and ``mbist`` is the register read path, from
  the core-side address of the register port to the read data register, both
  clocked through clock gates of ``clk_core``. Its data path takes 6.26 ns of
  the 8.138 ns period, 3.09 ns of it in three small cells
  (``sg13g2_a22oi_1``, ``sg13g2_nand4_1``, ``sg13g2_o21ai_1``) that drive
  63 to 84 fF each.
- Every mode's worst hold is ``tms`` into the TAP state register at the fast
  corner. The ports constraints give ``tms`` a minimum input delay of 0 at the
  clock pin of a TAP data register bit, so the path only has to outlast the
  clock skew between two TAP registers.
- In ``shift`` and ``capture`` the worst setup is ``tdo_en``, launched on the
  falling edge of ``tck`` (``tck'``) and due 16 ns, the 40% output budget,
  before the next rising edge.

The excerpts follow.

func, setup, slow_1p08V_125C, path group clk_core (``func/slow_1p08V_125C/setup.rpt``, line 823)::

                                  0.0000    0.0000   clock clk_core (rise edge)
        ...
                        0.0624    0.0042    3.9559 ^ u_regif.core_addr[3]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
        ...
         1   84.3495    1.1216    1.1503    7.1654 ^ _25540_/Y (sg13g2_a22oi_1)
        ...
         1   62.6629    1.1471    1.1065    8.9038 v _25543_/Y (sg13g2_nand4_1)
        ...
         1   84.2190    0.8245    0.8319   10.1934 v _25564_/Y (sg13g2_o21ai_1)
                        0.8250    0.0180   10.2114 v u_regs.core_rdata[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           10.2114   data arrival time
                                  8.1380    8.1380   clock clk_core (rise edge)
        ...
                        0.0402    0.0010   11.6398 ^ u_regs.core_rdata[4]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2450   11.3948   clock uncertainty
                                  0.1852   11.5800   clock reconvergence pessimism
                                 -0.5552   11.0248   library setup time
                                           11.0248   data required time
                                            0.8134   slack (MET)

func, hold, fast_1p32V_m40C, path group tck (``func/fast_1p32V_m40C/hold.rpt``, line 1370)::

                                  0.0000    0.0000   clock tck (rise edge)
        ...
                        0.0153    0.0017    1.5436 ^ u_tap.dr_shift[48]$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
                                  0.0000    1.5436 ^ input external delay
         1    7.3045    0.0171    0.0070    1.5506 ^ tms (in)
         1    2.8599    0.0160    0.0775    1.6281 ^ hold13255/X (sg13g2_dlygate4sd1_1)
         5   59.3946    0.1592    0.1262    1.7544 ^ input1215/X (sg13g2_buf_1)
         1    2.4792    0.0222    0.0848    1.8391 v _39714_/Y (sg13g2_a221oi_1)
                        0.0222    0.0001    1.8392 v u_tap.tap_state[2]$_DFF_PN1_/D (sg13g2_dfrbpq_1)
                                            1.8392   data arrival time
                                  0.0000    0.0000   clock tck (rise edge)
        ...
                        0.0152    0.0007    1.7014 ^ u_tap.tap_state[2]$_DFF_PN1_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    1.7514   clock uncertainty
                                  0.0000    1.7514   clock reconvergence pessimism
                                 -0.0234    1.7280   library hold time
                                            1.7280   data required time
                                            0.1112   slack (MET)

mbist, setup, slow_1p08V_125C (``mbist/slow_1p08V_125C/setup.rpt``, line 823): the same path and figures as func setup.

mbist, hold, fast_1p32V_m40C (``mbist/fast_1p32V_m40C/hold.rpt``, line 1370): the same path and figures as func hold.

shift, setup, slow_1p08V_125C, path group tck (``shift/slow_1p08V_125C/setup.rpt``, line 1133)::

                                 20.0000   20.0000   clock tck' (rise edge)
        ...
                        0.0213    0.0003   24.0131 ^ u_tap.tdo_en$_DFF_NN0_/CLK (sg13g2_dfrbpq_1)
         1    4.1392    0.0438    0.2703   24.2834 ^ u_tap.tdo_en$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
         1   16.8339    0.0525    0.1507   24.4341 ^ output1327/X (sg13g2_buf_4)
                        0.0525    0.0008   24.4349 ^ tdo_en (out)
                                           24.4349   data arrival time
                                 40.0000   40.0000   clock tck (rise edge)
        ...
                        0.0315    0.0012   43.9179 ^ u_tap.dr_shift[11]$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
                                 -1.2000   42.7179   clock uncertainty
                                  0.0000   42.7179   clock reconvergence pessimism
                                -16.0000   26.7179   output external delay
                                           26.7179   data required time
                                            2.2830   slack (MET)

shift, hold, fast_1p32V_m40C (``shift/fast_1p32V_m40C/hold.rpt``, line 871): the same path and figures as func hold.

capture, setup, slow_1p08V_125C (``capture/slow_1p08V_125C/setup.rpt``, line 1266): the same path and figures as shift setup.

capture, hold, fast_1p32V_m40C (``capture/fast_1p32V_m40C/hold.rpt``, line 871): the same path and figures as func hold.

The script stops with a message and exit 1 when a report is missing or holds
a line it cannot read. Each case was shown once on a copy of the timing
folder. With ``mbist/typ_1p20V_25C/hold.rpt`` removed, it printed ``timing
excerpts: .../mbist/typ_1p20V_25C/hold.rpt: no such report``. With one
row of ``func/slow_1p08V_125C/setup.rpt`` changed to ``1.7280 data requird
tme xx``, it printed ``.../setup.rpt:900: line not understood``.

LDC16
-----

The recording sign-off run of LDC16, ``make signoff RELEASE=16
SIGNOFF_ARGS=--record`` from a fresh clone of commit bc3d65b, wrote the folder
``build/signoff/ldc_16`` of that clone. The tables and excerpts were made
from its ``timing/<mode>/<corner>/`` reports with::

    python3 checks/timing_excerpts.py --timing build/signoff/ldc_16/timing

The worst setup path of func and mbist is the target of a container map: from
the held entry's index through the 16-entry select and the forwarding of R25
to the clamped sum. The worst hold paths are a scan lockup latch fed from
the register interface, and a map collar's result captured by the TAP's data
register, as in release 2.0.

======= ===== =============== ============================================================ ================================================== =============== ========
mode    check corner          start                                                        end                                                clock           slack ns
======= ===== =============== ============================================================ ================================================== =============== ========
func    setup slow_1p08V_125C ``u_port[1].u_lane.u_hitless.fixed_index_d3[1]$_DFF_PP0_``   ``u_port[1].u_lane.u_hitless.target[0]$_DFF_PP0_`` clk_core        +0.9868
func    hold  fast_1p32V_m40C ``u_regif.core_wdata[1]$_DFF_PP0_``                          ``scan_lockup_3_0``                                clk_core        +0.1251
mbist   setup slow_1p08V_125C ``u_port[1].u_lane.u_hitless.fixed_index_d3[1]$_DFF_PP0_``   ``u_port[1].u_lane.u_hitless.target[0]$_DFF_PP0_`` clk_core        +0.9868
mbist   hold  fast_1p32V_m40C ``u_regif.core_wdata[1]$_DFF_PP0_``                          ``scan_lockup_3_0``                                clk_core        +0.1251
shift   setup slow_1p08V_125C ``u_tap.tdo$_DFF_NN0_``                                      ``tdo``                                            tck' to tck     +2.2772
shift   hold  fast_1p32V_m40C ``u_port[1].u_lane.u_hitless.u_map.u_collar.fail$_DFF_PP0_`` ``u_tap.dr_shift[89]$_DFFE_PN0P_``                 clk_core to tck +0.1124
capture setup slow_1p08V_125C ``u_tap.tdo$_DFF_NN0_``                                      ``tdo``                                            tck' to tck     +2.2772
capture hold  fast_1p32V_m40C ``u_port[1].u_lane.u_hitless.u_map.u_collar.fail$_DFF_PP0_`` ``u_tap.dr_shift[89]$_DFFE_PN0P_``                 clk_core to tck +0.1124
======= ===== =============== ============================================================ ================================================== =============== ========

======= ===== =============== =============== =============
mode    check slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
======= ===== =============== =============== =============
func    setup +0.9868         +2.5995         +2.4747
func    hold  +0.3754         +0.1251         +0.2141
mbist   setup +0.9868         +2.5995         +2.4747
mbist   hold  +0.3754         +0.1251         +0.2141
shift   setup +2.2772         +2.5995         +2.4747
shift   hold  +0.3754         +0.1124         +0.2140
capture setup +2.2772         +2.5995         +2.4747
capture hold  +0.3754         +0.1124         +0.2140
======= ===== =============== =============== =============

func, setup, slow_1p08V_125C, path group clk_core (``func/slow_1p08V_125C/setup.rpt``, line 963)::

                                  0.0000    0.0000   clock clk_core (rise edge)
        ...
                        0.0509    0.0026    3.9674 ^ u_port[1].u_lane.u_hitless.fixed_index_d3[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
         6   27.8797    0.1145    0.4365    4.4039 v u_port[1].u_lane.u_hitless.fixed_index_d3[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
        ...
         2   38.7167    0.5614    0.5302    6.3643 ^ _45061_/Y (sg13g2_xnor2_1)
         2   10.0933    0.0951    0.3740    6.7383 ^ _45063_/X (sg13g2_a21o_1)
        ...
                        0.0892    0.0002   10.4012 ^ u_port[1].u_lane.u_hitless.target[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           10.4012   data arrival time
                                  8.1380    8.1380   clock clk_core (rise edge)
        ...
                        0.0666    0.0006   11.8080 ^ u_port[1].u_lane.u_hitless.target[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2450   11.5630   clock uncertainty
                                  0.1579   11.7209   clock reconvergence pessimism
                                 -0.3329   11.3880   library setup time
                                           11.3880   data required time
                                            0.9868   slack (MET)

func, hold, fast_1p32V_m40C, path group clk_core (``func/fast_1p32V_m40C/hold.rpt``, line 551)::

                                  0.0000    0.0000   clock clk_core (rise edge)
        ...
                        0.0242    0.0007    1.4751 ^ u_regif.core_wdata[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         2    6.8464    0.0314    0.1266    1.6017 ^ u_regif.core_wdata[1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                        0.0314    0.0002    1.6019 ^ scan_lockup_3_0/D (sg13g2_dllrq_1)
                                            1.6019   data arrival time
                                  0.0000    0.0000   clock clk_core (rise edge)
        ...
                        0.0178    0.0001    1.6252 ^ scan_lockup_3_0/GATE_N (sg13g2_dllrq_1)
                                  0.0500    1.6752   clock uncertainty
                                 -0.1521    1.5231   clock reconvergence pessimism
                                 -0.0463    1.4767   library hold time
                                            1.4767   data required time
                                            0.1251   slack (MET)

mbist, setup, slow_1p08V_125C (``mbist/slow_1p08V_125C/setup.rpt``, line 963): the same path and figures as func setup.

mbist, hold, fast_1p32V_m40C (``mbist/fast_1p32V_m40C/hold.rpt``, line 551): the same path and figures as func hold.

shift, setup, slow_1p08V_125C, path group tck (``shift/slow_1p08V_125C/setup.rpt``, line 1269)::

                                 20.0000   20.0000   clock tck' (rise edge)
        ...
                        0.0198    0.0003   24.2373 ^ u_tap.tdo$_DFF_NN0_/CLK (sg13g2_dfrbpq_1)
         1    3.9292    0.0427    0.2685   24.5058 ^ u_tap.tdo$_DFF_NN0_/Q (sg13g2_dfrbpq_1)
         1   17.3447    0.0531    0.1503   24.6561 ^ output1487/X (sg13g2_buf_4)
                        0.0532    0.0013   24.6574 ^ tdo (out)
                                           24.6574   data arrival time
                                 40.0000   40.0000   clock tck (rise edge)
        ...
                        0.0371    0.0017   44.1346 ^ u_tap.dr_shift[63]$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
                                 -1.2000   42.9346   clock uncertainty
                                  0.0000   42.9346   clock reconvergence pessimism
                                -16.0000   26.9346   output external delay
                                           26.9346   data required time
                                            2.2772   slack (MET)

shift, hold, fast_1p32V_m40C, path group tck (``shift/fast_1p32V_m40C/hold.rpt``, line 899)::

                                  0.0000    0.0000   clock clk_core (rise edge)
        ...
                        0.0289    0.0008    1.4617 ^ u_port[1].u_lane.u_hitless.u_map.u_collar.fail$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         3  108.6488    0.2354    0.2705    1.7322 v u_port[1].u_lane.u_hitless.u_map.u_collar.fail$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         2   28.6799    0.1236    0.1404    1.8726 ^ _27723_/Y (sg13g2_inv_1)
         1    1.6616    0.0217    0.0562    1.9289 v _47164_/Y (sg13g2_o21ai_1)
                        0.0217    0.0001    1.9289 v u_tap.dr_shift[89]$_DFFE_PN0P_/D (sg13g2_dfrbpq_1)
                                            1.9289   data arrival time
                                  0.0000    0.0000   clock tck (rise edge)
        ...
                        0.0140    0.0015    1.7900 ^ u_tap.dr_shift[89]$_DFFE_PN0P_/CLK (sg13g2_dfrbpq_1)
                                  0.0500    1.8400   clock uncertainty
                                  0.0000    1.8400   clock reconvergence pessimism
                                 -0.0235    1.8165   library hold time
                                            1.8165   data required time
                                            0.1124   slack (MET)

capture, setup, slow_1p08V_125C (``capture/slow_1p08V_125C/setup.rpt``, line 1496): the same path and figures as shift setup.

capture, hold, fast_1p32V_m40C (``capture/fast_1p32V_m40C/hold.rpt``, line 899): the same path and figures as shift hold.

MBIST enable at speed
---------------------

MBIST starts and stops while ``clk_core`` runs at 122.88 MHz, so the paths
from ``u_mbist.active`` through ``u_mbist.u_active_buf`` to the twelve
macros' ``MEN`` and ``BIST_MEN``, the hitless controllers, the map decode and
the read sequencers are single-cycle paths at 8.138 ns. The ``func`` mode
holds the buffer's output at 0 and the ``mbist`` mode held it at 1, so only
``capture`` timed them, at 40 ns. From commit c5772cf the ``mbist`` mode
leaves it free (``constraints/ldc_mbist.sdc``), and both layouts are repaired
and signed off with it. Releases 1.2 and 1.3 keep the earlier mode
(``constraints/release_1/ldc_mbist.sdc``).

``make mbist-enable-paths`` (own checks) reports every endpoint reached
through the buffer's output in the ``mbist`` mode, at the slow corner for
setup and the fast corner for hold, each in a session of its own. It failed
on a bad input: with the ``mbist`` SDC of commit c0f43ae on release 2.0's
layout it found no endpoint (``FAIL no timed path through the MBIST enable
reaches an endpoint``).

============================================ ============================ ============================
figure (own check, final layout)             release 2.0                  LDC16
============================================ ============================ ============================
endpoints through the enable, macro pins     1,096, 44                    1,455, 44
worst setup slack, all endpoints             +0.609 ns                    +0.525 ns
worst setup slack, macro pins                +0.609 ns                    +0.525 ns
worst hold slack, all endpoints              +0.454 ns                    +0.435 ns
worst hold slack, macro pins                 +1.091 ns                    +1.016 ns
============================================ ============================ ============================

In release 2.0 the enable path is now the worst setup path of the ``mbist``
mode and of the block. The sign-off timer (recording run of commit 8883912,
``mbist/slow_1p08V_125C/setup.rpt``) reads it as +0.6069 ns, from
``u_mbist.active`` to ``B_MEN`` of port 1's bank 0, against +0.9074 ns for
the worst ``func`` path::

                        0.0508    0.0017    3.4710 ^ u_mbist.active$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_2)
        ...
         6  164.3879    0.8452    0.9195    5.5352 v rebuffer628/Y (sg13g2_inv_1)
         6  194.6728    0.5288    0.8991    6.4343 v _21356_/X (sg13g2_or2_2)
        ...
         3  173.4201    1.0943    0.9155    8.4163 ^ rebuffer5003/X (sg13g2_buf_1)
        ...
                        0.1628    0.0008    8.8853 ^ u_port[1].u_lane.u_dbuf.u_bank0.u_ram/B_MEN (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                            8.8853   data arrival time
                                  8.1380    8.1380   clock clk_core (rise edge)
        ...
                                 -0.4248    9.4923   library setup time
                                            9.4923   data required time
                                            0.6069   slack (MET)

The path takes 5.4 ns from the enable's clock pin to the macro pin, through
small cells driving 160 to 195 fF with slews up to 1.09 ns: the repair
stopped once it met. In LDC16 (recording run of commit 276ff59) it is also the
block's worst setup path, +0.5232 ns to ``B_MEN`` of port 2's bank 0, against
+0.5442 ns for the worst ``func`` path; it takes 5.2 ns, with slews up to
1.00 ns. It is met, with no exception, in both layouts. The own check's
figures are 2 to 3 ps apart from the sign-off timer's, which extracts the
layout itself.

Release 1.5 is timed the same way on release 1.4's layout, whose repair never
saw the enable free. The own check (``make own-checks RELEASE=1.5`` at
7a26bb8) finds 286 endpoints through the enable, 20 of them macro pins, with
the worst setup +0.205 ns at a macro pin and the worst hold +0.362 ns
(+0.935 ns at the macro pins). The sign-off's worst setup of the block,
+0.204 ns in the ``mbist`` mode at the slow corner (recording run of
b445813, ``mbist/slow_1p08V_125C/setup.rpt``, +0.2042 ns), is this path,
from ``u_mbist.active`` to ``B_MEN`` of port 0's bank 0; the worst ``func``
path has +0.562 ns. Release 1.4's
layout before the ECO read +0.209 ns on the same check, so the enable path
was met there too, though release 1.4 was never signed off with it.

The worst slack of each mode, check and corner in the recording runs
(``checks/timing_excerpts.py`` on their ``timing`` folders):

======= ===== =========================== ===========================
mode    check release 2.0 (slow / fast)   LDC16 (slow / fast)
======= ===== =========================== ===========================
func    setup +0.9074 / +2.5841           +0.5442 / +2.5788
func    hold  +0.3654 / +0.1217           +0.3148 / +0.0901
mbist   setup +0.6069 / +2.5841           +0.5232 / +2.5788
mbist   hold  +0.3654 / +0.1217           +0.3148 / +0.0901
shift   setup +2.2776 / +2.5841           +2.2169 / +2.5788
shift   hold  +0.3653 / +0.1217           +0.3148 / +0.0901
capture setup +2.2776 / +2.5841           +2.2169 / +2.5788
capture hold  +0.2205 / +0.1217           +0.3148 / +0.0901
======= ===== =========================== ===========================

LDC16's worst hold, +0.0901 ns in every mode at the fast corner, is the
transmit strobe ``txhf[0]`` into port 0's ``word_txhf`` register, an input
with a minimum input delay of 0.
