Function: testbench, coverage and mutants
=========================================

The self-checking testbench (``tb/ldc_tb.sv``) was written from the interface
specification and the reference model, by engineers other than the RTL's
authors. It has twelve runs, the most that sign-off takes, all in Verilator
as sign-off runs them. Figures below come from ``signoff run signoff/ldc.toml``
with ``--only lock,design,bench``, ``--only coverage`` and ``--only mutants``
at commit 5fe61d5 (``build/mut/bench``, ``build/mut/coverage`` and
``build/mut/mutants``).

============ ============================================================= ======
run          what it covers                                                result
============ ============================================================= ======
workload     four ports, all containers, sustained traffic, FIGUREs        pass
phases       receive phases 0 to 100 cycles, fills 3 and 11, restart       pass
long_t14     T14 of 2.5 and 4.5 hyperframes, number wrap, saturation       pass
limits       delays 64 and 4,028 steps and a clamped target                pass
swap         swap in traffic, two partial updates, unused entries copied   pass
             and an east stop inside the copy at three points
core_reset   core reset alone at 2 cycles, access right after, txhf mark   pass
reg_reset    register reset in each cycle of a transfer                    pass
all_resets   all resets together from a random state                       pass
relock       K28.5 moved on two ports, dropped on a third                  pass
mbist        MBIST through the TAP, run-time bounds, test mode in traffic  pass
tap          IDCODE, BYPASS, MBIST control and status, SCAN_MODE, resets   pass
first_access an access in the first cycle after each reset alone           pass
============ ============================================================= ======

``FIGURE throughput_pct 100.00`` and ``FIGURE latency_cycles 11`` (the
specification allows 12). The runs take 3.7 s together, and the whole bench
check, build included, 28 s.

The bench found these design errors, each fixed in the RTL:

- MBIST returned the macros when it finished rather than when ``run`` was
  cleared, so containers reopened early.
- A container could open with a target formed from the COMP before the first
  valid one; it now opens only once COMP was valid at the start of the frame
  before as well.
- OPEN kept its last value after the east timing stopped.
- A read blocked at the bank pins by MBIST entry still went out as an open
  sample; it now sends zero.
- An east stop during the copy after a swap left shadow entries uncopied
  while ``swap_pending`` cleared, and the first fix made map accesses wait
  for the restart (below, Map half copy across an east stop).

An earlier version of the bench assumed 16 containers after the specification
had moved to 12; its first findings were that mismatch, not design errors.

Coverage
--------

Lines 97.956% (1,102 of 1,125) and branches 97.474% (463 of 475), against 90%.
No exclusion is used.

Mutants
-------

Control logic: 20 of 20 caught (bar 14). All modules: 23 of 30 caught (bar
26), against 22 before these tests on the same draw. The draw is the one of the
last CI run: mutants 0 to 32 less two proved equivalent (24, 26) and
one set aside (30). The run took 255 s with four jobs.

We added three checks for the survivors of the last draw:

- ``mbist`` reads MBIST_STATUS before the banks' March C- can end and expects
  it not done. The interface gives only an upper bound (6,000 cycles). We take
  the lower bound from its MBIST section: March C- applies ten operations to
  each of the 512 bank words, one operation per ``clk_core`` cycle, so the
  banks take 5,120 cycles. The read starts 4,870 cycles after MBIST_CTRL.run
  is updated, and the bench fails if its capture lands 5,120 cycles or more
  after it. An engine that overlapped a read and a write on the two bank ports
  would break this bound while still meeting the interface.
- ``swap`` writes the unused shadow entries (12 to 31 of port 0 and one of
  each other port) before the swap and reads them back from the new shadow
  after the copy.
- ``first_access`` raises a register write in the first cycle after
  ``rst_core_n`` (four releases at different ``clk_reg`` phases) and after
  ``rst_reg_n`` alone, each at its minimum length, and reads it back. After
  ``trst_n`` alone, TMS is low at the first ``tck`` edge and an IDCODE scan
  follows, together with a register read, and SCAN_MODE must read 0.

Each was seen to fail on a bad input. Mutant 5 (the engine that skips
reads) now fails ``mbist``::

    BENCH FAIL ... mbist_status: before the March C- of the banks can end:
      MBIST_STATUS reads 0000000000000000000000000003 before done

``first_access`` fails on mutants 93, 94, 95, 103 and 108 (a TAP output
enable, the instruction shift, the register reset synchronizer, the
acknowledge synchronizer and the core write strobe), each also caught by
another run. The ``swap`` check caught no mutant, so we ran it once on a
scratch copy of the RTL whose copy starts at entry 13 instead of 12::

    BENCH FAIL ... map_read: map entry 12 of port 0 reads 0x00000000, expected 0x00005a5a

The seven survivors, and why no test at the pins reaches them:

=========================== ===================================================
mutant                      reason
=========================== ===================================================
3 ``ldc_reg_if.sv`` 79      the held address loads while idle. It differs only
                            in R_IDLE, where the core never takes it, and every
                            way out of R_IDLE loads it from the pins again, so
                            it is equivalent (the proof timed out)
7 ``ldc_front_end.sv`` 73   the realignment writes the value the count reaches
                            anyway (equivalent; the proof timed out)
8 ``ldc_remapper.sv`` 87    moves BFN[11:8] from basic frame 192 to 224, which
                            shows only once the BFN reaches 256, after 38,400
                            hyperframes (314.6 million cycles)
