Netlist simulations
===================

We simulate the routed netlist in four states from an unknown start, with the
kit's cell models (specify blocks off) and the kit's functional SRAM models.
Every simulation is a make target that takes the netlist as ``NETLIST`` and
writes its logs to ``NETSIM_DIR``. A run passes only when the simulator exits
0 and the testbench printed its own pass line.

=================== ================= ==================================================================
target              testbench         what it checks
=================== ================= ==================================================================
``sim-xprop``       ldc_xprop_tb      no output is unknown in any cycle of the 800 core cycles after
                                      the three resets
``sim-tap``         ldc_tap_tb        IDCODE, instruction capture, BYPASS and two unused codes,
                                      SCAN_MODE, MBIST_CTRL, MBIST start and MBIST_STATUS polled to
                                      done and pass, the five-TMS reset and ``trst_n``, all through
                                      ``tck``, ``tms`` and ``tdi``
``sim-mbist``       ldc_mbist_tb      March C- on all twelve macros in parallel, clean, with a stuck
                                      cell in one bank and in one map, with one in every macro, and
                                      clean again with every collar cleared
``sim-scan``        ldc_scan_tb       three flushes of all eight chains: clocks aligned, ``clk_core``
                                      6 ns early and 6 ns late
``sim-capture``     ldc_capture_tb    gated registers hold in capture while their enable is low
``sim-sram-pins``   ldc_sram_tb       every macro written and read through its functional pins in
                                      scan capture, then six planted stuck pins
=================== ================= ==================================================================

``netsim`` runs the first five. The chain order comes from the netlist each
time (``checks/scan_chains.py``), and so do the SRAM patterns
(``checks/sram_patterns.py``), so the same targets serve any layout.

Lockup latches
--------------

With all three clocks pulsed together the lockup latches are never needed, so
the aligned flush alone cannot tell a working latch from a missing one. The
two skewed flushes delay one side by 6 ns, well inside the 20 ns high phase.
With ``clk_core`` early, the latches launched by ``clk_core`` must hold their
bit until ``clk_reg`` or ``tck`` rises. With ``clk_core`` late, those launched
by ``clk_reg`` and ``tck`` must do the same for ``clk_core``.

SRAM functional pin test
------------------------

MBIST reaches the macros only through their BIST ports, so this test covers
the functional data, address and enable pins. In test mode ``BIST_EN`` is held
at 0 and every ``MEN`` at 0 while ``scan_en`` is 1, so the array keeps its
contents through shift and the macro output holds the last word read. Each
pattern is one load, one ``clk_core`` capture pulse and one unload. The
generator confirmed from the netlist that ``clk_core`` alone clocks all twelve
macros and their read capture registers, through buffers only.

The generator works from the netlist alone, and lists what it found in
``sram_pins.txt``:

- It traces the eight chains with the inversion at every flop.
- It traces the fan-in of every functional pin back to scan flops, ports and
  tie cells, and evaluates it with the cell functions of the kit's Liberty
  file in three values. ``scan_en`` is 0, the resets are 1 and ``test_mode``
  is 1, while every other non-scan flop and port is unknown. Each ``MEN``, for
  example, comes from the functional enable flop, the port's
  ``mbist_active_d1`` and ``u_mbist.active``.
- For every pattern it searches for flop values that set every pin, whatever
  the other flops hold. Capture flops must also see their reset released, their
  scan enable low and ``BIST_EN`` low.
- It follows every read data bit through buffers and inverters to the one
  scan flop that captures it.
- It checks that every ``MEN`` is 0 while ``scan_en`` is 1.
- It refuses a netlist in which an enable or address pin is tied.

All twelve macros run the same plan in parallel. There are two passes, the
second with inverse data. Each pass writes a set of addresses and then reads
them back. The set is address 0, all ones, walking ones and walking zeros (20
addresses on a bank, 14 on a map). The words are a checkerboard that is
inverted from one address to the next, with the address in the low bits, so
no two addresses hold the same word. A write address bit stuck at 0 then
moves the walking one onto address 0 after 0 was written, and one stuck at 1
moves the walking zero onto all ones. Either way the read fails, whatever the
array held before. In the cycles where an enable is off, the pins are set so
that a stuck enable shows:

- A disabled bank write points at the address that is read last, with wrong
  data.
- A disabled read points at a word other than the last one read, so the held
  output would change.
