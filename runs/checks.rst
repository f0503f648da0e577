Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input,
made by a script in the build folder and never committed, to see it fail.

=========================== ===================================================== ==================================================
check                       bad input                                             what it printed
=========================== ===================================================== ==================================================
reference model tests       20 formulas broken one at a time in a scratch copy    every fault failed at least one test
testbench, exact closing    seven pin faults planted in a scratch copy of the     "open", "closed" or "east_stop" at the planted
                            bench (Function, section Exact closing checks)        frame or stop, and mutant 20 ("mbist_entry")
reference model, lock loss  the clear keeping a loss of cycle W - 2, in a scratch  "1 != 0 : -2" in the same-cycle test, and the
clear                       copy                                                  clear from 255 fails
testbench, release define   the bench built without LDC_RELEASE                   "release: LDC_RELEASE is not defined: the bench
                                                                                  needs 12 or 13" in every run
testbench, lock loss clear  release 1.2's RTL under the release 13 bench          "lock_loss_clear" at the clear after one loss, at
                            (Function, section Release 1.3)                       W - 2 and W - 1, and at saturation
test-first target           release 1.3's RTL (TEST_FIRST_DESIGN=design.json),    "test-first: the bench did not fail", "relock does
                            on which the bench passes                             not fail on the lock loss clear", make exits 2
netlist TAP, release        LDC_RELEASE left out, and 13 on the release 1.2       "LDC_RELEASE is not defined, so the IDCODE version
                            netlist                                               is unknown"; "IDCODE 14c44001, expected 24c44001"
floorplan check             bank gap of 30 um, a row with pins the wrong way, a   exit 1 with one FAIL line per fault
                            missing keep-out, rx0_data[0] on the north edge,
                            MAX_ROUTING_LAYER TopMetal1
floorplan check, chains     one SCD moved onto the wrong net                      "scan chains" and "scan balance" fail, exit 1
floorplan check, macros     route-4's final DEF, whose banks of rows 1 and 2      "FAIL macro spacing: closest pair 0.000 um apart,
                            abut                                                  at least 0.60 um", exit 1
floorplan check,            route-6's placed DEF at 50.7% against the band of     "utilization 50.7% is outside 52% +- 1%", exit 1
utilization                 52% +- 1% (the rule now holds a placed DEF only
                            under 53%)
global-route stop           route-16's global route, routed afresh with the       "1 gcell edges exceed the adjusted capacity by 1
                            final settings                                        tracks", "global routing overflows: no detailed
                                                                                  routing"
ECO port buffers            route-21 with antenna diodes counted as loads, so     "after: 8 loads on port nets beside the port's
                            that the diodes put back by routing remained          buffer", FLW-0992, the stage stops
global-route gate           release 1.2's fresh global route (5 tracks over,      "global routing overflows by 5 tracks, over 3:
                            each beside a free track) with a limit of 3 tracks    no detailed routing", exit 1
spare check                 release 1.2's first base against a reach bound of     "a flop is 110.5 um from the nearest free spare
                            100 um                                                gate, over 100.0", "spares: FAIL", exit 1
ECO comparison              release 1.2's final DEF against a copy with one       "component spare_0_0_base_0_nand2_1 changed",
                            spare NAND2 moved                                     "eco_compare: FAIL", exit 1
ECO net search              release 1.2's final netlist with the register         "eco_nets: no register output for
                            core_we renamed                                       u_regif.core_we", exit 1
ECO net with room           release 1.2's base, whose write decoder net has       FLW-0993 "No net for write_port has room for
                            eight loads, before the stage could split a full net  another load", the stage stops
placed checks               a query for u_nothing.u_missing/X and a deleted       "get_pins u_nothing.u_missing/X matches nothing",
                            tck clock in the func SDC                             "136 unconstrained endpoints", exit 1
layout limits               hold buffers at 10.83% and a fast macro advance of    "MISS layout_hold_buffers 10.83%",
                            -0.007 ns in a copied stage report                    "MISS layout_macro_advance_fast -0.007 ns", exit 1