19 ``ldc_clock_gate.sv`` 9  the pointer of container 3 is written half a cycle
                            early. It is read once per basic frame, in its own
                            slot, and written two cycles after that read, so
                            the earlier write changes no output
20 ``ldc_port.sv`` 87       port 3 lets the read in the first cycle of MBIST
                            entry through, so one frame carries a true sample
                            instead of zero. Both fall inside the two east
                            basic frames that the interface allows for
                            closing. The only other effect is a functional
                            macro access in the cycle before BIST_EN changes,
                            which the macro's simulation model does not check.
                            Caught since the interface fixed the cycle (see
                            Exact closing checks)
21 ``ldc_reset_sync.sv`` 23 the ``tck`` reset of the MBIST done synchronizer
                            is lost. It differs only while ``trst_n`` is low
                            and for four ``tck`` edges after, while the
                            instruction is IDCODE, and MBIST_STATUS needs
                            thirteen edges at least to be loaded and captured
32 ``ldc_hitless.sv`` 203   bit 9 of the second copy buffer slot. At 12
                            containers with the east timing running the copy
                            never fills that slot (coverage lists its lines
                            223 and 226 as never reached), because the copy
                            follows a fixed schedule against the east frame
=========================== ===================================================

Of these, 3, 7, 19 and 21 change no output, 8 needs 2.6 s of simulated time
(over an hour at the bench's speed of about 0.6 ms a second, against 40 s for
all runs), and 20 and 32 change nothing that the interface
fixes in normal operation. With the bench held to the pins, 23 of 30 is the
most this draw gives, so the bar of 26 stays open.

Not done: a fault planted in a macro's memory array, with the first failing
address checked through the TAP, and a BFN counter placed near its wrap and
compared with the reference model. Both need the bench to reach inside the
design, which the sign-off design check refuses (``bench/inside``), and the
mutated design is flattened, so such paths would not build there either.

Exact closing checks
~~~~~~~~~~~~~~~~~~~~

The interface specification (Containers, East timing, MBIST) now fixes the
cycle at which containers close and, after MBIST, reopen. The bench judges
each east basic frame on its decision cycle, 7 cycles before the frame starts
at the pins. Lock, fill and MBIST are exact there, while ``comp_valid`` and
the ``enable`` bit keep their bounds. The new checks are:

- Lock loss at the west pins in cycle P. Every container of the port sends a
  true sample in frames that start before P + 9 and zero from the first frame
  at P + 9 or later. Samples whose words reach the west pins after P are not
  judged. In ``relock`` port 1 has a frame at P + 8 and port 3 one at P + 9.
- MBIST entry. S is taken from the ``tck`` edge that leaves Update-DR, which
  the bench places at least 2 ns from every ``clk_core`` edge. Every sample
  whose first word is at the east pins before S + 6 must be true and every
  one from S + 6 on zero, on all four ports. The ``mbist`` run enters MBIST
  three times with ``run`` cleared at once, S + 6 falling on words 2, 13 and
  24 of an east basic frame (the first words of containers 0 and 11, and
  between those of containers 5 and 6), and then for the full run on word 14
  (container 6).
- Reopening after MBIST. The maps are written again well before the fill has
  passed, and every container must open in the first frame whose decision
  cycle is A + 2,018 or later. Ports 0 and 2 have PHASE 3 and 2, so their
  reopening sits on the bound and one cycle short of it.
- East stop. W lies somewhere within the register access, so the bench finds
  on each port the first cycle of the final run of zero words. It then
  requires one cycle, common to the four ports and inside the access plus 8,
  before which every word matches normal operation and from which every
  word is zero. ``phases`` and ``swap`` stop the east timing four times.
- The first frame after an east start never opens (``phases`` restarts with
  every other condition met).

The reference model follows the same rules, and its tests (49, all pass)
check each bound in both slack modes.

Figures from ``signoff run signoff/ldc.toml`` at commit 57b75b8
(``build/bench11/bench``, ``build/bench11/mutants`` with ``-j 4`` and
``build/bench11/coverage``). The figures before come from the rows above
(commit 5a5d2d5) and, for the run times, the bench check before this change
(``build/bench11/bench0``).

=================== ====================== ======================
item                before                 after
=================== ====================== ======================
bench               12 of 12 runs pass     12 of 12 runs pass
all mutants         24 of 30 (bar 26)      25 of 30 (bar 26)
control mutants     20 of 20 (bar 14)      20 of 20 (bar 14)
lines               97.963%                98.494% (1,112 of 1,129)
branches            97.484%                98.113% (468 of 477)
mbist run           0.50 s, 201 us         0.63 s, 262 us
all runs            6.7 s                  6.2 s
=================== ====================== ======================

