Mutant proofs
=============

The sign-off mutant check replaces a mutant when its own proof shows that no
output changes, and counts a proof that stays undecided as a survivor. Two of
the survivors that we hold to be equivalent are proved here, each in the
smallest scope where the claim holds, by ``make mutant-proofs``
(``checks/mutant_proofs.py``). The original module and a scratch copy with the
one change, made by a text patch under ``build/mutant_proofs``, are compared
from the same start; an undecided or timed-out proof fails the target.

The proofs are the record of why these two mutants survive. From release 1.1
to 1.3 neither ``make signoff`` nor CI ran them. From release 1.4 they stand
in for the command's undecided proofs of the two mutants (the ``tool:`` row
of ``signoff/pending``), and the own checks of ``make signoff`` run them on
that sign-off run's mutant list. Since the revision ties (release 1.2)
mutant 7's change stands at line 74 of ``ldc_front_end.sv``, and the script
matches it there. The sign-off figure counts both mutants as
survivors. Mutant 3 is equivalent only under the interface's clock ratio
(without ``clock_ratio`` the proof fails in 6 s), while the command asks for
equivalence under any inputs.

All runs below were made at commit 3aba2d8 against the mutant list of the
sign-off mutant run in ``build/copyfix2``. The whole target took 84 s.

Scopes and assumptions
----------------------

- Mutant 3, register port: ``ldc_reg_if`` with the two reset synchronizers of
  ``rst_core_n`` and ``rst_reg_n`` as the top connects them. Both clocks and
  both resets are free inputs on a global step, so the clocks are asynchronous
  and of any phase. Every output of ``ldc_reg_if`` is compared at every step,
  with ``core_done`` and ``core_rdata`` free. The proof is PDR on the miter.
- Mutant 7, front end: ``ldc_front_end`` alone, every input free. Registers and
  outputs of the two copies are paired by name and proved equal by induction,
  which holds from any common start, a common reset included. No assumption.

The register port proof assumes these, and nothing else:

================ ===========================================================================
assumption       source
================ ===========================================================================
start            both pin resets low at the first step, so both copies start from reset
clock_ratio      at least two ``clk_core`` rising edges between two ``clk_reg`` rising edges
                 (Pieris-LDC interface, Ports: 122.88 MHz against 50 MHz)
reset_length     a pin reset stays low over two rising edges of its own clock
                 (Pieris-LDC interface, Resets: minimum length)
test_mode_static ``test_mode`` does not change (Pieris-LDC interface, Test mode)
================ ===========================================================================

Results
-------

======== ========================================================= ============== ======== ========
mutant   change                                                    scope          result   time
======== ========================================================= ============== ======== ========
3        ``hold_addr`` loads in R_IDLE without ``req_pin``          register port  proved   82 s
7        ``realign`` decided as if ``locked`` were 1                front end      proved   1 s
19       ``CLK`` of the clock gate of pointer 3 inverted           not run        open
======== ========================================================= ============== ======== ========

Mutant 7 needs no sequence at all: the realignment it drops happens only at a
hyperframe start, where the count reaches 1 by itself.

Mutant 19 was not attempted. It needs a two-edge model of the gating cell and
the east timing as the source of ``east_word``, and it stays a survivor.

The clock ratio is needed
-------------------------

With ``--drop clock_ratio`` the proof of mutant 3 fails in 6 s. In the
counterexample the request reaches the register-side ``req_level``, a
register port reset follows, and the core sees ``req_synced`` high only after
the register side has left reset and reached R_IDLE. Three ``clk_reg`` edges
fall between two ``clk_core`` edges; the mutant loads the pins' address into
``hold_addr`` in R_IDLE, and the core then takes it into ``core_addr``
(``0x8000`` against ``0x0000``). At the stated frequencies the reset alone
spans about five ``clk_core`` cycles, so the synchronizer has emptied before
R_IDLE is reached. The mutant is therefore equivalent only under the
interface's clocks, and no test at the pins can catch it.

Seen to fail
------------

Caught mutant 110 (``core_we`` stuck at 0 at the core's start) was given to the
same register port proof with all assumptions kept. It failed in 10 s with a
counterexample at step 17, and the script printed
``MUTANT PROOFS FAIL: core_we`` and exited 1.

Release 2.0 and LDC16
---------------------

Release 2.0's draw, and LDC16's, hold the realign change as mutant 27
(``realign_2_0``, line 75, front end with its clock gates, by induction) and
control survivor 90 (``rx_stamp_2_0``): the receive stamp also taken while
the port is neither locked nor a candidate. The second is proved on two front
ends with their gates, every input free, by k-induction with five lemmas that
are proved with it, under one assumption (``held_reader``: the measurement
outputs count only while ``locked && meas_valid``, the load condition of
their one reader). ``runs/function.rst``, section Proof of control survivor
90, gives the scope, the lemmas and the runs that fail it.

On the mutant lists of the release runs at 906fa86, at commit bd82205:

========= ============== ======== ========
release   mutant         result   time
========= ============== ======== ========
2.0       27 realign     proved   2 s
2.0       90 rx stamp    proved   13 s
LDC16     27 realign     proved   1 s
LDC16     90 rx stamp    proved   14 s
========= ============== ======== ========

With ``--drop held_reader`` the proof of 90 fails in 5 s (``MUTANT PROOFS
FAIL: rx_stamp_2_0``, exit 1).