netlist X-propagation       X forced on cmb2_k                                    "cmb2_k is x0"
netlist TAP                 tdo_en cut from its flop                              "tdo_en is z after trst_n"
netlist MBIST               the collar's fail flop tied to 0                      "fail 0 ... expected fail 1"
netlist scan flush          chain 3 cut, an SCE tied low, a wrong chain length    the tracer and the flush report each fault
netlist capture             clock gate test enable from test_mode alone           "no gated flop was seen holding"
placed equivalence          in copies of the placed database, the output buffer   no answer (exit 2) and make error 2 for both
                            of cmb0_data[0] fed from that of cmb0_data[1], and    copies; without the constant a difference on
                            one NAND2 with its A net on pin B too; scan_en not    cmb0_k[1] (exit 1)
                            held in the job of the good netlist
placed equivalence, gate    in LDC16's placed netlist, one split gate copy given  "gate merge FAIL: GATE of ... reaches _02354_, its
fold                        another gate's enable; one register moved from a      gate's reaches _02353_"; the moved register passes
                            copy's clock to another gate's                        the fold and the proof ends with exit 2
IR loads                    the limit set to 0.5%                                 "MISS mbist: VDD 0.917% over 0.5%" and three more,
                                                                                  "IR LOADS FAIL", make exits 2
IR loads, feeds             a scratch copy of the load script that keeps one      "MISS mbist: VDD fed at 1 points, not 4",
                            supply pin per rail                                   "VDD 5.873% over 2%", exit 1
IR loads, MBIST window      A_BIST_MEN of port 2's map SRAM tied low in a copy    "window of 0 cycles, shorter than 500",
                            of the final netlist                                  "MBIST pass is x", make exits 2
IR taps, sum                the VDD source list of the MBIST load without its     "VDD has 3 taps, not 4", "VDD taps add up to
                            north-east tap                                        62.370 mA, not 80.702 mA (-22.715%, tolerance
                                                                                  0.1%)", "IR TAPS FAIL", exit 1
IR taps, unreadable tap     the VSS wire currents of the MBIST load without the   "no current leaves the source at (2051.44,
                            wires at the north-east tap                           1672.64)", "IR TAPS FAIL", exit 1
netlist scan, lockups       GATE_N of scan_lockup_3_0 tied low in a copy of the   "clk_core early flush, chain 3, shift 953:
                            reference netlist, so the latch is always open        scan_out 0, expected 1", 483 bits wrong; the
                                                                                  aligned flush passed
netlist TAP, MBIST          MBIST started with SCAN_MODE still at 1, so test_mode "MBIST_STATUS xxx...X after the run, expected done
                            held every BIST_EN low                                and pass alone"
SRAM pin patterns           B_ADDR[4] of port 1 bank 0 tied off in a copy of the  "B_ADDR[4] is tied off in the netlist, so no
                            reference netlist                                     pattern can drive it both ways", exit 1
SRAM pin test               six stuck macro pins forced in the reference netlist, "NETSIM FAIL sram" with the faulty macro alone
                            one a run (see netsim.rst)                            under "failing macros", each run
SRAM pin test, fault runs   a stuck-at-0 on a map read bit that always reads 0,   "sram fault map_read_data_high: not caught",
                            planted through SRAM_FAULTS                           make exits 2
hand-off abstract           a copy of the abstract with clk_core moved 1 um up    "FAIL clk_core: LEF shapes ... DEF shapes ...",
                            and a TopMetal2 obstruction over the die              "FAIL TopMetal2 appears in the abstract", exit 1
hand-off timing model       the slow corner's model given as the fast view        73 FAIL lines, among them rx0_comma[0] setup
                                                                                  1602.9 ps optimistic and the clk_core tree
                                                                                  +1380 ps, exit 1
hand-off chain file         scan_lockup_3_1 taken out of chain 3 in a copy of     "u_regif.reg_rdata[30]$_DFFE_PN0P_ (clk_reg)
                            the final netlist                                     feeds ... (clk_core) without a lockup latch",
                                                                                  exit 1
