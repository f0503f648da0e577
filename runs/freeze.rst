RTL freeze
==========

The RTL is frozen at commit d658576 (the read and MBIST fixes that the
testbench called for), with ``N_CONTAINERS`` at 12 and the outline of the
specification's Floorplan section (core 2,624.64 x 1,640.52 um, die
2,675.52 x 1,776.60 um). Every RTL change after it needs a reason from a
report, a review finding or a failing test, named in its commit message.

The runs behind the freeze: all eleven testbench runs pass, coverage is
97.96% of lines and 97.47% of branches (bar 90%), the control-logic mutants
are 20 of 20 caught, and the whole sign-off runs on route-2 and route-3 passed
gatesim, rtl, equiv and structure on the routed netlists. The all-modules
mutant bar (23 of 30 against 26) stays open in the pending list; its
survivors need sharper tests, not RTL changes (function.rst). Coverage runs
in CI from this commit on.

The freeze was reopened once, for the map half copy across an east stop
(see the function run record, section Map half copy across an east stop).
With the bench of commit 641c5b1 the ``swap`` run failed on the frozen RTL,
and commit b0f15fe held the copy window while the east timing was stopped.
That left ``swap_pending`` set and the port's map accesses waiting until the
restart, a stall of the register port that the interface then stated. With
the bench of commit 2aac5c0 the ``swap`` run failed on that RTL, and commit
d8e3fff replaces the hold: a stop moves the copy on to its extra reads, which
end while the east timing is stopped. Each of the two commits names its
failing run, and they are the only RTL changes since the freeze. At commit
5a5d2d5 all twelve runs pass, coverage is 97.96% of lines and 97.48% of
branches, and the control-logic mutants are 20 of 20 caught.

Releases 1.2 and 1.3
--------------------

The freeze was reopened a second time, for the first change after release.
Release 1.2 adds metal-programmable revision constants: the low byte of
``LDC_ID`` and the IDCODE version field now come from one tie-high and
tie-low pair per bit (``ldc_revision``), with the values of release 1.0, so
that a later change of wiring alone can set them. Release 1.3 is the
functional change that a metal-only ECO carries on that base: a register
write to a port's ``PORT_STATUS`` clears its ``lock_losses``, and the
revision moves to ``LDC_ID`` 32'h4C44_0101 and IDCODE version 4'h2. Both
releases share every RTL file but the package that sets the release
(``rtl/release``), so the file lists ``rtl/files_1_2.f`` and ``rtl/files.f``
differ in that one line. The clear is written with the release's own
constant, so the logic of release 1.2 is that of release 1.1 apart from the
revision ties.