- A map read drives inverse data, so a write enable stuck at 1 writes through.

A read reaches its capture register at the next pattern's capture, so one
more pattern ends the set.

=============================== ============================================
figure                          value (reference layout, commit 67f6cbd)
=============================== ============================================
patterns                        83, one ``clk_core`` capture each
shift cycles                    84 loads and unloads of 954 = 80,136
capture cycles                  83
tester cycles                   80,219, 3.21 ms at 25 MHz (40 ns)
read bits compared              30,208
=============================== ============================================

The test setup through the TAP (SCAN_MODE) adds about 30 ``tck`` cycles.

===== ============================= ============== ========== ================================
macro pins driven both ways         tied           read bits  read bits seen only at 0
===== ============================= ============== ========== ================================
bank  52: A_MEN, B_MEN, A_ADDR,     100            32         none
      B_ADDR, A_DIN
map   26: A_MEN, A_WEN, A_REN,      111 (of them   17         47 (bits 63 to 17)
      A_ADDR, A_DIN[16:0]           A_DIN[63:17])
===== ============================= ============== ========== ================================

The tied pins are those the RTL ties off: the port directions of the banks
(``A_WEN``, ``A_REN``, ``B_WEN``, ``B_REN``), ``B_DIN``, the bit masks and the
map's upper 47 data bits. A map can therefore never hold a 1 in bits 63 to 17,
so a stuck-at-0 on ``A_DOUT[63:17]`` escapes this test (a stuck-at-1 there is
seen). A bit mask pin stuck at 0 blocks the write of its bit, which the data
test sees, but we did not plant one.

Faults are planted by forcing the routed net at the macro pin. A fault that
can only act at a capture edge is forced from the fall of ``scan_en`` to the
end of the capture pulse. That covers a net reaching only macro pins, other
than an enable stuck at 1, and flop data pins. Any other fault is forced for
the whole run, which the simulator runs about twenty times slower. A fault
run stops after the first unload with a wrong bit.

Release layout
--------------

``make signoff`` ran every target above on the final netlist of the release
layout (``build/flow/results/final.v``, md5 ``0e73f5ab``), from a clean
checkout of commit 2a3f2b7 with an empty build folder, three simulator
threads a run. All passed:

=================== ===========================================================
target              result
=================== ===========================================================
``sim-xprop``       no unknown output in the 799 core cycles after the last reset
``sim-tap``         every step passed, MBIST done and pass seen through the TAP
``sim-mbist``       clean run passes, done 5,756 cycles after start; the stuck
                    cell in port 1 bank 0 fails that bank alone at address 301,
                    the one in port 2's map that map alone at address 45
``sim-scan``        three flushes, 953 or 954 flops a chain, 0 wrong bits
``sim-capture``     pass
``sim-sram-pins``   83 patterns, 30,208 read bits compared, no failing macro;
                    each of the six stuck pins failed in its own macro alone
=================== ===========================================================

The six planted faults were found by the generator on the new netlist from
their pins (port 1 bank 0 ``A_DIN[5]`` stuck at 1, ``B_ADDR[4]`` stuck at 0,
``A_MEN[0]`` stuck at 0; port 2 map ``A_DIN[7]`` stuck at 0, ``A_ADDR[3]``
stuck at 1, ``A_WEN[0]`` stuck at 0). The pattern set takes 84 loads of 954
shift cycles and 83 capture cycles, 80,219 cycles or 3.21 ms at 25 MHz, plus
about 30 ``tck`` cycles to enter test mode.

Reference routed layout
-----------------------

Run at commit 67f6cbd on ``build/ref5/results/final.v`` (md5 ``7ca2dc3d``),
with ``make netsim sim-sram-pins NETLIST=build/ref5/results/final.v
NETSIM_DIR=build/netsim_dev/head NETSIM_THREADS=4``. It took 4 min 31 s wall
time on a shared machine. The same command at commit 1ea321d gave the same
results line for line. The netlist has 7,627 scan flops in eight chains of 953
and 954, and six lockup latches.

=========== ====== ==========================================================================
simulation  result details
=========== ====== ==========================================================================
xprop       pass   799 core cycles checked after the last reset release
tap         pass   every step in the table above, with MBIST_STATUS at done and pass alone
mbist       pass   done 5,756 ``clk_core`` cycles after run in all three runs, the clean run
                   with pass 1 and no failing macro. Port 1 bank 0 with bit 17 of word 301
                   stuck at 0 failed alone at 301, port 2 map with bit 40 of word 45 stuck at
                   1 failed alone at 45