hand-off SDC                a reference pin list without tck                      "no reference pin for tck", exit 1
hand-off chain check        copies of the release layout's chain file with two    "2 cells differ, the first at cell 10: file flop
                            flops of chain 2 swapped, with scan_lockup_5_1        ...stage1_sum[9]..., netlist flop
                            taken out, and with chain 7 ending on scan_out[6],    ...stage1_sum[10]...", "the header gives 2 lockup
                            one fault a copy                                      latches, the file lists 1", "scan output
                                                                                  scan_out[6] in the file, scan_out[7] in the
                                                                                  netlist", each exit 1
hand-off model tree check   the shift mode's slow model given as its fast view    11 FAIL lines, among them clk_core "min +1250.2
                                                                                  ps, max +2146.7 ps", exit 1
hand-off reset arcs         the capture mode's slow model as the writer left it,  3 FAIL lines, rst_core_n "7.6826 4.2850 -3397.6
                            before its reset arcs were replaced                   FAIL optimistic", exit 1
hand-off reset arc splice   an ideal-clock model with rst_core_n's clk_reg arc    "the model's checks ... differ from the
                            moved to tck, and scan_en named as a reset input      ideal-clock model's ...", "scan_en has no setup
                                                                                  or recovery arc", each exit 1
integration tables          the route-5 DEF against the reworked outline in       "the DEF's die ... is not the DIE_AREA ... of
                            flow/config.mk                                        flow/config.mk", make exits 2
integration tables, inputs  no IR report; a clock insertion file naming another   "cannot read", "was written from build/flow14,
                            layout, one lacking a row; the IR report with its     not from the DEF's layout build/ref5", "has no
                            verdict set to fail, with a line garbled, with one    register mean for clk_reg at the typ corner",
                            VDD source; rx0_data[0] 5 um in from the edge; the    "records a failed IR check", "unparsed line",
                            PINS count one short; a document without an end       "so the IR report is of another layout", "touches
                            marker                                                0 die edges", "declares 319 pins and holds
                                                                                  320", "has no end marker", each exit 1
integration tables, taps    the tap report with its verdict set to fail, with     "records a failed tap check", "not one of the
                            one tap moved 5 um, without one rail's sum, with a    DEF's taps", "has no sum of VSS", "of different
                            rail current 0.1 mA off the IR report; a document     runs", "has no place for the blocks taps", each
                            without the taps markers                              exit 1
mutant proofs               caught mutant 110 (core_we stuck at 0) given as a     "MUTANT PROOFS FAIL: core_we" with a
                            claimed equivalence, at commit 3aba2d8                counterexample at step 17, exit 1
long-counter bench          BFN[11:8] sent in basic frame 224 instead of 192,     "east_control: port 0 basic frame 192 word 0:
                            and the BFN carry into BFN[11:8] lost, each in a      0000 k 00, expected 0001 k 00" on every port,
                            scratch copy of the RTL (Function, Release 1.4)       "bench-long: FAIL", make exits 2
scan enable paths           the func SDC, which holds scan_en low, in place of    "FAIL scan flop enables (SCE): 7627 not reached
                            the capture SDC                                       by a timed path from scan_en", exit 1
mutant proofs, list         a mutant list whose mutant 7 stands at line 74,       "FAIL: change not in the mutant list", "MUTANT
                            against the script's line 73 before this release      PROOFS FAIL: realign", make exits 2
testbench, bench defines    LDC_EXPECT_ID left out; LDC_EXPECT_IDCODE_VERSION=2x  "bench_define: LDC_EXPECT_ID is not defined: it
                            (make bench-defines)                                  must hold the expected LDC_ID as eight hex
                                                                                  digits" at t=0; "... is '2x'" at t=0
testbench, expected LDC_ID  LDC_EXPECT_ID=4C440102 on release 1.3's RTL           "ldc_id: register 0x0000 reads 0x4c440101,
                                                                                  expected 0x4c440102", 4 failed checks
testbench, clear switch     LDC_CHECK_LOSS_CLEAR=1 with release 1.2's RTL, ID and "lock_loss_clear" alone, 3 failed checks
                            IDCODE version
bench define cases reader   a passing log as the wrong-ID case, the malformed     "wrong_id: FAIL (the bench passed; ...)",
                            case's log removed                                    "malformed: FAIL (no log ...)", exit 1
