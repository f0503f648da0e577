Pieris-LDC design review
========================

The plan was reviewed against the requirements for faults in normal
operation, at the limits, after errors and at mode changes, and against its
budgets. Each row gives a failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Rows P1 to P5 come from a
second reading of the plan; rows D1 onwards from our own review while the
specification was written. Rows R15 to R19 come from the review of release
2.0's plan, rows R20 to R22 from our own review while its RTL was designed, and
row R23 from a simulation of that RTL. Rows R24 to R28 come from the review of
LDC16's plan, and rows R29 and R30 from LDC16's first placement and from
release 2.0's final layout. Where a row names a bench run, the run
is one of the top-level testbench's plusargs entries. A plant is a planted
fault of the RTL that the named check or run must catch.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Control words and unused payload bits passed at each port's own receive
       timing while containers follow the east timing, so K28.5 of a port
       framed 13 cycles later landed on containers 9 and 10 of the east frame.
     - blocks function
     - The east frame is built from the east counters alone; received control
       words are dropped and unused bits are zero.
     - bench workload and phases: K28.5 in the same cycle on all four east
       streams, every container at its target
   * - R2
     - The delay had no receive-to-east reference, so a phase difference of
       24 cycles added 24 cycles, and fills 3 and 11 put equal fibres 8 cycles
       apart.
     - blocks latency and alignment
     - Delay defined at the pins; PHASE and the fill enter the compensation;
       the write index is sampled once per east basic frame.
     - bench phases and workload measure pin-to-pin delay; FIGURE
       latency_cycles
   * - R3
     - T14 known only modulo one hyperframe: a 69.2 us round trip read as
       2.5 us.
     - blocks long rings
     - Timestamps paired by hyperframe number; eight transmit timestamps
       kept, so a round trip of up to about 63,488 cycles (7.75 hyperframes)
       pairs, since the pairing comes at basic frame 64.
     - bench long_t14 against the reference model
   * - R4
     - Above 16 containers the slot field halves the buffer to 8.3 us.
     - blocks function for N > 16
     - ``N_CONTAINERS`` capped at 16.
     - specification Sizing; bench limits at the maximum delay
   * - R5
     - No maximum delay, so a target of 63.5 samples read a slot after it was
       overwritten, every frame.
     - minor
     - Usable delay 64 to 4,028 steps derived from the pipeline; every target
       clamped.
     - bench limits (minimum, maximum and beyond)
   * - R6
     - After reset or re-lock the pointer could only creep at 1/64 sample per
       frame, up to 1.05 ms of wrong samples.
     - blocks function after reset
     - Direct pointer load when a container opens; zero samples until then.
     - bench core_reset and relock
   * - R7
     - Clock-gate test enable ``test_mode | scan_en`` opened every gate in
       capture, hiding a stuck gate enable.
     - test escape
     - Test enable ``scan_en & test_mode``.
     - capture-mode netlist simulation (``make sim-capture``): gated pointer
       registers hold while their enable is low
   * - R8
     - Uniform Metal5 straps miss the 18.9 um ``VDDARRAY!`` band of a map
       macro with a probability of about 0.6.
     - blocks sign-off
     - Metal5 straps placed per macro by query, at least two per band.
     - floorplan check counts straps per band; sign-off grid and lvs
   * - R9
     - TopMetal1 edge bars for both rails crossed every strap of the other
       rail.
     - blocks sign-off
     - Parallel Metal5 edge bars, TopMetal1 straps on their own bar, a stub
       per tap.
     - sign-off routing, lvs and ir with the eight feed points
   * - R10
     - The row did not fit the core, which was sized from synthesized area.
     - blocks floorplan
     - Core from the expected placed area, 60 um gaps, 120 um columns.
     - floorplan check at the first placement
   * - R11
     - A 0.5 ns macro clock advance left up to 3,400 SRAM input pins short of
       hold, 8.5% of cell area in delay cells.
     - breaks the hold-buffer limit
     - Advance of about 1.0 ns, mask pins tied, one net per BIST data bus.
     - macro advance and hold-buffer share reported at every layout
   * - R12
     - The read budget used the smallest table entry, and a collar compare on
       raw ``DOUT`` failed MBIST timing by 0.4 ns.
     - costs margin
     - Budget corrected to 0.62 ns; the collar compares the capture register
       one cycle later.
     - placed timing and sign-off setup in ``mbist``
   * - R13
     - A separate ``*_BIST_CLK`` net times BIST reads against the wrong pin.
     - minor
     - ``*_BIST_CLK`` on the ``*_CLK`` net.
     - sign-off timing in ``mbist``
   * - R14
     - A swap reached each port at its own hyperframe boundary with no
       pending indication.
     - minor
     - Swap at the east hyperframe start with ``swap_pending`` per port.
     - bench swap
   * - P1
     - ``txhf`` was a bare strobe, so after a core reset the local transmit
       count started anywhere and paired received number 10 with the wrong
       transmit hyperframe, a plausible T14 wrong by 133 us.
     - blocks function after reset
     - The framer holds ``txhf`` high for two cycles at hyperframe 0; the
       count loads from that mark and T14 stays invalid until it is seen.
     - bench core_reset; reference model test
   * - P2
     - Containers opened at lock with a compensation of 0, sending unwritten
       rows and then samples 7.8 us early until the pointer crept back.
     - blocks function after reset and re-lock
     - A container opens only once a compensation measured wholly since the
       lock is valid and 64 frames have been written; every slot is written.
     - bench core_reset and relock; reference model test
   * - P3
     - No production test reached the SRAMs' functional input pins: MBIST
       uses the BIST port, and scan shift makes random accesses.
     - test escape
     - In ``test_mode`` ``BIST_EN`` is held at 0 and ``MEN`` at 0 while
       ``scan_en`` is 1, so capture cycles can write and read through the
       functional pins. Patterns that write and then read every macro belong
       to the chain description for the tester.
     - the holds are shown by the capture-mode netlist simulation; the
       SRAM pattern set for the tester (83 patterns, written with the chain
       file) is simulated on the final netlist with six planted stuck pins,
       each caught (netlist simulation record); map output bits 63 to 17
       stuck at 0 escape it, since the functional side writes them as 0
   * - P4
     - Capture timed the three clock ports as one source with 50 ps hold
       uncertainty, although they enter on three edges with no skew bound.
     - test escape
     - Each capture pulses one clock port and holds the other two, a rule of
       the chain description.
     - the chain description (scan chains document, shift and capture)
   * - P5
     - A second partial map update reverted the first, because the shadow
       half was the old active half.
     - corrupts settings
     - After a swap the new active half is copied into the shadow half;
       ``swap_pending`` stays set and map writes wait until the copy ends.
     - bench swap; reference model test
   * - D1
     - The minimum and maximum delay depend on the receive phase when stated
       as pointer distances.
     - minor
     - The range is stated as applied delay at the pins (64 to 4,028 steps),
       which is safe at every phase.
     - bench limits at several phases
   * - D2
     - After a core reset the clk_reg side of the register port could see the
       core's old acknowledge and complete a new request at once.
     - corrupts a register read
     - After its reset the clk_reg side waits for the core's acknowledge to be
       low; ``reg_ack`` is cleared by either reset.
     - bench reg_reset and core_reset
   * - D3
     - MBIST overwrites the delay banks and map halves, so containers opened
       after MBIST would send old test patterns.
     - minor
     - Containers close while MBIST runs, the 64-frame fill count restarts
       after it, and the map must be written again.
     - bench mbist
   * - R15
     - Held map entries are core registers, so a core reset clears them while
       the map SRAM keeps its contents. The containers of ports 2 and 3 would
       never reopen in the bench's core_reset run.
     - blocks function after reset
     - After a core reset the 12 entries of the active half (half 0) are read
       in a row into the held entries, and a map register access waits until
       the reload ends, about 16 cycles after the release.
     - bench core_reset and all_resets; directed test reset_write, a map write
       in the first cycle after a core reset (plants no_reset_reload and
       access_during_reload); the RTL's held-entry check, with plant
       no_reset_reload
   * - R16
     - Gating the bank capture by the functional read alone stops it under
       MBIST, so every good die would fail test at address 0.
     - fails good dies in test
     - The capture loads after a functional read (``read_done``, the
       registered read ``MEN``) or a collar read (the collar's ``read_d1``,
       the cycle before its compare). The map capture loads all 64 bits the
       same way.
     - bench mbist, which with plant bank_capture_functional reads a fail at
       address 0 of all eight banks; MBIST netlist simulation with a stuck
       cell in a bank and in a map (``make sim-mbist``, any macro by
       plusarg) and the SRAM pin patterns (``make sim-sram-pins``)
   * - R17
     - A collar gate open only while MBIST runs closes before ``enable_q``
       loads the falling ``bist_en``, so ``BIST_EN`` stays high and every
       functional access is lost until a core reset. ``read_d2`` can stay set
       after an aborted run.
     - blocks function after MBIST
     - The pipeline gate stays open while ``bist_en``, ``enable_q``,
       ``macro_write``, ``macro_read``, ``read_d1`` or ``read_d2`` is high, so
       it closes only when the collar's own controls are 0.
     - bench mbist; the RTL's ``BIST_EN`` check, with plant
       collar_gate_bist_en
   * - R18
     - A reload allowed two basic frames after a swap is too late when the
       swap was requested while the east timing was stopped, because container
       ``k`` forms its first open target ``31 + 2k`` cycles after the
       hyperframe start. It would open at the old half's delay.
     - blocks function at a swap
     - The 12 entries of the new active half are read in a row right after
       the swap, ahead of the copy, each before its container forms a target.
     - directed tests stopped_swap and running_swap (plants no_swap_reload and
       reload_from_zero); the RTL's reload check, with plant reload_from_zero
   * - R19
     - The plan's power estimate for clock gating, held map entries and the
       macro enables at rest needed correcting.
     - minor
     - The estimate now follows the power record's candidates, 48.3 mW by our
       analysis and 51.0 mW by the sign-off check at the workload, against
       targets of 53.9 and 65.9 mW. The MBIST load falls by 17 to 21 mW.
     - ``make power-breakdown`` and the sign-off power check on release 2.0's
       release layout: 47.36 mW and 37.91 mW at the workload, and 81.35 mW
       under MBIST, 20.30 mW below release 1.4 counted alike
   * - R20
     - A reload in index order after a running swap would have formed the
       first-frame targets of containers 3 to 5 from the old half, one frame
       later than a map read at the fixed slot did.
     - minor
     - The reload starts at container 3, the first whose fixed slot follows
       the swap cycle, and wraps round to containers 0 to 2.
     - the RTL's reload check, with plant reload_from_zero; the bench does not
       see it
   * - R21
     - The collar's result register loads on ``mbist_clear``, which comes one
       cycle before ``bist_en``. Behind the pipeline gate the clear is lost,
       so a second run reports the first run's failure and address.
     - corrupts MBIST results
     - The result (``fail``, ``fail_addr``) has its own gate, open on the
       clear or the first mismatch.
     - ``make sim-mbist``, whose run with a stuck map cell expects the bank
       failure of the run before to be cleared; a trial netlist with the
       result gate opened only with the pipeline gate failed there (not kept)
   * - R22
     - The TAP's 110-bit data register cannot take a gate with the common
       test enable. It is off the scan chains and must hold through scan
       shift, where every gate's test enable opens.
     - corrupts the TAP data register in test
     - It keeps its enable multiplexer, at about 0.2 mW of TAP power at the
       workload.
     - the gate-group check lists it among the ungated flops; the kept bench
       ``tests/netlist/ldc_tap_hold_tb.sv`` (``make system-tests``) shifts
       the eight chains while the register holds a pattern, with 0 wrong bits
       on the RTL and on release 2.0's final netlist; its plant in
       ``make system-plants`` clocks the register through a gate with the
       common test enable and is caught on the RTL and on its synthesized
       netlist (57 bits changed), where ``make sim-tap`` sees nothing
   * - R23
     - A core reset during an MBIST run that restarts after it (``run`` still
       1) lets the reload overlap the restart. ``mbist_clear`` comes while the
       reload is still running, the entries loaded after it take the capture
       register's last functional word because MBIST blocks the map reads,
       and nothing clears them at the end of MBIST. With a reset 150 cycles
       into a run, 11 held entries of port 0 read ``17'h1FFFF`` after MBIST
       while the map read 0, so those containers would open with OFFSET -1
       without a map write.
     - corrupts settings after MBIST
     - Fixed (0d71aef): a held entry loads zero on any reload while
       ``mbist_block`` is high, so a reload that MBIST overtakes leaves every
       container closed. The same fault showed when MBIST starts during a
       swap reload.
     - directed test mbist_swap (MBIST started during a swap reload), which
       fails on plant reload_under_mbist; the kept bench
       ``tests/system/ldc_mbist_reset_tb.sv`` (``make system-tests``) resets
       the core 150 cycles into an MBIST run and finds every held entry 0,
       ``OPEN`` 0 and the payload zero after MBIST, and with plant
       reload_under_mbist (``make system-plants``) it fails with 44 of 48
       held entries at ``17'h1FFFF``
   * - R24
     - Release 2.0's held-entry guard ``fixed_index_d3 < 4'(N_CONTAINERS)``
       casts the count to the index's four bits, so at 16 it compares with 0
       and each fixed slot takes a zero entry. All containers stay closed,
       synthesis removes the held entries (8,281 flops, none of them held
       entries), equivalence still passes because the netlist matches the
       faulty RTL, and a placement from that netlist would size the die too
       small.
     - blocks function; corrupts the outline
     - The guard compares as an integer. A search of all casts and widths in
       the RTL found no other that fails at 16.
     - bench workload at 16, which fails on plant guard_cast_4_bits (the
       directed test running_swap catches it too); ``make netlist-flops`` on
       the synthesized netlist counts 1,088 held-entry flops at 16 (816 at
       12) and fails on the plant's netlist
   * - R25
     - At 16 containers, a swap with the east timing running brings container
       3's new entry into the map capture register in cycle 4 after the swap,
       the cycle in which container 3 forms its target. The held entry loads
       the word only at the end of that cycle, so container 3 would use the
       old half for one frame.
     - blocks function at a swap
     - The target takes the capture register's word when the reload returns
       the entry of the container forming its target (0 under MBIST). The
       forwarding is generated only where the RTL's reload margin is -1, so
       release 2.0's netlist stays byte-identical, and elaboration stops at a
       margin below -1.
     - directed tests running_swap and stopped_swap at 12 and 16 (plants
       no_reload_forward and forward_any_entry at 16); the RTL's reload
       check, with plant no_reload_forward at 16. Before the fix,
       running_swap, stopped_swap, reset_write and copy failed on container 3
       at 16.
   * - R26
     - The top-level testbench took each container as two aligned words. At
       16, where a word can carry the bits of two containers, its
       checks of the east words, its MBIST entry points, the refusal check,
       the lock-loss window and the unused payload no longer fitted the
       stream.
     - blocks the sign-off bench
     - The bench takes the count from ``LDC_CONTAINERS`` and the geometry
       from the count, as the model does. A word shared by two containers is
       checked bit by bit against their packed expected payload.
     - every bench test at 16 and at 12 (sign-off function runs: 12 of 12
       pass at each count, throughput 100%, latency 11 cycles); at 12 the
       figures and logs equal release 2.0's recorded run apart from the
       defines and a geometry line
   * - R27
     - The IDCODE part number was the literal ``16'h4C44`` in the TAP, the
       netlist benches and the model, and ``ldc_top`` defaulted to 12
       containers.
     - minor
     - The part number and the count come from the release package
       (``16'h4C16`` and 16 for LDC16). The benches take the part number from
       ``LDC_EXPECT_IDCODE_PART``.
     - the TAP netlist simulation (``make sim-tap``) at 16, which reads
       ``32'h04C16001`` and fails when the bench expects ``4C44``;
       ``make bench-defines`` (part number or count missing, malformed or
       wrong for the RTL)
   * - R28
     - The plan said that half of the containers span three words at 16 (it
       is 12 of 16) and that the reload after a core reset takes 16 cycles
       (at 16 it takes about 20). After a swap, the RTL's held-entry check,
       which started 20 cycles after a reset or swap, had one cycle of margin
       at 16. Under the 5.2 mm2 cap, the usable utilization at 0.97 mm2 of
       cells is about 50.3 to 54%, not 50 to 54%.
     - minor
     - The plan is corrected, the interface gives the reload per count
       (access from cycle ``N + 4``), and the check starts ``N + 8`` cycles
       after a reset or swap, five cycles after the reload's last entry is
       ready.
     - directed test reset_write at 16 (the write acknowledged 21 cycles
       after its request, 17 at 12); the floorplan check's utilization
       limits
   * - R29
     - Stitched in release 2.0's tiles of 36 um, the first LDC16 placement
       left a scan hop of 290 um from the delay calculator to port 0's front
       end, above the 200 um limit.
     - breaks the scan hop limit
     - LDC16 stitches in tiles of 40 um (``LDC_SCAN_TILE``), and release 2.0
       keeps 36 um. On the first placement's flop positions, tiles of 30, 33,
       40 and 42 um kept the longest hop at 170 um. Later placements left one
       flop 221 um and a pair 163 um from every other flop, in the gaps
       between macros, which no tile size mends; a group of up to 20 flops
       farther than 150 um from the rest now moves onto its nearest outside
       flop before the chains are ordered (``LDC_SCAN_STRAY``).
     - the floorplan check's hop limit: the release build of commit bc3d65b
       has its longest hop at 181 um (``runs/ldc16.rst``).
   * - R30
     - Release 2.0's clock gates sit a median 8.4 um from the centroid of
       their registers, but the registers are placed with their data, up to
       1,153.6 um from their gate in the final layout, and 3,360 of the 7,392
       gated registers lie beyond 100 um.
     - minor
     - LDC16 splits each gate whose registers spread beyond 100 um into a
       copy per group of its registers, placed at the group's centroid after
       global placement (``LDC_GATE_SPLIT_RADIUS``). Release 2.0's layout is
       unchanged.
     - the gate-distance check on the final layout (``make gate-distance``,
       release 2.0 at 1,153.6 um worst). On release 2.0's final DEF a 100 um
       radius needs 612 gates, and a placement with the split reported 210 of
       319 gates split into 441 copies. Not yet measured on a routed LDC16
       layout.