scan        pass   three flushes, 1,018 or 1,019 bits compared a chain in each, none wrong
capture     pass   four rounds, 1,483 gated flops held against a different D, 29 loaded
sram        pass   83 patterns, 30,208 read bits compared, failing macros: none
=========== ====== ==========================================================================

=================== =========================================== =================== ========= ==========
fault               pin stuck, net                              first wrong unload  wrong     failing
                                                                                    bits      macros
=================== =========================================== =================== ========= ==========
bank_data           port 1 bank 0 ``A_DIN[5]`` at 1, net8791    pattern 21          1         that bank
bank_address        port 1 bank 0 ``B_ADDR[4]`` at 0, net4083   pattern 22          1         that bank
bank_write_enable   port 1 bank 0 ``A_MEN`` at 0, net5087       pattern 21          32 (x)    that bank
map_data            port 2 map ``A_DIN[7]`` at 0, net4384       pattern 28          1         that map
map_address         port 2 map ``A_ADDR[3]`` at 1, net13454     pattern 27          16        that map
map_write_enable    port 2 map ``A_WEN`` at 0, ``_00876_``      pattern 27          64 (x)    that map
=================== =========================================== =================== ========= ==========

Each fault run printed ``NETSIM FAIL sram`` and named the faulty macro alone.
The make target fails if a fault run passes or names another macro. The
``A_WEN`` net of the map also feeds the inverter that drives ``A_REN``, so its
writes became reads of an unwritten array.

Seven more stuck pins
~~~~~~~~~~~~~~~~~~~~~

Once, at commit 1ea321d with the ``SRAM_FAULTS`` setting of commit 874cdd7
and ``NETSIM_THREADS=2``, we planted seven other pins with ``make
sim-sram-pins SRAM_FAULTS=...`` in ``build/netsim_dev/extra``. The run took 15
min, most of it in the three faults forced throughout.

====================== ============================================== ========== ======= =============================
fault                  pin stuck, net, forcing                        first      wrong   result
                                                                      unload     bits
====================== ============================================== ========== ======= =============================
bank_read_enable_high  port 0 bank 1 ``B_MEN`` at 1, net12790,        pattern 21 32 + 32 caught in both banks of
                       throughout                                                        port 0, see below
bank_write_enable_high port 3 bank 0 ``A_MEN`` at 1, net5284,         pattern 21 14      caught, that bank alone
                       throughout
bank_read_data         port 2 bank 1 ``B_DOUT[20]`` at 0, ``_00510_`` pattern 21 1       caught, that bank alone
bank_write_address     port 1 bank 0 ``A_ADDR[6]`` at 0, net14178     pattern 21 1       caught, that bank alone
map_read_enable        port 0 map ``A_REN`` at 0, ``_00826_``         pattern 27 64 (x)  caught, that map alone
map_enable_high        port 1 map ``A_MEN`` at 1, ``_00872_``,        pattern 27 64      caught, that map alone
                       throughout
map_read_data_high     port 3 map ``A_DOUT[40]`` at 0, ``_00242_``    none       0       not caught, as expected
====================== ============================================== ========== ======= =============================

The make target failed, as it must, on two of them:

- net12790 drives ``B_MEN`` of port 0's bank 1 and, through two buffers,
  that of bank 0, so the stuck net failed both banks. The
  target expects the named macro alone, so it reported a mismatch. A fault on
  the pin alone would need the macro's own input forced.
- ``A_DOUT[40]`` of a map is always read as 0, because the RTL ties the write
  data bits 63 to 17 low, so a stuck-at-0 there cannot be seen. This is the
  escape listed above. The target printed ``sram fault map_read_data_high:
  not caught`` and exited with an error.

Map read data bits 17 to 63 under MBIST
---------------------------------------

The pin test above cannot see a map ``A_DOUT`` bit from 17 to 63 stuck at 0.
MBIST writes and reads whole 64-bit words through the macros' BIST port, and
the collar compares all 64 bits of the read capture register, so it should
see one. We checked that on release 2.0's final netlist of the release build
of commit 19ba7af (``/var/cache/pieris-ldc/rel20/flow_2_0/results/final.v``,
sha256 ``1f176692``)::

    make -f Makefile -f tools/system.mk map-dout-stuck \
        SYSTEM_NETLIST=/var/cache/pieris-ldc/rel20/flow_2_0/results/final.v MAP_STUCK_CASES="0:16 0:17 0:40 0:63 3:40"

