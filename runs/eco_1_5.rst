Release 1.5: metal-only ECO
===========================

Release 1.5 mends four defects of release 1.3's frozen RTL (interface,
Releases): the false K28.5 of an east stop, the east start on a strobe that
is already high, and the two register port reset cases. The RTL change is
``eco/release_1_5.patch``, which ``make rtl-1-5`` applies to a copy of
``rtl/release_1`` in ``build/rtl_1_5``; the revision moves to ``LDC_ID``
32'h4C44_0102 and IDCODE version 4'h4. The layout is release 1.4's final
database (release 1.3's layout) with the change carried onto its spare cells,
repeaters and revision ties. ``make eco-1-5`` runs ``flow/eco_1_5.tcl`` on
release 1.4's ``6_final.odb``, then ``flow/clock_slew.tcl`` on the result,
and the finish of the flow variant ``eco_1_5`` writes the views. No cell is
added, moved, resized or removed, fill included.

The figures below are from the build at commit b445813 in a fresh clone
(``make RELEASE=1.5``, release 1.2's base, release 1.3's ECO and this one from
an empty build folder), ``build/flow/eco_1_5``. A second fresh clone of the
same commit gave the same final DEF and netlist.

Plan
----

``flow/eco_1_5_plan.py`` reads the netlist that the ECO stage writes from the
database, finds the nets that each change starts from and the free spare
nearest to where it is needed, and writes the plan that the stage carries
out. It stops if the netlist is not shaped as it expects (68 control word
registers, 45 held request flops, one decode tree, one functional load of
``strobe_last``)::

   held request reset: core reset net14024, repeaters rebuffer4978, rebuffer4985, rebuffer4982, rebuffer4986 take it, 2 held pins and 1 other pins change nets
   east stop: decode root _00878_, 20 nets, gated branches net5133, net8926
   east stop: 3 read sequencer loads of branch net5133 move to ungated copies
   east start: last level of pin 0 on u_east.strobe_last$_DFF_PP0_, pins 1 to 3 on spare flops, edge gate _48282_
   register port: core_engaged, its synchroniser and the R_WAIT_IDLE hold on spares

- East stop. Every net that depends on ``east_word`` alone is evaluated on
  its 32 values. ``east_word == 0`` comes from one OR2 (``_00878_``, inverted)
  and reaches the 68 control word registers and the read sequencers through
  a tree of 19 repeaters. The branch under ``net8926`` serves the control
  registers alone and now takes ``ew0 & east_run`` from a spare multiplexer
  with its low input tied; the branch under ``net5133`` takes
  ``!(ew0 & east_run)`` from a spare NAND2, and its three read-sequencer loads
  move to a spare inverter on the ungated root.
- East start. The register ``strobe_last`` keeps the level of pin 0, three
  spare flops take pins 1 to 3, and three spare multiplexers select the level
  of ``east_source`` for the edge gate's inverted input.
- Register port wait. A spare NOR2, inverter and NAND2 make
  ``req_synced | core_busy | core_ack`` into a spare flop
  (``u_regif.core_engaged``, on a ``clk_core`` leaf and the core reset), and
  two spare flops on ``clk_reg`` leaves and the core reset as seen in
  ``clk_reg`` synchronize it. A NOR2 and a multiplexer form ``reg_state == 00
  & engaged_synced``, and one multiplexer on each state bit's next state holds
  the state at ``R_WAIT_IDLE`` (00, the reset state) while it is high.
- Held request reset. Four repeaters of the register port's reset tree feed
  held-request flops alone; their inputs move to the core reset
  (``net14024``). Two held flops on mixed nets move to those repeaters' nets,
  and one ``reg_rdata`` flop moves off to a net of the register port reset.

The new nets take the names of the RTL's registers where they are register
outputs (``u_east.strobe_last[1]``, ``u_regif.core_engaged``,
``u_regif.u_engaged_sync.sync_stage1``), and the old ``strobe_last`` net is
renamed ``u_east.strobe_last[0]``.

Spares taken
------------

=============== ============================== ======== =============================================
role            spare                          cell     inputs
=============== ============================== ======== =============================================
stop_gate0      spare_18_7_base_0_nand2_1      nand2_1  net5124, net305 (``east_run``)
stop_ungated0   spare_17_8_base_2_inv_1        inv_1    _00878_
stop_gate1      spare_15_4_base_3_mux2_1       mux2_1   A1 net5124, S net3097 (``east_run``)
strobe_last1    spare_17_9_extra0_8_sdfrbpq_1  sdfrbpq  ``u_east.txhf_pin[1]``
strobe_last2    spare_16_9_extra0_8_sdfrbpq_1  sdfrbpq  ``u_east.txhf_pin[2]``
strobe_last3    spare_16_8_extra0_8_sdfrbpq_1  sdfrbpq  ``u_east.txhf_pin[3]``
strobe_low      spare_17_8_base_3_mux2_1       mux2_1   levels 0 and 1, ``east_source[0]``
strobe_high     spare_17_9_extra0_3_mux2_1     mux2_1   levels 2 and 3, ``east_source[0]``
strobe_selected spare_17_9_extra0_4_mux2_1     mux2_1   the two above, ``east_source[1]``
engaged_idle    spare_16_12_base_1_nor2_1      nor2_1   ``req_synced``, ``core_busy``
ack_low         spare_16_12_base_2_inv_1       inv_1    ``core_ack``
engaged_next    spare_16_12_base_0_nand2_1     nand2_1  the two above
core_engaged    spare_15_9_extra0_8_sdfrbpq_1  sdfrbpq  engaged_next
engaged_delay   eight spare inverters          inv_1    ``core_engaged`` in a chain, for hold
engaged_stage1  spare_15_8_extra0_8_sdfrbpq_1  sdfrbpq  the chain's end
engaged_stage2  spare_14_8_extra0_8_sdfrbpq_1  sdfrbpq  engaged_stage1
wait_state      spare_15_12_base_1_nor2_1      nor2_1   ``reg_state[0]``, ``reg_state[1]``
wait_hold       spare_15_12_base_3_mux2_1      mux2_1   A1 wait_state, S engaged_stage2
state_next0     spare_16_12_base_3_mux2_1      mux2_1   A0 the old next state, S wait_hold
state_next1     spare_14_13_base_3_mux2_1      mux2_1   A0 the old next state, S wait_hold
=============== ============================== ======== =============================================

27 spares in all: 6 flops, 9 multiplexers, 10 inverters, 2 NAND2 and 2 NOR2
(``eco_1_5/used_spares.txt``). With release 1.3's 41, 68 of the 996 spare
cells are in use. The revision bits that change (``LDC_ID`` bits 0 and 1,
IDCODE version bits 1 and 2) move their nets to the other tie of their pair.

Hold on the new crossing
------------------------

The ``shift`` and ``capture`` modes time ``clk_core`` to ``clk_reg`` paths,
and ``clk_reg`` reaches the synchronizer's first flop about 0.3 ns after
``clk_core`` reaches ``core_engaged`` at the fast corner. The ECO stage's own
timing gave, for the path into the first flop:

============================================ ============================ ==================
first flop's input                           ``clk_core`` to ``clk_reg``  hold, fast corner
                                             leaves
============================================ ============================ ==================
``core_engaged`` directly                    277 to 6                     -0.130 ns
through four spare inverters                 277 to 6                     -0.002 ns
through eight spare inverters (this layout)  284 to 6                     +0.32 ns
============================================ ============================ ==================

The block's worst hold after the ECO, +0.097 ns at the fast corner in every
mode, is an input path from ``reg_wdata`` to the held request flops, which
was +0.123 ns before; their ``clk_reg`` leaves were routed again with the new
sinks (section below).

Clock slew
----------

The first layout of release 1.5 put both synchronizer flops on one
``clk_reg`` leaf (``clknet_leaf_6_clk_reg``), and the sign-off's ``clocks``
check failed on it::

   fail slew/func/typ_1p20V_25C: 191.35 ps (at most 150), spare_14_8_extra0_8_sdfrbpq_1/CLK; 8 of 7769 pins over

The plan now puts every spare flop on the leaf whose nearest pin is closest
to it, one flop a leaf, and ``flow/clock_slew.tcl`` judges every clock path
pin at the typical corner in a session of its own after the ECO stage; the
ECO stage's own session, with its slow and fast scenes, read no violator on
the failing layout. ``clock_slew.tcl`` fails on this layout with the
extraction's capacitance taken 1.6 times (20 pins over) and passes it as
built. The spare flops' clock pins now read 50.5 to 138.3 ps at the typical
corner, the two synchronizer flops the highest (138.3 and 133.6 ps).

Timing before and after
-----------------------

The ECO stage's own timing (extraction of its DEF, 12% over and under the
nominal capacitance, release 2.0's four modes with the MBIST enable free):

======= ====== ============= ============= ============ ============
mode    corner setup before  setup after   hold before  hold after
======= ====== ============= ============= ============ ============
func    slow   +0.555        +0.559        +0.376       +0.322
func    fast   +2.572        +2.572        +0.123       +0.097
mbist   slow   +0.209        +0.205        +0.376       +0.322
mbist   fast   +2.572        +2.572        +0.123       +0.097
shift   slow   +2.210        +2.210        +0.376       +0.322
shift   fast   +2.572        +2.572        +0.123       +0.097
capture slow   +2.210        +2.210        +0.376       +0.322
capture fast   +2.572        +2.572        +0.123       +0.097
======= ====== ============= ============= ============ ============

Paths through the patch: setup +4.047 ns (slow), hold +0.474 ns (fast). No
slew or capacitance limit is broken, and the incremental route ended with 0
router violations. The stage counts slew and capacitance violators in each
scene after the patch alone: the session's total on the first try also took
in the scenes before the patch, whose parasitics lack the new nets, and read
10. On this layout, in a session with the same scenes, a slew limit of 0.3 ns
set in the ``shift`` mode made that count read 22,361 violators in the
``shift`` slow scene and none in ``func``. The ``mbist`` mode's worst setup path runs from
``u_mbist.active`` through ``u_mbist.u_active_buf`` to a bank's ``B_MEN``,
as in release 1.4's layout, where it was not timed at speed.

Nets and layers
---------------

``checks/eco_compare.py`` compares release 1.5's final DEF with release
1.4's (``eco_1_5/compare.txt``, own checks of the recording run)::

   components: 577891 in both, 0 added, 0 removed, 0 moved, resized or turned
   pins: unchanged; die area: unchanged; supply nets: unchanged
   nets: 28 new, 1 gone, 67 with other pins, 101 with other wiring
   layers with added wiring, by net count: Metal1 73, Metal2 92, Metal3 86, Metal4 42, Metal5 32, Via1_XY 46, Via1_YY 47, Via2_YX 82, Via3_XY 42, Via4_YX 30

The net that is gone is ``u_east.strobe_last``, renamed
``u_east.strobe_last[0]``. Six clock leaves gained a sink each and were
routed again (``clknet_leaf_6_clk_reg``, ``clknet_leaf_21_clk_reg`` and
leaves 284, 315, 319 and 323 of ``clk_core``); their buffers and places are
those of release 1.4. The four revision nets change on Metal1 to Metal3 with
Via1 and Via2, as release 1.3's did. The change touches every metal and via
mask up to Metal5 and Via4, and no base layer (``runs/eco_1_5.png``, with the
rerouted nets and the used spares highlighted, and ``runs/eco_1_5_zoom.png``
around the register port and the east timing).

Sign-off
--------

``make signoff RELEASE=1.5 SIGNOFF_ARGS=--record`` in a fresh clone of
b445813 ended SIGNOFF PASS, 30 passed::

   PASS  frozen       8 of 8 items passed, 589 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  crossings    16 of 16 items passed, 358 s
   PASS  clocks       44 of 44 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 2060 s
   SIGNOFF PASS ldc_1_5: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff/ldc_1_5.toml`` has release 1.4's limits, the four modes of release
2.0 (``mbist`` with the MBIST enable free), a ``[[crossing]]`` for
``u_regif.core_engaged`` and a ``[frozen]`` table against release 1.4's final
DEF that keeps ports, placement, base layers, clock tree, pins, pin order and
outline. Its ``except`` lists the six spare flops, which the clock tree check
reports as sinks that moved from a tie to a leaf. A first run on the layout
before the clock fix (commit 06234cd's plan) passed every check but
``clocks`` (section Clock slew).

Not checked here: the new flops are not on the scan chains, so no scan test
reaches them or the spare gates around them; the hold inverters were sized by
the stage's own timing, and the sign-off's hold figure (+0.112 ns) is that
of the whole block, not of the crossing path.