netlist TAP, IDCODE version LDC_EXPECT_IDCODE_VERSION left out; version 1 on      "LDC_EXPECT_IDCODE_VERSION is not defined or
                            release 1.4's final netlist                           empty" at time 0; "IDCODE 24c44001, expected
                                                                                  14c44001"; make exits 2
power breakdown             an instance table without its leakage column; one     "no column leakage_w in the header"; "FAIL
                            bank's power raised by 1 mW; the load's log missing   traffic: total 77.973 mW against the report's
                                                                                  76.974 mW"; "cannot read ... traffic.log"; exit 1
power of every instance     a dump that does not exist; a scope that the dump     "[ERROR FLW-1101] No file ... (POWER_ACTIVITY)";
                            lacks                                                 "the file has no scope ..."; exit 1
register activity           a missing dump; a window that starts before the dump  "no dump ..."; "window 80000000 ps to ... is not
                                                                                  inside the dump"; exit 1
macro accesses              a netlist without the twelve macros                   "no macro u_port[0].u_lane.u_dbuf.u_bank0.u_ram
                                                                                  in the netlist", exit 1
power candidates            a flop table without its gate, class and tick columns "no column gate, class, group, cycles, ticks,
                                                                                  kept, valid_low", exit 1
=========================== ===================================================== ==================================================

The placed checks and the layout limits were run on the placed database of
route-1 and the stage report of route-3; the netlist checks on the
synthesized and stitched netlists (see netsim.rst).

The placed equivalence was run at commit 9da7118 on copies of the reference
layout's placed database (``build/ref5``). A proof that ends without an answer
fails the target as a difference does. The log lines are given in Tools,
section Equivalence.

The IR load check was run at commit 1c3210c on the reference routed layout
(``build/ref5``). With one feed per rail the MBIST drop rose from 8.80 mV to
56.4 mV on VDD, which shows that the sources are the pins read from the
database.

The tap check and the integration tables' tap block were run at commit 9ba3658
on copies of the inputs and the report of the release layout's run
(``build/ir11``, run record Static IR drop at the MBIST and traffic loads). On
the good inputs each rail's taps add up to its current within 0.002%.

The netlist scan, TAP and SRAM checks were run at commit 1ea321d on copies of
the reference routed netlist (``build/ref5``). Only the skewed flushes caught
the open lockup latch.

The hand-off checks were run at commit 840a3bc on copies of the views of the
reference routed layout (``build/ref5``). The bad fast view was written in a
session with both corners loaded and the slow one named, since the layout
tool refuses to write a model there without a named corner.

The hand-off chain check and the split tree check were run at commit 153423a
on copies of the views of the release layout (``build/flow``) in
``build/handoff11``.

The reset arc comparison and the reset arc splice were run at commit 17be6f0
on the views of the release layout in ``build/handoff12``. The bad model was
timed by ``checks/handoff_timing.tcl`` with the inputs that ``make handoff``
gives its model session, and compared with the block's arcs of the same run.

The integration tables were run at commit be71942 on copies of the inputs of
the reference routed layout (``build/ref5``), one fault a run, with the
route-5 settings read from commit fbb943c except in the outline run. The
outline run was ``make integration-tables FLOW_WORK=build/ref5``, whose
settings in the work tree already hold the reworked outline.

The global-route gate, the spare check, the ECO comparison and the ECO net
search were run at commits fd50606 to 581d91c on the first release 1.2 base
(``build/flow12``) or on copies of its files. The ECO stage's FLW-0993 stop
came from the first ECO run on that base, before commit 581d91c.


The long-counter bench, the scan enable paths and the mutant proofs' list
were run at commits ea23a25 to bf71db4, on the release build of commit
dda46c3 (``relF``) for the scan enable paths and on the p30 mutant trial's
list (Function, Release 1.4) for the proofs.