Each case is one ``sim-mbist`` run. ``tests/netlist/ldc_map_stuck.sv`` is
bound into the MBIST testbench and forces the macro's ``A_DOUT`` pin to 0
while the bench runs its fault case, so the clean run before it stays clean.
The bench's own cell fault and its bank case are off, and it expects the
named map alone to fail, at address 0. Bit 16, which the pin test sees too,
is the reference.

=========================== ========== ==================================================
stuck pin                   clean run  fault run
=========================== ========== ==================================================
port 0 map ``A_DOUT[16]``   pass 1     pass 0, failing macros: port 0 map at 0
port 0 map ``A_DOUT[17]``   pass 1     pass 0, failing macros: port 0 map at 0
port 0 map ``A_DOUT[40]``   pass 1     pass 0, failing macros: port 0 map at 0
port 0 map ``A_DOUT[63]``   pass 1     pass 0, failing macros: port 0 map at 0
port 3 map ``A_DOUT[40]``   pass 1     pass 0, failing macros: port 3 map at 0
=========================== ========== ==================================================

Every run showed done 5,756 ``clk_core`` cycles after run was set, and every
case printed ``NETSIM PASS mbist``. Each stuck bit failed its map alone, at
address 0, where ``⇑(r1, w0)`` first reads a 1. So the collar compares bits
63 to 17, and MBIST covers the stuck-at-0 that escapes the pin test (the
``map_read_data_high`` fault above). Once, with the force off
(``+stuck_port=-1``) and the same expectations, the run failed with ``pass is
1, expected 0``, so the failures come from the forced pin.

Not run: a stuck-at-1 on these bits under MBIST (the pin test sees it), and
the maps of ports 1 and 2.

Not run
-------

- Any simulation with delays or timing checks. At a capture edge the macro
  samples its pins in the same time step in which the flops that drive them
  change. The clean SRAM run shows that the macros took the loaded values,
  but only static timing covers hold at the macro pins.
- Stuck faults on the other pins. Those pins are covered by the plan as
  argued above, not by simulation. Bridges, opens and delay faults at the
  macro pins were not modelled.
- The MBIST limit of 6,000 cycles is not checked precisely, because the status
  is polled about every 565 ``clk_core`` cycles.

Earlier netlists
----------------

These runs used the testbenches as they were before the skewed flushes, the
TAP's MBIST steps and the SRAM pin test were added.

The five netlist simulations ran on two netlists of the 12-container RTL:

- the synthesized netlist (``make synth``), which has no scan chains yet;
- a netlist written from a global placement of that netlist, made with the
  layout flow's own floorplan, scan swap and scan stitching. It has 7,624 scan
  flops in eight chains of 953, eight lockup latches and 48 clock gates in
  front of 768 flops, as ``checks/scan_chains.py`` traced it.

The simulator ran four-state from an unknown start, with the kit's cell models
(specify blocks off) and the functional SRAM views, on three threads. Every
run is a make target (``sim-xprop``, ``sim-tap``, ``sim-mbist``, ``sim-scan``,
``sim-capture``, and ``netsim`` for all five), with ``NETLIST`` naming the
netlist.

Results
~~~~~~~

=========== ====================== ====== ======================== ======
simulation  synthesized netlist    time   placed, stitched         time
=========== ====================== ====== ======================== ======
xprop       pass                   0.4 s  fail (``scan_out[7]``)   1.0 s
tap         pass                   0.9 s  pass                     1.1 s
mbist       pass                   1.6 s  pass                     2.3 s
scan        cannot run, no chains  2.3 s  pass                     5.2 s
capture     cannot run, no chains  2.3 s  pass                     7.0 s
=========== ====================== ====== ======================== ======

The scan and capture times include about 2.5 s of chain tracing.

- **tap**: IDCODE reads ``32'h14C44001`` after ``trst_n``, the instruction
  register captures ``0101``, BYPASS and two unused codes delay 40 bits by one
  clock, SCAN_MODE and MBIST_CTRL read back what was written, and both five TMS
  clocks and ``trst_n`` from Shift-DR restore IDCODE and clear ``test_mode``.
  ``tdo_en`` is checked at every shift bit and in Run-Test/Idle.