Run times in seconds (wall time in the bench check's logs): workload 0.53,
phases 0.35, long_t14 0.91, limits 0.35, swap 2.04, core_reset 0.38,
reg_reset 0.15, all_resets 0.18, relock 0.51, mbist 0.63, tap 0.19 and
first_access 0.03. The bench check took 33 s with its build, the mutant check
258 s and the coverage check 31 s.

Mutant 20 now fails ``mbist`` on port 3 at the three entries whose read of S
is that of a container::

    BENCH FAIL ... mbist_entry: port 3 container 0 sends I -18614 Q 12776 at east frame 11197,
      first word in cycle 11199, read after S = 11193

The survivors are 3, 7, 8, 19 and 21, each with its reason in the table above,
so the bar of 26 stays open. The draw is unchanged. No drawn mutant reaches
the lock loss, reopening, east start and east stop checks, so we saw each fail
once on a scratch copy of the bench (not kept) that alters what it reads
from the pins:

========================================= =================================================
planted fault                             result
========================================= =================================================
port 3 keeps its samples at P + 9         ``open: port 3 container 0 sends I -7654 Q 2044
                                          at east frame 16597 while a condition has failed``
port 1 sends zero at P + 8                ``closed: port 1 container 0 sends zero at east
                                          frame 11125 while it must be open``
port 0 reopens one frame early            ``open`` at east frame 13277
port 2 reopens one frame late             ``closed`` at east frame 13341
container 5 of port 0 refused one cycle   ``closed`` at east frame 13565
before S (the entry on word 13)
first frame after the restart open        ``open`` at east frame 15426
port 3 stops one cycle early              ``east_stop: no common cycle W + 8 within
                                          11608..11623 for the four ports``
========================================= =================================================

The second fault passed on the first version of the bench, because a lock
loss cleared ``comp_valid`` for frames decided before the loss counted. The
bench now keeps it for those frames. The east stops gave one common cycle in
every case (for example ``east stop: words zero from pin cycle 11616 on every
port (latest 11616), write from cycle 11600 to 11615``). Where normal words
are zero at the cut, the cycle is known only within a range (up to eight
cycles in ``swap``).

Not checked: the absolute cycle W + 8, which the bench cannot tell from the
register access (16 cycles wide), and the exact opening after a lock, where
``comp_valid`` is the last condition and only bounded. Gate-level runs were
not made here.

Map half copy across an east stop
---------------------------------

After a swap the hitless controller copies the new active half into the new
shadow half. Entries 0 to 11 ride on the fixed target reads during a window
of 32 cycles (COPY_FIXED), and entries 12 to 31 follow as extra reads in free
cycles (COPY_REST). The fixed reads only happen while ``east_run`` is high,
but the window kept counting when the east timing stopped. A stop within
about 32 cycles of the swap therefore left some of entries 0 to 11 uncopied,
and ``swap_pending`` still cleared. The interface specification (Map halves
and swap) requires the shadow to match the new active half before it clears.

The first fix (commit b0f15fe) held ``copy_window`` at 0 while ``east_run``
was low, so the window started again with the east timing. The shadow was
then right, but ``swap_pending`` stayed set for as long as the east timing was
stopped, and a map read or write of that port waited for the restart. The
restart is itself an ``EAST_CTRL`` write on the same register port, so a host
that touched the map while stopped hung the port.

The fix that replaces it (commit d8e3fff) moves the copy from COPY_FIXED to
COPY_REST with ``copy_next`` at 0 when ``east_run`` is low. The copy then
ends by extra reads of all 32 entries, which need no east timing, and the
entries already copied by tagged fixed reads are written again with the same
values. The active half cannot change meanwhile, because map accesses wait
while the copy runs. We checked the corner cases in the RTL:

- A stop in the swap's first cycle finds COPY_FIXED with ``east_run`` low at
  once, and the whole half is copied by extra reads.
- Fixed reads tagged as copies before the stop still pass ``tag1`` to
  ``tag3`` and the copy buffer and write the shadow. The extra reads start
  only once the buffer is empty and at most one tag is in flight, so the
  two-entry buffer cannot overflow.
- After a restart during COPY_REST the fixed reads come back untagged (they
  are tagged only in COPY_FIXED), the extra reads and buffer writes yield to
  them, and no second swap can start before the copy is back in COPY_IDLE.

Failing runs
~~~~~~~~~~~~

With the bench of commit 641c5b1 on the frozen RTL
(``build/copyfix/bench_before``) the ``swap`` run failed while the east timing
was still stopped::

    BENCH FAIL t=259123000 cycle 31841 map_read: map entry 32 of port 0 reads 0x0001f65d, expected 0x0001f660
    BENCH FAIL summary map_read: 32

The ``swap`` run now stops the east timing at three points of the copy (the
``EAST_CTRL`` write starts 15 cycles before the hyperframe start at the pins,
at it and 10 cycles after it, so the stop reaches the hitless controller at
copy window cycles 0, 16 and 26). Right after each stop it reads one map
entry of the new active half and requires the answer within 500 ``clk_core``
cycles (about 200 ``clk_reg`` cycles). It then expects ``swap_pending`` clear
and every map entry of the four ports matched while the east timing is still
stopped, and reads them all again after the restart. With this bench (commit
2aac5c0) on the RTL of commit b0f15fe (``build/copyfix2/bench_before``) the
run fails at the first stop::

    BENCH FAIL t=343103000 cycle 42160 reg_timeout: no reg_ack for  read of 0x1005
    BENCH FAIL t=343103000 cycle 42160 map_stall: map read of port 0 took 12290 cycles with the east timing stopped

A read that waits for the restart holds the register port that the restart
needs, so the run ends there.

The first sign-off run after the fix (commit d8e3fff) left control mutant 102
alive. It holds ``copy_next`` at 0 through COPY_FIXED in port 2, so the copy
reads entries 0 to 11 again and ``swap_pending`` clears about 146 cycles after
the hyperframe start at the pins. The bench allowed 16 cycles beyond the four
east basic frames (128 cycles) that the interface gives. Commit 5a5d2d5 holds
the bench to 128 cycles and reads STATUS right at that bound after the second
swap of the run. A scratch build of the bench with the same change in every
port failed there (``status_swap_pending: read 0x1, expected 0x0``).

Copy time
~~~~~~~~~

A scratch probe (not kept in the repository) ran the hitless controller alone
at 12 containers in Verilator. It stopped the east timing in every cycle from
0 to 40 after the swap, with no restart or a restart 0 to 115 cycles after
the stop, 1,070 cases and one without a stop, and read the new shadow back
after each. All matched. On the RTL before commit b0f15fe the same probe
found 3,537 wrong entries. Cycles from the swap to ``swap_pending`` clear, in
the hitless controller, which runs 6 cycles ahead of the east pins:

=========================================== ==========
case                                        cycles
=========================================== ==========
no stop                                     110
stop, no restart                            87 to 125
stop and restart 20 or more cycles later    up to 145
stop and restart 0 to 19 cycles later       up to 155
=========================================== ==========

A restart needs a second ``EAST_CTRL`` write, about 8 ``clk_reg`` cycles or
20 ``clk_core`` cycles, and then the start delay, so the last row cannot
occur. At the pins this gives at most 119 cycles after the hyperframe start
with the east timing stopped (within four east basic frames, 128 cycles) and
139 with a restart during the copy (within five, 160 cycles), as the
interface now states. The reference model keeps the four-frame window across
a stop and does not model the longer copy after a restart.

Figures
~~~~~~~

Figures from ``signoff run signoff/ldc.toml --only
lock,design,bench,coverage,mutants -j 4`` at commit 5a5d2d5
(``build/copyfix2/final``):

=================== ============================== ==============================
item                before (commit 7989dcd)        after (commit 5a5d2d5)
=================== ============================== ==============================
bench               12 of 12 runs pass             12 of 12 runs pass
swap run            stop at two points, held       stop at three points, ends
                    until the restart              while stopped
swap run time       1.26 s (588 us simulated)      1.75 s (988 us simulated)
lines               97.961% (1,105 of 1,128)       97.963% (1,106 of 1,129)
branches            97.484% (465 of 477)           97.484% (465 of 477)
control mutants     20 of 20                       20 of 20
all mutants         24 of 30 (bar 26)              24 of 30 (bar 26)
=================== ============================== ==============================

Mutant 102 is now caught by ``swap``. In the all-modules draw the survivors
are 3, 7, 8, 19, 20 and 21, the same six as at commit 7989dcd, each with its
reason in the table above, so that bar stays open in the pending list. The
bench check took 79 s and the mutant check 375 s with four jobs.

The reference model tests pass (45 of 45, ``python3 -m pytest -q
tests/model``). Its test ``test_copy_across_east_stop`` reads the new shadow
while the east timing is stopped and expects the read at the end of the copy
window, with ``swap_pending`` clear. On the model before this change the read
is never acknowledged and the test fails.

Not run here: gate-level runs of the bench (sign-off's ``gatesim``), which
the whole sign-off run covers, and a restart during the copy in the bench,
whose start delay follows a transmit strobe that the bench cannot place
within the copy.

Mutant proofs with more patience
--------------------------------

The sign-off configuration now sets ``patience = 5`` (commit 31314f7), since
the command's proofs of mutants 3 and 7 had ended without an answer. We ran
``signoff run signoff/ldc.toml --only mutants -j 4`` again with the same draw
(``build/mut11/p5``, 294 s). The draw and every verdict equal those of the
release 1.0 run (``mutants.csv`` is identical): 24 of 30 caught, mutants 24
and 27 proved equivalent and replaced, 31 set aside by rule, and 32 and 33
drawn in their place, both caught.

Each proof command line (``mutants/proofs/proofN.log.cmd``) still carries a
CPU limit of 20 s, the same as without ``patience``, so the setting gave the
proofs no more time. The command's verdict on each survivor:

========== ============================================================ ==================
mutant     proof log                                                    verdict
========== ============================================================ ==================
3          empty, ended at the CPU limit                                undecided
7          empty, ended at the CPU limit                                undecided
8          empty, ended at the CPU limit                                undecided
19         combinational cone after the cut, CEC ``SATISFIABLE``        refuted
20         empty, ended at the CPU limit                                undecided
21         empty, ended at the CPU limit                                undecided
========== ============================================================ ==================

No proof decided that had not before, and none was left untried. The proof of
mutant 19 sees a combinational cone, with the inverted clock as an input, and
finds a difference there. In the design the pointer written half a cycle
early is read only in the next basic frame, so no output changes in a
zero-delay simulation. Mutant 3 could not be replaced even by a finished
proof, because it is equivalent only under the interface's clock ratio
(runs/mutant_proofs.rst), and the command asks for equivalence under any
inputs.

Release 1.3: lock loss clear and revision, test first
-----------------------------------------------------

Release 1.3 clears ``lock_losses`` on a write to ``PORT_STATUS`` and raises
the revision to 1 in ``LDC_ID`` and to 2 in the IDCODE version (interface
specification, Register map and Releases). We wrote the checks from the
interface and saw them fail on release 1.2's RTL before passing on 1.3's. The
bench takes the release from the define ``LDC_RELEASE``, 13 in design.json and
12 in the release 1.2 design file. Without it every run stops with
``BENCH FAIL ... release: LDC_RELEASE is not defined: the bench needs 12 or
13``.

The clear checks are in ``relock``, after its own checks:

- Port 2, whose one loss was at cycle 11200, is cleared by a write of
  ``32'hFFFF_FFFF`` and must read 0. Its next K28.5, after the write, is then
  missing, and the count must be 1.
- An east stop gives the cycle ``W`` of its EAST_CTRL write exactly (zero
  words from ``W + 8``). Two writes to port 1's ``PORT_STATUS`` raise
  ``reg_req`` exactly 10,000 and 20,000 cycles later, where both clocks
  repeat their phase, with the register port idle, so they take effect in
  ``W + 10,000`` and ``W + 20,000``. Port 1 loses lock at the pins two cycles
  and one cycle before them. The first must read 0 (the clear wins) and the
  second 1.
- After each clear every port's count is read against the model, under the
  key ``lock_loss_clear``, and every other field of every port is checked.
- With ``+saturate`` alone, port 3 then loses lock 255 more times, must read
  255, and a write must clear it. These 2.1 million cycles take about 25 s.
  With them in relock (commit 9766119) the sign-off bench check noted "the
  runs took 42 s in all; over 40 s makes gatesim and mutants slow", so the
  sign-off runs now leave them out. ``make bench-saturation`` runs relock
  with ``+saturate`` alone through the sign-off command, from a copy of a
  design file.

In release 12 every write must leave the count as it was. A scratch copy of
the bench that printed the RTL's write strobe (not kept, since a bench may
not reach inside the block) showed the clear and the loss of ``W - 2`` in the
same ``clk_core`` cycle, and the loss of ``W - 1`` one cycle later.

Runs at commit 74f6a64, on the RTL of both releases in the working tree (not
committed here; each run's ``report.json`` holds the digests of its files).
The test-first and saturation targets are those of ``mk/test_first.mk`` as
committed with this record.

.. code-block:: text

   b13       signoff run signoff/ldc.toml --only design,bench --out build/func12/b13
   tf        make test-first TEST_FIRST_DIR=build/func12/tf
   b12       signoff run build/func12/b12cfg/ldc.toml --only design,bench --out build/func12/b12
   sat13     make bench-saturation SATURATION_DIR=build/func12/sat13
   sat12     make bench-saturation SATURATION_DIR=build/func12/sat12 SATURATION_DESIGN=design_1_2.json
   sat13on12 make bench-saturation SATURATION_DIR=build/func12/sat13on12 \
                 SATURATION_DESIGN=build/func12/tf/design.json

``build/func12/b12cfg`` holds copies of design_1_2.json and of the sign-off
configuration with ``design`` pointing at it. Include paths need no change,
because the command takes them from the project's root.

========== ======= ====== ==========================================
run        RTL     bench  result
========== ======= ====== ==========================================
b13        1.3     13     PASS, 12 of 12 runs
tf         1.2     13     bench FAIL on the new checks alone, target
                          PASS
b12        1.2     12     PASS, 12 of 12 runs
sat13      1.3     13     PASS
sat12      1.2     12     PASS
sat13on12  1.2     13     FAIL, four ``lock_loss_clear``
========== ======= ====== ==========================================

``make test-first`` writes a copy of the release 1.2 design file with the
bench define set to 13 and a copy of the sign-off configuration that points
at it, runs ``--only design,bench``, and passes only when the design check
passes, every run finishes, relock fails on the lock loss clear, and every
other failing line is a read of ``LDC_ID`` or the IDCODE. Its failing lines,
with the run in front and time and cycle left out, and its last line:

.. code-block:: text

   relock:    lock_loss_clear: a write after one loss: port 2 lock_losses reads 1,
              expected 0 in release 13
   relock:    lock_loss_clear: a clear in cycle W and a loss in W - 2: port 1
              lock_losses reads 2, expected 0 in release 13
   relock:    lock_loss_clear: a clear in cycle W and a loss in W - 1: port 1
              lock_losses reads 3, expected 1 in release 13
   reg_reset: ldc_id: register 0x0000 reads 0x4c440100, expected 0x4c440101
   tap:       idcode: IDCODE after trst_n reads 5a14c44001
   test-first: PASS (the new checks fail on design_1_2.json, and only they)

The fourth ``lock_loss_clear`` of ``sat13on12``, at saturation, shows in the
summary line alone, as the bench prints three lines a key. The run times on
1.3 (``build/func12/b13``) are workload 0.53 s, phases 0.35, long_t14 0.84,
limits 0.38, swap 2.24, core_reset 0.38, reg_reset 0.14, all_resets 0.27,
relock 0.87, mbist 0.64, tap 0.17 and first_access 0.03, 6.9 s in all. The
saturation run alone took 39 s of wall time on the shared machine.

The netlist TAP bench reads the same define (``make sim-tap NETSIM_DEFINES=
LDC_RELEASE=13``). It passes on the release 1.3 netlist with 13 and on 1.2's
with 12 (``build/synth13`` and ``build/synth12``, synthesized from the same
working tree), and on 1.2's with 13 it fails with ``after trst_n in Shift-DR:
IDCODE 14c44001, expected 24c44001``. The netlist MBIST bench, which also
reads the IDCODE, passes on the 1.3 netlist with 13.

Coverage (``--only coverage -j 4``, ``build/func12/cov2``, at commit
74f6a64) and mutants (``--only mutants -j 4``, ``build/func12/mut``, at commit
9766119) are below. The RTL's seven new lines and five new branches are all
reached, and the revision ties, which have no procedure, raised no coverage
item of their own. The mutant draw and its five survivors (3, 7, 8, 19 and
21) are those of commit 57b75b8, no mutant was drawn in the clear, and no
caught mutant was first caught by relock, so the later split of the
saturation part leaves the figure as it is.

=================== ====================== ======================
item                commit 57b75b8         this change
=================== ====================== ======================
lines               98.494% (1,112/1,129)  98.504% (1,119/1,136)
branches            98.113% (468/477)      98.133% (473/482)
all mutants         25 of 30 (bar 26)      25 of 30 (bar 26)
control mutants     20 of 20 (bar 14)      20 of 20 (bar 14)
mutant check        258 s                  560 s with saturation
=================== ====================== ======================

Not run here: the gate-level bench (``gatesim``) and the whole sign-off run.


Release 1.4: the east BFN above 255
-----------------------------------

The interface (East frame control words) puts BFN[11:8] in word 0 of basic
frame 192, and the BFN counts 0 to 4,095, stepping when the east HFN wraps
from 149 to 0. No run of the sign-off bench gets past BFN 0, so the Z.192
field, the carry from BFN[7:0] into BFN[11:8] and the wrap from 4,095 to 0
had never been simulated: BFN 256 comes 38,400 hyperframes (314.6 million
cycles) after the east timing starts, and no pin sets the count.

The long-counter bench (``tb/ldc_long_tb.sv``) is the sign-off bench taken
whole, with a preload of a long counter defined. In its ``long_t14`` run the
east timing's HFN and BFN registers are set by a deposit twice, each in basic
frame 8 of an east hyperframe, where both registers hold until the hyperframe
ends: to HFN 149 BFN 255 in the first east hyperframe, and to HFN 149 BFN 4,095
in the third. The bench moves its own east hyperframe count by the same step,
so every later control word is checked against the interface's table
(``control_word``), on all four ports, through HFN 149 BFN 255, HFN 0 BFN 256,
HFN 149 BFN 4,095 and HFN 0 BFN 0. A state with HFN below 150 is one that the
counters reach in normal operation, so the preload adds no behaviour. The run
fails unless the three numbering words (basic frames 64, 128 and 192) of each
of those four hyperframes were checked on every port. The preload is needed
because a run that counts to BFN 256 needs 2.6 s of simulated time (about an
hour and a half at the bench's speed of about 0.5 ms a second) and one to
BFN 4,095 41 s (about a day), against 40 s for all runs together.

The sign-off bench cannot carry the deposit. The sign-off design check
refuses a bench that reaches inside the design (``bench/inside``: "2 places
where the bench reaches inside the design", seen with the deposit in
``tb/ldc_tb.sv``), the gate-level runs have no such registers, and the
command's mutant runs simulate a netlist whose registers have lost their
names (a trial with the long-counter bench as an extra bench stopped the
mutant check with "Can't find definition of 'u_east' in dotted scope"). The
sign-off bench therefore only carries the hooks, unused without the define,
and ``make bench-long`` runs the long-counter bench in the simulator on the
RTL of the release at hand (``make test``, CI and the own checks of ``make
signoff``). It took 2.6 s and passed on release 1.3's and release 1.2's RTL
(commit 4628963).

Seen to fail, each in a scratch copy of the RTL (not kept):

=================================== ==================================================
planted fault                       result
=================================== ==================================================
BFN[11:8] sent in basic frame 224   ``east_control`` (port 0 basic frame 192 word 0:
instead of 192, in every port's     0000 k 00, expected 0001 k 00) in the hyperframe
remapper (mutant 8's change, which  after the carry, on every port; 16 failed checks;
the draw makes in port 1 alone)     make exits 1
BFN carry lost: BFN[7:0] wraps      the same line at the same hyperframe (BFN 256 sent
without stepping BFN[11:8]          as 0); 12 failed checks; make exits 1
=================================== ==================================================

Both also failed the same way when the long-counter bench ran as an extra
bench of the coverage check (``signoff run ... --only coverage``), which
builds the RTL with its hierarchy.

Mutants again, same draw (``signoff run`` with ``patience = 30`` in a copy of
the configuration, ``--only mutants -j 4``, 377 s, on the sign-off bench of
this change): 25 of 30 caught, the same five survivors (3, 7, 8, 19, 21),
mutants 24 and 27 proved equivalent and 31 set aside by rule, as before; the
control draw 20 of 20. The longer patience changed no verdict, and the proof
command lines still carry a CPU limit of 20 s. Mutant 8 is caught by the
long-counter bench and by no sign-off run, for the reasons above; 3 and 7 are
proved equivalent by ``make mutant-proofs`` (now an own check of ``make
signoff``, on that run's mutant list), 19 writes a pointer half a cycle
before it is read in the next basic frame, and 21 differs only in the four
``tck`` edges after ``trst_n``. The bar of 26 is therefore not reached, and
the row in ``signoff/pending`` is a ``tool:`` row with the new figure and the
own checks that stand in. The release run's own figure is in
``runs/signoff.rst``.

Release-independent bench
-------------------------

The bench no longer names a release. It used to take ``LDC_RELEASE`` (12 or
13) and derive three things from it: the expected ``LDC_ID``, the expected
IDCODE version, and whether a ``PORT_STATUS`` write clears ``lock_losses``.
Each design description now gives these three as bench defines, and the
make targets that run the benches (``bench-long``, the netlist benches, the
activity runs of the IR check) read them from the same file:

============================= ===================== ===================== =============================
define                        ``design.json``       ``design_1_2.json``   meaning
============================= ===================== ===================== =============================
``LDC_EXPECT_ID``             ``4C440101``          ``4C440100``          ``LDC_ID``, eight hex digits
``LDC_EXPECT_IDCODE_VERSION`` ``2``                 ``1``                 IDCODE version, one hex digit
``LDC_CHECK_LOSS_CLEAR``      ``1``                 ``0``                 a ``PORT_STATUS`` write clears
                                                                          ``lock_losses``
============================= ===================== ===================== =============================

The bench turns each define into text with the preprocessor's string
operator and checks it at time 0, before the power-up. A missing define, or
one that is not exactly eight hex digits, one hex digit, or 0 or 1, stops
every run at time 0 with a line such as::

   BENCH FAIL t=0 cycle 0 bench_define: LDC_EXPECT_ID is not defined: it must hold the expected LDC_ID as eight hex digits

Each run prints the values it took (``bench defines: LDC_ID 0x4c440101,
IDCODE version 0x2, ...``). The netlist benches (``tests/netlist``) take the
IDCODE version from ``LDC_EXPECT_IDCODE_VERSION`` in the same way. A value
that holds a double quote cannot be turned into text and stops the compile
instead, which also fails the run, but not with the bench's own message.

``make bench-defines`` runs one test of the bench for each bad case in the
simulator, and passes only when each case fails as stated (2.4 s in all,
commit 6579027):

===================================== ============ ==========================================================
case                                  test         result
===================================== ============ ==========================================================
``LDC_EXPECT_ID`` left out            first_access ``bench_define: LDC_EXPECT_ID is not defined`` at t=0,
                                                   no other check
``LDC_EXPECT_IDCODE_VERSION=2x``      first_access ``bench_define: LDC_EXPECT_IDCODE_VERSION is '2x'`` at t=0
``LDC_EXPECT_ID=4C440102`` on release reg_reset    ``ldc_id`` (register 0x0000 reads 0x4c440101,
1.3's RTL                                          expected 0x4c440102), and ``ro_write`` and
                                                   ``first_access`` on the same read; 4 failed checks
the clear switched on over release    relock       ``lock_loss_clear`` alone, 3 failed checks (port 2 reads 1,
1.2's RTL, its own ID and version                  expected 0, and the clears of ``W - 2`` and ``W - 1``)
===================================== ============ ==========================================================

The script that reads these logs (``checks/bench_defines.py``) was seen to
fail when a passing log stood in for the wrong-ID case and another log was
missing (``wrong_id: FAIL (the bench passed; ...)``, ``malformed: FAIL (no
log ...)``).

``make test-first`` now gives release 1.2's design description the defines of
``design.json`` and still passes: the bench fails on release 1.2's RTL on
``lock_loss_clear`` in relock and on the revision in the runs that read
``LDC_ID`` or IDCODE, and on nothing else. ``make bench-long`` passes on
both releases' RTL, and the netlist TAP and MBIST benches pass on release
1.4's final netlist with the IDCODE version from the define (``make sim-tap
sim-mbist NETLIST=<release build>/flow/release_1_3/results/final.v``).

Runs of the sign-off's function checks on the new bench, each with its own
output folder and the draw unchanged (``signoff run signoff/ldc.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/fixed_bench_13``
and the same for ``signoff/ldc_1_2.toml``, at commit 6579027):

======================= ========================= =========================
item                    release 1.3 RTL (1.4)     release 1.2 RTL
======================= ========================= =========================
lock, design, bench     pass (12 runs, 62 s)      pass (12 runs, 64 s)
throughput, latency     100%, 11 cycles           100%, 11 cycles
lines                   98.504% (1,119/1,136)     98.498% (1,115/1,132)
branches                98.133% (473/482)         98.125% (471/480)
all mutants             25 of 30 (bar 26), open   25 of 30 (bar 26), open
survivors               3, 7, 8, 19, 21           3, 7, 8, 19, 21
control mutants         20 of 20 (bar 14)         20 of 20 (bar 14)
mutant check            357 s                     350 s
======================= ========================= =========================

These are the figures of release 1.4's release run and of release 1.2's: the
coverage is the same to the item, and every mutant has the same verdict.
Only the run that first caught a mutant differs on release 1.2, where
``limits`` now comes before ``all_resets``.

We looked once more for a run that shows survivor 19 or 21 at the pins, and
found none:

- 19 inverts the clock of the gate of container 3's pointer in port 0, so
  the pointer takes its new value at the falling edge of the cycle in which
  its update is enabled instead of at the next rising edge. The pointer is
  read only in its container's slot of a basic frame and written two cycles
  after that read, while the east timing runs, so no read falls in that half
  cycle. Closing a container, an east stop and MBIST entry only end the
  updates, and a container that opens again loads its pointer afresh. The
  clock gates pass every
  edge only with ``scan_en`` and ``test_mode`` both set, where the east
  words are not defined by the interface.
- 21 leaves the MBIST done synchronizer without its ``tck`` reset. After
  ``trst_n`` the two designs differ only until the synchronizer has been
  clocked four times, and the TAP, which ``trst_n`` also resets, needs at
  least thirteen ``tck`` edges to load MBIST_STATUS and capture it.

Both stay survivors, and the bar of 26 stays open as a ``tool:`` row.

Release 2.0
-----------

Release 2.0's RTL gates the clock of every enabled register group, holds each
port's active map entries in registers and keeps the macros' WEN and REN low
at rest (the design specification, section Release 2.0). The locked bench is
release 1.4's, unchanged, with release 2.0's defines (``LDC_EXPECT_ID``
4C440200, version 3, the clear on).

We ran the twelve bench tests in the simulator after each RTL change. All
passed from the first change on (ca976d8). The sign-off's own bench runs them
in Verilator, where the first run (fn_2_0 at ca976d8) failed nine of them: the
interpolator's output had moved to a gated clock of its own, and Verilator then
read ``signed'({1'b0, fraction})`` inside a 25-bit cast as a signed 6-bit field,
so every sample with a fraction of 32 or more came out 4 x step too low. We
found it by bisecting the units in Verilator (only reverting the interpolator,
and then only its output register's gate, made the run pass) and by printing
the stage registers in both simulators, which agreed up to the product. The
fraction is now zero-extended into a signed operand of its own (0d71aef), and
both simulators pass every run.

Two faults of the held entries were found by the directed bench and a scratch
simulation, not by the locked bench: a reload that MBIST overtakes (MBIST
started during a swap reload, or a core reset inside an MBIST run with ``run``
still set) loaded the capture register's last functional word, so containers
came back open after MBIST. A held entry now loads zero on any reload while
``mbist_block`` is high (0d71aef). The equivalence check then could not relate
the target registers, because the held-entry select took a 4-bit index into 12
entries; the select now gives zero beyond the last container, and RTL and
netlist prove equivalent (7fe9e6b).

Directed tests and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/directed/ldc_hitless_tb.sv`` drives the map block with its SRAM and
checks the target of every container at its stage 0 against a model of a map
read at the fixed slot, with each case's own expectations besides:

============== =============================================================== ==================
case           what it does                                                    targets checked
============== =============================================================== ==================
reset_write    a map write requested in the first cycle after a core reset;    3,192
               its acknowledge comes 17 cycles later, after the reload
stopped_swap   a swap requested while the east timing is stopped, then a       114
               restart: the first open frame takes the new half exactly
running_swap   containers 3 to 11 take the new half in the first frame after   6,226
               the swap, 0 to 2 in the next
write_through  a write to the active half changes the next target formed       338
mbist_clear    every container closed after MBIST until its entry is written   282
mbist_swap     MBIST started during a swap reload                              3,190
copy           the shadow half equals the active half after a swap (128 map    6,154
               reads compared)
============== =============================================================== ==================

One allowance: a map write that lands in the two cycles after a container's
fixed slot may or may not reach that slot's target, because the held entry is
read three cycles after the slot, where a map read at the slot took the old
word. In write_through, 4 of 8 such writes were taken.

``make directed-plants`` catches all 8 planted faults of
``tests/directed/plants.tsv`` (each case fails at least once), and ``make
assertion-plants`` all 5 of ``tests/assertions/plants.tsv`` with the locked
bench (the RTL's three checks, and the bank capture gated by the functional
read alone, which fails the mbist run at address 0 of every bank). Both run in
``make test`` and CI; the three targets took under 1.5 minutes.

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

On the final RTL (commit b4ee2b5, whose RTL is that of the release build at
1cf31d6), CI's runs of the sign-off gave:

================= =========================== ============================
item              release 2.0                 release 1.4
================= =========================== ============================
bench             17 of 17                    17 of 17
coverage          99.14% lines, 98.23%        98.50% lines, 98.13%
                  branches                    branches
mutants, all      26 of 30 (86.7%), PASS      25 of 30, OPEN (tool: row)
mutants, control  18 of 20 (90%)              20 of 20
================= =========================== ============================

The draw follows the RTL, so its mutants differ from release 1.4's. The
survivors of the all-modules draw:

- 1, ``tx_time`` never reset: it is loaded at the ``txhf`` edge before
  anything reads it, so no output can differ.
- 8, BFN[11:8] sent at basic frame 224 instead of 192: it shows only once the
  east BFN reaches 256; ``make bench-long`` catches it with its preload.
- 17, the test enable of port 0's target gate stuck at 1: the gate then opens
  every cycle, and the target it loads every cycle is read one cycle after its
  fixed slot, as before, so only power changes.
- 27, ``locked`` stuck at 1 in the realign decision (release 1.x's mutant 7,
  one line later): ``make mutant-proofs`` proves it equivalent (1,435 cells,
  in an own check of ``make signoff``).

``signoff run signoff/ldc_2_0.toml --only lock,design,bench,coverage,mutants
-j 6`` on its own ``--out`` (``build/signoff/fn_2_0_final``, commit 12b18ea's
RTL, which is the release build's) passed every item with the same coverage:
lock, design, bench 17 of 17, coverage 3 of 3, mutants 27 of 30 (90%),
control 18 of 20. There the command's own proof settled 27 as equivalent,
where in the release runs and CI, on a busier machine, it ended undecided
and 27 counted as a survivor; its time-outs decide which.

The control draw's survivors are 90 (a receive timestamp also taken while
neither locked nor a candidate) and 92 (a collar's result not loaded on the
MBIST clear). The control bar passes, and we did not look into either
further; 92 would show only in a second MBIST run after a failing one, which
no bench run makes. The first run at ca976d8's
RTL (fn_2_0) drew 25 of 30 with survivor 22 (the tck reset synchronizer's
output stuck at 1) in place of 22's proof of equivalence on the final RTL.
