Function: testbench, coverage and mutants
=========================================

The self-checking testbench (``tb/ldc_tb.sv``) was written from the interface
specification and the reference model, by engineers other than the RTL's
authors. It has eleven runs, all in Verilator as sign-off runs them. Figures
below come from ``signoff run signoff/ldc.toml --only lock,design,bench``
at commit d658576 (``build/signoff/bench``), from ``--only coverage`` and
``--only mutants`` at commit aa93add.

========== =========================================================== ======
run        what it covers                                              result
========== =========================================================== ======
workload   four ports, all containers, sustained traffic, FIGUREs      pass
phases     receive phases 0 to 100 cycles, fills 3 and 11, restart     pass
long_t14   T14 of 2.5 and 4.5 hyperframes, number wrap, saturation     pass
limits     delays 64 and 4,028 steps and a clamped target              pass
swap       swap in traffic, two partial updates                        pass
core_reset core reset alone at 2 cycles, access right after, txhf mark pass
reg_reset  register reset in each cycle of a transfer                  pass
all_resets all resets together from a random state                     pass
relock     K28.5 moved on two ports, dropped on a third                pass
mbist      MBIST through the TAP, test mode in traffic                 pass
tap        IDCODE, BYPASS, MBIST control and status, SCAN_MODE, resets pass
========== =========================================================== ======

``FIGURE throughput_pct 100.00`` and ``FIGURE latency_cycles 11`` (the
specification allows 12). The runs take 3.4 s together and the bench builds
in about 40 s.

The bench found these design errors, each fixed in the RTL:

- MBIST returned the macros when it finished rather than when ``run`` was
  cleared, so containers reopened early.
- A container could open with a target formed from the COMP before the first
  valid one; it now opens only once COMP was valid at the start of the frame
  before as well.
- OPEN kept its last value after the east timing stopped.
- A read blocked at the bank pins by MBIST entry still went out as an open
  sample; it now sends zero.

An earlier version of the bench assumed 16 containers after the specification
had moved to 12; its first findings were that mismatch, not design errors.

Coverage
--------

Lines 97.956% (1,102 of 1,125) and branches 97.474% (463 of 475), against 90%.
No exclusion is used.

Mutants
-------

Control logic: 20 of 20 caught (bar 14). All modules: 23 of 30 caught at
commit aa93add and 22 of 30 in CI later (bar 26), listed in the pending file. The survivors, and why no test at the pins
reaches them:

- ``ldc_reg_if.sv`` line 79: the held address loads while the port is idle;
  the core only takes it while the synchronised request is high.
- ``ldc_mbist_engine_2p.sv`` line 45: the engine skips the reads of four
  March elements. With fault-free macro models only the run time changes, and
  the interface gives an upper bound on it, not an exact count.
- ``ldc_front_end.sv`` line 73: the realignment writes the value the count
  reaches anyway (equivalent; the proof timed out).
- ``ldc_remapper.sv`` line 87: BFN[11:8] stays 0 for 38,400 hyperframes.
- ``ldc_clock_gate.sv`` line 9: one pointer register clocked half a cycle
  early, read a basic frame later.
- ``ldc_port.sv`` line 87: the one access this lets through is the read that
  the MBIST entry error above corrupted; with that error fixed it may now be
  caught (not rerun yet).
- ``ldc_reset_sync.sv`` line 23: differs only in the two ``tck`` cycles after
  ``trst_n``, before any capture.
- ``ldc_hitless.sv`` line 203 (drawn in the CI run at commit 9a0e087 and
  later, which caught 22 of 30): one bit of the copy buffer for the unused map
  entries 12 to 31. A swap run that writes an unused entry and reads it back
  from the new shadow after the copy would catch it; not written yet.

Two sharper checks would catch two more: a lower bound on the MBIST run time
(the march takes 5,120 access cycles, and the engine that skips reads takes
3,072), and the MBIST start during a container read now that the design error
behind it is fixed. With the rest out of reach of the pins, the bar of 26
still needs a different draw or deeper checks.

Not run here: gate-level runs of the bench (sign-off's ``gatesim``), which
the whole sign-off run covers.