- **mbist**: one clean run and two runs with a stuck cell. Each run showed
  done 5,756 ``clk_core`` cycles after MBIST_CTRL.run was updated, with the
  status polled every 115 ``tck``.

  ============================================ ====== =====================
  run                                          pass   failing macros
  ============================================ ====== =====================
  clean                                        1      none
  port 1 bank 0, word 301 bit 17 stuck at 0    0      port 1 bank 0 at 301
  port 2 map, word 45 bit 40 stuck at 1        0      port 2 map at 45
  ============================================ ====== =====================

- **scan**: every chain was compared on every shift from its length on (1,017
  bits each) with no mismatch, and SCAN_MODE still read 1 after the flush.
- **capture**: in four rounds, 1,497 gated flops held against a different D
  with their gate's enable low and 34 loaded through an open gate. Every
  gate's test enable was 0 with ``scan_en`` low. Seeds 2 and 3 gave 1,449 and
  26, and 1,520 and 8.

Findings
~~~~~~~~

**scan_out[7] is unknown after reset.** On the stitched netlist chain 7 ends on
``u_port[3].u_lane.u_interp.stage1_older_i[6]``. The interpolator's first
stage loads bank read data in every cycle, and the read capture register loads
``DOUT`` in every cycle, so the unread banks' output reaches this flop. After
reset ``scan_out[7]`` therefore shows a power-up value of the SRAM, not a reset
value. The four streams, ``reg_ack``, ``reg_rdata``, ``tdo``, ``tdo_en`` and
the other scan outputs were known in every cycle. A chain end that reset fully
determines, or a scan output gated by ``scan_en``, would clear this. The
xprop check stays strict, so it fails on this netlist.

**The kit's fault parameters do nothing.** The behavioural two-port core
declares ``P_FORCE_ERROR``, ``P_ERROR_ADDR`` and ``P_ERROR_PATTERN`` but never
reads them, and the single-port core has none. The MBIST testbench therefore
holds one bit of one word at a fixed value through the array itself, after
every falling edge of ``clk_core``.

**Reset order in four states.** The core domain samples MBIST_CTRL.run, which
only ``trst_n`` clears. If the core reset is released before ``trst_n`` falls,
the MBIST sequencer and engines stay unknown in a four-state run, although the
outputs stay known. In silicon they return to idle within a few cycles once
run is 0. The testbenches assert all three resets together.

Bad inputs
~~~~~~~~~~

Each check was run once on a bad input and failed, with make exiting non-zero.

============ ============================================ ====================================================
simulation   bad input                                    first lines of the failure
============ ============================================ ====================================================
xprop        X forced on ``cmb2_k[1]`` at 3 us            ``core cycle 344: cmb2_k is x0``
tap          ``tdo_en`` disconnected from its flop        ``tdo_en is z after trst_n``
mbist        fault set only by the kit's parameters       ``pass is 1, expected 0``;
                                                          ``port 1 bank 0 fail 0 address 0, expected fail 1
                                                          address 301``
mbist        D of port 1 bank 0's collar fail flop tied 0 ``port 1 bank 0 fail 0 address 301, expected fail 1``
scan         chain 3 cut at its 500th flop (SCD tied 0)   ``chain 3 is broken after ...g_pointer[6].value[7]``
scan         SCE of that flop tied 0                      ``chain 3, shift 956: scan_out x, expected 1``
                                                          (1,017 of 1,017 bits wrong)
scan         chain 0 given as 954 flops, not 953          ``chain 0, shift 955: scan_out 1, expected 0``
                                                          (482 wrong)
capture      every gate's test enable taken from          ``clock gate test enables 111...1 with scan_en
             ``test_mode`` alone                          low``; ``no gated flop was seen holding``
============ ============================================ ====================================================

The scan and capture bad inputs were made from the stitched netlist, the
others from the synthesized netlist.

Not run
~~~~~~~

- The final routed netlist. Its clock tree adds buffer stages between clock
  edges, which zero-delay simulation can turn into races, so the scan and
  capture results above do not carry over until it has run.
- Any simulation with delays. No SDF was used, and timing checks were off.
- Capture pulses on ``clk_reg`` and ``tck``. No clock gate sits in those
  domains, so only ``clk_core`` was pulsed.