The bench define cases and their reader were run at commits 3391b7d to
6579027, the netlist TAP cases at commit 694dffb on release 1.4's final
netlist (release build of commit 82a5de2), and the power scripts' cases on
the scripts of commit a37680a, on copies of the inputs of a power run on the
same build (run record Where release 1.4's power goes).

Release 2.0's checks
--------------------

======================================= =============================================== ==============================================
check                                   bad input                                       what it printed
======================================= =============================================== ==============================================
power breakdown, own target             release 1.4's tables against 53.9 mW            "FAIL traffic: 76.973 mW is above the limit of
                                                                                        53.9 mW", exit 1; a limit on an unknown load
                                                                                        stops it with "is not one of the loads"
spare check, reach                      release 1.4's final DEF at the 100 um default   "14 flops are over 100 um ... the farthest
                                                                                        110.5 um", exit 1
spare check, share                      a DEF without the further groups; the global-   fails at 1.00% and at 1.73% against 1.3 to 1.7%
                                        placement DEF
spare check, inputs                     a truncated DEF, an unplaced component, a       "no COMPONENTS", the unplaced name, "cannot
                                        missing file, the SRAM LEFs left out            read", "no size in the LEFs for 2 masters"
gate groups                             a netlist without gates, a missing file, an     exit 1 with a plain message each
                                        unparsable statement, a gate whose flops were
                                        moved to the root clock
planted-fault runner                    a row whose message never appears, a sed that   make exits 2 for each
                                        changes nothing, a row of 4 fields, a list of
                                        comments only, a missing list, a message that
                                        the clean run prints, an unknown test
RTL checks                              the five plants of tests/assertions/plants.tsv  each caught (held entry, during the reload,
                                                                                        BIST_EN is high, BENCH FAIL)
directed map bench                      the eight plants of tests/directed/plants.tsv   each caught by its case
layer XOR                               a Metal3 box added to a changed GDS;            exit 1 (30/0 not allowed); exit 1 (29/0 required);
                                        --require 29/0 on two equal layouts; a DEF      exit 2
                                        given as GDS, a missing file
clock routes                            one clock wire moved; release 1.3 against 1.2   exit 1 each; on 1.3 against 1.2 it named
                                                                                        clknet_leaf_223_clk_core, the leaf of that ECO
revision cluster script                 one buffer deleted; one Via2 moved              FLW-1200 (11 clusters of 35 cells); FLW-1208
revision change script                  no value given; 0x1FF for the 8-bit revision    FLW-1210; FLW-1212
IR macro count                          the MBIST dump without port 0's map nets; the   "342 pins whose nets are not in the dump";
                                        traffic log without its pass line; a macro      "no pass line or window"; FLW-1010; "IR LOADS
                                        list short of one bank; a result short of a map FAIL"
mutant proofs, release 2.0              a missing RTL folder; the release 2.0 claim on  "FAIL: no RTL folder", exit 1; "change not in
                                        release 1.4's mutant list                       the mutant list", "MUTANT PROOFS FAIL", exit 1
======================================= =============================================== ==============================================

These were run at commits 2cb1087 to 1cf31d6: the spare check on release
1.4's final DEF and copies of it, the gate groups on the synthesized netlist
of release 2.0 and copies, the runner and the plants on the release 2.0 RTL,
the XOR and clock routes on the small revision trial and on release 1.2 and
1.3's release GDS and DEF, the IR cases on copies of release 1.4's IR run, and
the power limit on release 1.4's power tables.

Release 1.5 added these, each seen to fail at commits 65bfd47 to fec24d5:

======================================= =============================================== ==============================================
check                                   bad input                                       what it printed
======================================= =============================================== ==============================================
release 1.5 directed tests              a sed that changes nothing, a message that no   MISSED for the item, make exits 2
                                        run prints, a time-out of 0.2 s
held request monitor                    release 1.3's frozen RTL in ``reg_withdraw``    "the core took held request 000000000000, the
                                                                                        port loaded 100030301111", 20 times
clock slew at the typical corner        release 1.5's layout with the extraction's      "20 clock path pins are over 150 ps at the
(``flow/clock_slew.tcl``)               capacitance 1.6 times over                      typical corner", exit 1
ECO stage, slew and capacitance count   release 1.5's layout with a slew limit of       22,361 violators in the ``shift`` slow scene,
                                        0.3 ns in the ``shift`` mode                    none in ``func``
mutant proofs, folder-free match        release 1.x's ``hold_addr`` claim on release    "change not in the mutant list", "MUTANT
                                        1.5's mutant list, which has no such change     PROOFS FAIL", exit 1
======================================= =============================================== ==============================================