- Faults other than a single stuck bit, and faults in the other ten macros.
- A precise check of the 6,000-cycle MBIST limit. The testbench fails only when
  done is not seen within 8,000 ``clk_core`` cycles, because the status is
  polled about every 565 cycles.

Routed netlist of route-4
~~~~~~~~~~~~~~~~~~~~~~~~~

``make netsim NETLIST=<route-4 final.v>`` on the routed netlist of route-4
(zero-delay, cells from the kit's models, macros from the kit's functional
models):

- xprop: pass, no output unknown after the resets.
- tap: pass.
- mbist: the clean run passes on all twelve macros, done 5,756 clk_core cycles
  after run; port 1 bank 0 with bit 17 of address 301 stuck at 0 fails alone
  at 301; port 2's map with bit 40 of address 45 stuck at 1 fails alone at 45.
- scan: pass on all eight chains (953 and 954 flops), no wrong bit.
- capture: pass, gated pointer registers hold while their enable is low.

Not run: any simulation with delays or timing checks.

MBIST clear of every collar
---------------------------

A collar loads its result register (``fail``, ``fail_addr``) on the MBIST
clear at the start of a run and on its first read mismatch. The sign-off's
control mutant 92 drops the clear from that load in port 2 bank 0's collar
(``result_load``), and it survives at 12 and 16 containers. Such a collar
keeps the failure of one run through every later run until reset. No pin of
the sign-off bench can make a macro fail, so only a bench with a memory fault
can see it. Until now ``sim-mbist`` checked the clear of one collar, port 1
bank 0's, in its map run (design review R21).

``sim-mbist`` now runs two more MBIST runs after its three runs, whose checks
are unchanged:

- **every macro stuck**: one stuck cell in each of the twelve macros at once,
  at the addresses, bits and values below. Every macro must fail at exactly
  its own address.
- **clean run after every macro**: no stuck cell. Every macro must pass with
  address 0.

When a macro's result is wrong and still equals what it showed after the run
before, the message ends with ``the result of the run before was not
cleared``. ``+every_macro=0`` leaves the two runs out. ``map-dout-stuck``
gives it, because its forced pin would fail that map at address 0 in the run
with every macro stuck.

===== =============== ======= === =====
macro name            address bit stuck
===== =============== ======= === =====
0     port 0 bank 0   40      5   0
1     port 0 bank 1   99      12  1
2     port 1 bank 0   158     19  0
3     port 1 bank 1   217     26  1
4     port 2 bank 0   276     1   0
5     port 2 bank 1   335     8   1
6     port 3 bank 0   394     15  0
7     port 3 bank 1   453     22  1
8     port 0 map      3       61  0
9     port 1 map      20      4   1
10    port 2 map      37      11  0
11    port 3 map      54      18  1
===== =============== ======= === =====

The addresses differ from those of the single faults (301 and 45), so a
result left from an earlier run cannot pass for the expected one.

Results
~~~~~~~

We ran ``make sim-mbist NETLIST=<netlist> NETSIM_DIR=build/m92/<run>
NETSIM_THREADS=4``, with ``RELEASE=16`` for LDC16, on four netlists. The
synthesized ones came from ``make synth SYNTH_DIR=build/m92/synth12
RTL_LIST=rtl/files.f`` and ``make synth RELEASE=16
SYNTH_DIR=build/m92/synth16 RTL_LIST=rtl/files_16.f``, and both are byte for
byte the release builds' synthesized netlists.

======================== ======================================================== ======== ====== =====
netlist                  file                                                     sha256   result wall
======================== ======================================================== ======== ====== =====
release 2.0, synthesized ``build/m92/synth12/ldc_top.v``                          fecb2092 pass   2.8 s
LDC16, synthesized       ``build/m92/synth16/ldc_top.v``                          ffbd6777 pass   2.6 s
release 2.0, final       ``/var/cache/pieris-ldc/rel20/flow_2_0/results/final.v`` 1f176692 pass   4.3 s
LDC16, final             ``/var/cache/pieris-ldc/rel16/flow_16/results/final.v``  75a7e499 pass   4.8 s
======================== ======================================================== ======== ====== =====

All five runs on every netlist showed done 5,756 ``clk_core`` cycles after run
was set. The two new runs printed the same lines on all four::

    every macro stuck: pass 0, failing macros: port 0 bank 0 at 40 port 0 bank 1 at 99
        port 1 bank 0 at 158 port 1 bank 1 at 217 port 2 bank 0 at 276 port 2 bank 1 at 335
        port 3 bank 0 at 394 port 3 bank 1 at 453 port 0 map at 3 port 1 map at 20
        port 2 map at 37 port 3 map at 54
    clean run after every macro: pass 1, failing macros: none

(The first line is wrapped here.) ``make map-dout-stuck`` on release 2.0's
final netlist still gave each of its four cases that map alone at address 0.

Planted fault
~~~~~~~~~~~~~

``make mbist-clear-plant`` (``RELEASE=16`` for LDC16) judges two plants, after
a control run of the bench on the synthesized netlist of the unplanted RTL. We
ran it with ``MBIST_CLEAR_DIR=build/m92/plant12`` (``plant16``) and
``SYSTEM_THREADS=4``:

- a copy of ``rtl/`` with ``result_load`` of the collar module reduced to
  ``mismatch && !fail``, synthesized from the release's file list. This
  changes every collar, where the sign-off's mutant changes port 2 bank 0's
  alone. The clean run after every macro must name all twelve macros as not
  cleared.
- the mutant in port 2 bank 0's collar alone, forced on the unplanted netlist
  by ``tests/system/ldc_collar_clear_force.sv``. It masks the clear at the
  latch input of the collar's result gate cell. The clean run after every
  macro must name port 2 bank 0 alone as not cleared.

Both releases gave the same results:

============================================ =================================================
run                                          result
============================================ =================================================
control, unplanted netlist                   pass
every collar planted                         caught, 16 errors, 12 of 12 macros not cleared
port 2 bank 0 collar forced                  caught, 2 errors, port 2 bank 0 alone not cleared
============================================ =================================================

With every collar planted, the map run already found port 1 bank 0 not
cleared, the run with every macro stuck found port 1 bank 0 and port 2 map
still at 301 and 45, and the clean run after it printed::

    clean run after every macro: pass is 0, expected 1
    clean run after every macro: port 0 bank 0 fail 1 address 40, expected fail 0 address 0,
        the result of the run before was not cleared
    ...
    clean run after every macro: port 3 map fail 1 address 54, expected fail 0 address 0,
        the result of the run before was not cleared

With the port 2 bank 0 collar forced, the only errors were::

    clean run after every macro: pass is 0, expected 1
    clean run after every macro: port 2 bank 0 fail 1 address 276, expected fail 0 address 0,
        the result of the run before was not cleared

The same force with ``+every_macro=0`` passed at both counts, as the mutant
did against the three earlier runs. The target took 46 s for release 2.0 and
58 s for LDC16 with ``SYSTEM_THREADS=4``, on a machine at a load of 14 to 17 on
15 cores. Two syntheses take about 30 s of that.

Bad inputs
~~~~~~~~~~

Each of these failed once, with make exiting non-zero:

- ``sim-mbist`` with ``NETSIM_ARGS="+inject=0 +bank_fault=-1 +map_fault=-1"``
  on the synthesized netlist of release 2.0. The run with every macro stuck
  reported ``pass is 1, expected 0`` and a missing failure for each macro
  (``port 0 bank 0 fail 0 address 0, expected fail 1 address 40`` and so on,
  13 errors). The clean runs passed.
- ``mbist-clear-plant`` with ``MBIST_CLEAR_PLANT`` set to a substitution that
  matches nothing: ``the plant changed nothing``.
- ``mbist-clear-plant`` with ``NETSIM_ARGS=+every_macro=0``, which is the bench
  as it was: the planted netlist failed in the map run alone (1 error), and the
  target reported ``0 of 12 macros not cleared``.
- ``mbist-clear-plant`` with ``MBIST_CLEAR_FORCE`` naming a missing file: the
  forced run was ``NOT caught`` and the target reported ``not cleared: none``.
- ``mbist-clear-plant`` with ``NETSIM_ARGS=+inject=0``: the control failed,
  and no plant was judged.

Not run
~~~~~~~

- The planted RTL on a final netlist. The plant was synthesized only, and the
  force ran on the synthesized netlists.
- The sign-off's mutant run itself. The force matches the mutant except in a
  cycle where a read mismatch meets the clear, and it relies on the name of a
  net inside the kit's model of the gate cell.
- A second failing run in a row at the same addresses, which would hide a
  collar that is not cleared.
