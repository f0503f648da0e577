Pieris-LDC interface
====================

Pieris-LDC takes four CPRI receive streams on its west edge, delays every
antenna-carrier container of each stream by its own programmed amount, and
drives four streams on its east edge that share one common frame timing. This
note gives what is seen at the pins and in the registers, fully enough to
build a testbench from. All times are in ``clk_core`` cycles (8.138 ns)
unless a unit is given.

Notation and units
------------------

We use these units throughout.

========== ================================= ===================================
unit       size                              used for
========== ================================= ===================================
cycle      one ``clk_core`` period, 20 UI    stream timing, pipeline
tu         1/64 UI (0.0064 ns)               timestamps, T14, Toffset, asymmetry
step       1/64 sample = 10 UI = 640 tu      applied delay, container offsets
sample     one basic frame, 32 cycles        buffer depth
========== ================================= ===================================

One cycle is two steps. ``N`` is the parameter ``N_CONTAINERS`` (12 in
release 2.0 and 16 in LDC16, legal from 12 to 16) and ``W = min(16, 240 / N)``
is the sample width (integer division; 16 at 12 containers, 15 at 16). The
figures that depend on the count are listed under Container count.

Ports
-----

========================= ===== ====== ======= ==========================================
port                      dir   width  clock   meaning
========================= ===== ====== ======= ==========================================
``clk_core``              in    1              core clock, 122.88 MHz
``rst_core_n``            in    1      async   core reset, active low
``rxN_data``              in    16     core    receive word of port N (N = 0 to 3)
``rxN_k``                 in    2      core    K-character flag per byte (bit 0: low byte)
``rxN_comma``             in    5      core    framer's comma bit position, 0 to 19 UI
``rxN_phase``             in    6      core    CDR phase code, 1/64 UI
``rxN_fill``              in    4      core    framer elastic buffer fill, words
``txhf``                  in    4      core    transmit hyperframe strobe per port
``cmbN_data``             out   16     core    east word of port N
``cmbN_k``                out   2      core    east K-character flags
``clk_reg``               in    1              register port clock, at most 50 MHz
``rst_reg_n``             in    1      async   register port reset, active low
``reg_req``               in    1      reg     request, four-phase
``reg_we``                in    1      reg     1 for a write
``reg_addr``              in    16     reg     register address (32-bit words)
``reg_wdata``             in    32     reg     write data
``reg_ack``               out   1      reg     acknowledge, four-phase
``reg_rdata``             out   32     reg     read data, valid while ``reg_ack`` is 1
``tck``                   in    1              test clock, at most 25 MHz
``trst_n``                in    1      async   TAP reset, active low
``tms``, ``tdi``          in    1      tck     IEEE 1149.1
``tdo``, ``tdo_en``       out   1      tck     changed on the falling edge of ``tck``
``scan_en``               in    1      test    scan shift enable
``scan_in``               in    8      test    scan chain inputs
``scan_out``              out   8      test    scan chain outputs
========================= ===== ====== ======= ==========================================

Inputs on the core clock are sampled on the rising edge of ``clk_core`` at the
pins; outputs change after the rising edge. Every input cycle carries a word:
the stream has no valid flag. ``clk_reg`` and ``tck`` may run at any lower
frequency than their maximum and at any phase to ``clk_core``, since every
transfer between the clocks is a level handshake through two-flop
synchronizers. The register port's reset needs ``clk_reg`` at 50 MHz or
less: its two cycles and the two of its release must cover the three
``clk_core`` cycles in which the core registers a request still on its way.

Stream format
-------------

A basic frame is 32 words. A hyperframe is 256 basic frames (8,192 cycles);
its first word is K28.5. Words 0 and 1 of each basic frame are the control
word and words 2 to 31 carry a 480-bit payload. Payload bit ``b`` is bit
``b mod 16`` of word ``2 + b / 16``.

Container ``k`` (0 to N-1) carries one sample per basic frame: I in payload
bits ``2Wk`` to ``2Wk + W - 1`` and Q in the next ``W`` bits, each two's
complement with its least significant bit first in the payload. Its first word
is ``first(k) = 2 + (2Wk) / 16`` and its last word is
``last(k) = 2 + (2Wk + 2W - 1) / 16``. Every container has its own first
word. At N = 12 a container spans exactly two words (``first(k) = 2 + 2k``)
and payload words 26 to 31 are unused; at N = 16 it spans two or three.

A word is K28.5 when ``rxN_k`` is ``01`` and ``rxN_data[7:0]`` is ``8'hBC``;
the high byte is not checked. The receive hyperframe number is the low byte of
word 0 of basic frame 64 (control word Z.64.0), 0 to 149.

The east frame is built from the east timing alone. Its control words are:

============ ============== ==================== ===============
basic frame  word 0         ``cmbN_k`` in word 0 word 1
============ ============== ==================== ===============
0            ``16'h50BC``   ``01``               0
64           east HFN       ``00``               0
128          BFN[7:0]       ``00``               0
192          BFN[11:8]      ``00``               0
others       0              ``00``               0
============ ============== ==================== ===============

``cmbN_k`` is ``00`` in every other word. Payload bits that no container uses
are 0. The east HFN counts 0 to 149 and starts at 0, and the BFN counts 0 to
4,095 and steps when the HFN wraps. Received control words are not forwarded.

Port front end
--------------

Lock
~~~~

A port hunts for K28.5. A K28.5 word makes its cycle the candidate position.
When the next K28.5 word comes exactly 8,192 cycles after the candidate, the
port is locked, and that word is word 0 of basic frame 0. While locked, the
word at each expected hyperframe start must be K28.5. A missing K28.5 there,
or a K28.5 at any other cycle, drops lock in that cycle; a K28.5 at another
cycle becomes the new candidate. ``PORT_STATUS.lock_losses`` counts the drops.

Timestamps
~~~~~~~~~~

The cycle counter is a free-running 32-bit count of ``clk_core`` cycles. For
each locked hyperframe the front end records the receive timestamp: the
counter value of the cycle in which the K28.5 word is at the pins, with
``rxN_comma``, ``rxN_phase`` and ``rxN_fill`` of that cycle.

``txhf[N]`` is high for one cycle at the start of each transmit hyperframe of
port N, and for two cycles at the start of the hyperframe numbered 0. The
transmit timestamp is the counter value of the first high cycle. The transmit
number is 0 after a two-cycle pulse and the previous number plus one (modulo
150) after a one-cycle pulse. Until the first two-cycle pulse after a core
reset the transmit number is unknown (``tx_synced`` is 0) and no transmit
timestamp is kept. A pulse longer than two cycles counts as a two-cycle pulse.
The front end keeps the last eight transmit timestamps of each port, with
their numbers.

Delay calculation
-----------------

When a locked port receives its hyperframe number (basic frame 64), the delay
calculator pairs the receive timestamp of that hyperframe with the kept
transmit timestamp of the same number. With ``rx``, ``comma``, ``phase`` and
``fill`` from the receive timestamp and ``tx`` from the transmit one:

.. code-block:: text

   delta   = (rx - fill - tx) mod 2**32                   cycles
   T14     = delta * 1280 + comma * 64 + phase            tu
   T12     = floor((T14 - TOFFSET + ASYM) / 2)            tu, cable delay west of the port
   age     = ((rx - tx) mod 2**32) * 1280 - T12           tu
   D_tu    = RING_TARGET - age - 11 * 1280                tu
   COMP    = floor((D_tu + 320) / 640)                    steps, saturated to 16 bits signed

The pairing fails when no kept transmit timestamp has the number (the newest
is taken if two have it), when the received number is above 149, or when
``delta`` is 65,536 or more. Only the last eight transmit timestamps are kept
when basic frame 64 arrives, 2,048 cycles after the receive timestamp, so with
a transmit hyperframe every 8,192 cycles the pairing fails from a round trip
(``rx - tx``) of about 63,488 cycles, that is from ``delta`` of about 63,488
cycles less the fill. A failed pairing sets
``PORT_STATUS.pair_error`` and leaves T14, CABLE and COMP as they were. A
successful one clears ``pair_error``, updates all three and sets
``comp_valid`` and the valid bits of T14 and CABLE. The valid bits of T14
and CABLE stay set until a core reset. The new values are visible no later than the end of receive
basic frame 72 of that hyperframe. Loss of lock clears ``comp_valid`` and drops a calculation still in
progress, so the first compensation after a lock is always measured wholly
after it.

``age`` is the time from the remote node's frame reference (its receipt of our
transmit hyperframe) to the hyperframe's arrival at our west pins, and
``COMP`` is the applied delay that brings a container with offset 0 to the
ring target at the east pins.

Applied delay and latency
-------------------------

The applied delay ``D`` of a container (in steps) is defined at the pins.
With ``L`` = 11 cycles, when ``f`` below is 0 (``D`` a multiple of 64 at
``PHASE`` 5), the sample whose first word is at the west pins in cycle ``t``
has its first word at the east pins in cycle ``t + L + D/2``. ``L`` does not depend on the settings, the receive phase or
the framer fill.

In general, at an east basic frame that starts at the east pins in cycle
``E``, let ``A`` be the receive basic frame start (west pins) for which
``2 (E - L - A)`` lies in ``D`` to ``D + 63``, let ``f = 2 (E - L - A) - D``,
and let ``a`` and ``b`` be the container's samples of the basic frames that
start at ``A`` and ``A + 32``. The east sample is, for I and Q alike:

.. code-block:: text

   y = a + ((f * (b - a) + 32) >>> 6)          arithmetic shift, saturated to W bits

The receive-to-east phase of a port is ``PHASE = (E - A - 6) mod 32`` for any
east basic frame start ``E`` and receive basic frame start ``A``. It is
constant while the port stays locked and the east timing runs, and is
reported in ``PORT_STATUS``. Otherwise the field holds its last value (0
after reset).

The usable delay is 64 to 4,028 steps (1 to 62.9 samples, 0.26 to 16.4 us).
Below 64 the newer sample ``b`` may not be written yet, and above 4,028 the
older sample ``a`` may already be overwritten. The hitless controller clamps
every target into this range.

Containers
----------

Each container's target is ``clamp(COMP + OFFSET, 64, 4028)``, where OFFSET
is the container's entry in the port's active map half.

A container is open while all of these hold: the east timing runs, the port
is locked, ``comp_valid`` is 1, 64 receive basic frames (2,048 cycles) have
passed since the lock word (or about as long since MBIST ended), MBIST
is not running, and the ``enable`` bit of its active map entry is 1. A closed container sends zero I and Q.

The conditions are sampled once per east basic frame, in its decision cycle,
which comes 7 cycles before the frame starts at the east pins. The container
is open in the frame when, in the decision cycle:

- the frame is not the first east basic frame after the east timing starts,
  which never opens;
- the port is locked, and ``comp_valid`` is 1 in this decision cycle and in
  that of the frame before;
- the 64 receive basic frames have passed;
- MBIST is not running;
- the ``enable`` bit of its active map entry is 1.

A container opens with its applied delay set exactly to its target, and sends
samples from that basic frame on. ``comp_valid`` rises within the bound given
under Delay calculation, and a change of the ``enable`` bit takes effect
within two east basic frames of the write (as a target change does), so these
two are not fixed to the cycle at the pins. The others are:

- Lock. Lock taken or lost at the west pins in cycle ``P`` counts from the
  decision cycle ``P + 2`` on, and so does the ``comp_valid`` that a loss
  clears. A loss therefore closes every container of the
  port from the first east basic frame that starts at the east pins in cycle
  ``P + 9`` or later, and every frame that starts earlier carries its
  containers as before the loss. A sample of those frames whose words reach
  the west pins after the loss carries undefined data.
- Fill. The port counts receive basic frame starts (word 0 of a basic frame
  at the west pins), and the 64 frames have passed from the decision cycle
  ``A + 2,018`` on, where ``A`` is the first counted start. After the lock
  word, the first counted start is the next one (``A = P + 32``). After
  MBIST, it is the first start in cycle ``X - 1`` or later, where ``X`` is
  the cycle in which MBIST ends (see MBIST).
- MBIST entry. MBIST takes the macros in one ``clk_core`` cycle ``S``, the
  same for every port (see MBIST). Each container's sample is read from its
  bank 6 cycles before its first word leaves the east pins, and a read in
  cycle ``S`` or later is refused. So every sample whose first word is at
  the east pins in cycle ``S + 6`` or later is zero, also within the frame in
  which MBIST starts, and every sample before it is a true sample.
- East stop. See East timing.

While a container is open, its applied delay moves toward its target by at
most one step per east basic frame: it goes up by one step when it is below
the target, down by one when it is above, and stays when equal. A target
change (a new COMP, a map write to the active half, or a swap) starts moving
the delay within two east basic frames. Every container slot is written every
basic frame, enabled or not.

Map halves and swap
~~~~~~~~~~~~~~~~~~~

Each port has 64 map entries in its map SRAM: entries 0 to 31 form half 0 and
entries 32 to 63 half 1. Container ``k`` uses entry ``k`` of a half; entries N
to 31 of each half are unused. ``PORT_STATUS.active`` gives the active half
(0 after reset); the other half is the shadow.

Writing 1 to bit ``n`` of ``SWAP`` sets port ``n``'s ``swap_pending``. At the
next east hyperframe start the active half changes; the block then copies the new
active half into the new shadow half, so that the shadow again starts from the
current settings, and clears ``swap_pending`` when the copy is done (within
four east basic frames of the hyperframe start). A swap request while
``swap_pending`` is set is ignored. A map write of that port is held (not
acknowledged) while ``swap_pending`` is set, and completes after it clears.
A swap requested while the east timing is stopped waits for the first east
hyperframe after it starts, so the host must not write that port's map in
the meantime, or the register port waits with it.

In releases 1.x, if the east timing stops during the copy, the copy goes on
by extra reads of the whole new active half and ends within the same four
east basic frames, so ``swap_pending`` clears while the east timing is stopped
and map reads and writes of that port go on as usual. If the east timing
starts again before the copy is done, the copy can take up to five east basic
frames.

From release 2.0 each port holds the active entries 0 to N-1 in registers,
and the containers take their entries from there. At the swap the block
reloads them from the new active half before it copies, and the copy reads
the new active half on its own, whether the east timing runs or not. So
``swap_pending`` always clears within four east basic frames of the
hyperframe start, and the containers follow the new half from the same frame
as in releases 1.x.

Container count
---------------

Release 2.0 has 12 containers per port and LDC16 has 16. These figures
depend on the count:

=============================================== ======================= =======================
figure                                          12 (release 2.0)        16 (LDC16)
=============================================== ======================= =======================
sample width ``W``                              16 bits                 15 bits
payload bits used                               0 to 383                0 to 479
payload words used                              2 to 25                 2 to 31
containers that span three words                none                    12 (1 to 6, 9 to 14)
``OPEN`` bits used                              0 to 11                 0 to 15
map entries used                                0 to 11 and 32 to 43    0 to 15 and 32 to 47
first cycle of a map access after a core reset  16                      20
applied delay of each container (steps)         64 to 4,028             64 to 4,028
=============================================== ======================= =======================

``OPEN`` bits 12 to 15 read 0 at 12 containers. Container ``k`` occupies
these words, from its first to its last:

========= ========== ==========
container at 12      at 16
========= ========== ==========
0         2 to 3     2 to 3
1         4 to 5     3 to 5
2         6 to 7     5 to 7
3         8 to 9     7 to 9
4         10 to 11   9 to 11
5         12 to 13   11 to 13
6         14 to 15   13 to 15
7         16 to 17   15 to 16
8         18 to 19   17 to 18
9         20 to 21   18 to 20
10        22 to 23   20 to 22
11        24 to 25   22 to 24
12                   24 to 26
13                   26 to 28
14                   28 to 30
15                   30 to 31
========= ========== ==========

At 16 a word can carry bits of two containers (word 3 ends container 0 and
starts container 1, for example). The usable delay of Applied delay and
latency holds for all containers at both counts, because a container's last
word follows its first by one word at 12 and by one or two words at 16.

After a core reset the block reads the ``N`` entries of the active half, one
a cycle, from the first ``clk_core`` cycle in which the core is out of reset
(cycle 0, after the reset synchronizer). A map register access waits for this
reload and starts no earlier than cycle ``N + 4``, which is cycle 16 at 12
containers and cycle 20 at 16. In the directed map bench, which drives the
map block's reset directly, a map write requested in cycle 1 after the
release was acknowledged 17 cycles later at 12 containers and 21 cycles later
at 16.

The identification of LDC16 is given under Releases.

East timing
-----------

The east timing starts at the first rising edge of ``txhf[EAST_CTRL.source]``
after ``EAST_CTRL.enable`` is set. A strobe that is already high when the
write takes effect, of the same source or of a newly written one, does not
count: the start waits for its next rising edge. The first east hyperframe
starts at the east pins ``EAST_OFFSET + 12`` cycles after that edge is at the
west pins, and hyperframes then follow every 8,192 cycles; later strobes do
not move them. ``EAST_OFFSET`` is read in the cycle after the starting edge
is at the west pins, and a later write counts from the next start. Until the
first east hyperframe reaches the east pins, every east word is 0 with
``cmbN_k`` at ``00``.
Clearing ``enable`` stops the east timing at once, and the next start counts
the east HFN and BFN from 0 again. While it is stopped, every east word is 0
with ``cmbN_k`` at ``00``, and every container is closed. If the write takes
effect in ``clk_core`` cycle ``W`` (within the register access), the east
words of all four ports are those of normal operation up to cycle ``W + 7``
at the east pins and 0 from cycle ``W + 8`` on, whatever word of the basic
frame that is.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``. The host sets
``reg_addr``, ``reg_we`` and ``reg_wdata``, then raises ``reg_req`` and holds
all four until it sees ``reg_ack`` high. The block raises ``reg_ack`` when the
access is done, with read data on ``reg_rdata``, and holds both until the host
drops ``reg_req``. The block then drops ``reg_ack``, and the host may start
the next access once ``reg_ack`` is low. A read or write normally takes about
8 ``clk_reg`` cycles; a map access can wait for a map copy or a pending swap
and, from release 2.0, for the reload after a core reset (see Where requests
meet).
Unmapped addresses read 0 and ignore writes, and are acknowledged like the
others. Reserved bits read 0.

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. The registers of port ``n`` sit at
``0x0100 + 0x10 n`` plus the offset in the table.

=========== ================ ==== ====================================================
address     name             type fields
=========== ================ ==== ====================================================
0x0000      ``LDC_ID``       RO   [31:8] ``24'h4C44_01`` in releases 1.x,
                                  ``24'h4C44_02`` in release 2.0 and
                                  ``24'h4C44_16`` in LDC16, [7:0] revision
                                  (see Releases)
0x0001      ``EAST_CTRL``    RW   [0] enable, [5:4] source port
0x0002      ``EAST_OFFSET``  RW   [12:0] cycles
0x0003      ``RING_TARGET``  RW   [27:0] tu, unsigned
0x0004      ``SWAP``         W1   [3:0] swap request per port; reads ``swap_pending``
0x0005      ``STATUS``       RO   [3:0] locked, [7:4] comp_valid, [11:8] swap_pending,
                                  [15:12] tx_synced, [16] east running, [17] MBIST running
0x0006      ``CYCLE``        RO   cycle counter
+0x0        ``PORT_STATUS``  RO   [0] locked, [1] comp_valid, [2] tx_synced,
                             WC   [3] pair_error, [4] active, [5] swap_pending,
                                  [15:8] lock_losses (saturates at 255),
                                  [20:16] PHASE, [31:24] last received HFN, from
                                  every Z.64.0 of a locked hyperframe, also
                                  above 149;
                                  a write clears lock_losses (from release 1.3)
+0x1        ``TOFFSET``      RW   [23:0] tu, unsigned
+0x2        ``ASYM``         RW   [23:0] tu, two's complement (T12 - T34)
+0x3        ``T14``          RO   [26:0] tu, [31] valid
+0x4        ``CABLE``        RO   [27:0] T12 in tu, two's complement, [31] valid
+0x5        ``COMP``         RO   [15:0] steps, two's complement, [31] comp_valid
+0x6        ``OPEN``         RO   [15:0] open containers, bit k for container k,
                                  which changes in container k's own slot, so
                                  one read can show the decisions of two
                                  consecutive frames
0x1000 +    ``MAP``          RW   [15:0] OFFSET in steps, two's complement,
64 n + e                          [16] enable; entry e of port n
=========== ================ ==== ====================================================

All RW registers reset to 0. ``STATUS`` bit 16 is set from ``EAST_OFFSET +
5`` cycles after the starting ``txhf`` edge is at the west pins (7 cycles
before the first east hyperframe reaches the east pins) until ``enable`` is
cleared, and bit 17 follows MBIST_CTRL.run as seen by the core. ``SWAP``
bits written 0 have no effect.

From release 1.3 a write of any data to a port's ``PORT_STATUS`` (WC) sets that
port's ``lock_losses`` to 0. No other field and no other port changes, and
later losses count from 0 up to 255 as before. Release 1.2 ignores the write,
as release 1.1 did. The clear takes effect in the cycle ``W`` in which any
register write takes effect (see East timing). A lock loss at the west pins
in cycle ``P`` counts from cycle ``P + 2``, as the lock itself does, so a loss
in cycle ``W - 2`` or earlier is cleared and one in cycle ``W - 1`` or later
is counted. The loss of cycle ``W - 2`` would count in the very cycle of the
clear, and the clear wins: it is not counted and the field reads 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== ==========================================================
requests                                        outcome
=============================================== ==========================================================
register map access and the hitless controller  in releases 1.x the controller has one fixed SRAM cycle
                                                per container per basic frame, and from release 2.0 it
                                                reads the SRAM only to reload its entries; a register
                                                access takes the next free cycle and is never refused
register map access and the copy after a swap   the access waits until the copy is done
map write and a pending swap                    the write waits until ``swap_pending`` clears
swap and stepping                               in releases 1.x the targets change at the hyperframe
                                                start. From release 2.0, at 12 and at 16 containers, the
                                                delays of containers 3 to N-1 follow the new half from
                                                basic frame 1 of the hyperframe that starts at the swap,
                                                and those of containers 0 to 2 from basic frame 2. Each
                                                delay keeps stepping from where it is, with no pointer
                                                reload
read of a register that the core updates        all fields of one register come from one cycle
two swap requests before the boundary           one swap
MBIST and functional traffic                    MBIST owns all twelve macros while it runs: containers
                                                close, map reads return 0 and map writes are ignored.
                                                While MBIST runs every map access is acknowledged at once,
                                                a write also while ``swap_pending`` is set. Afterwards the
                                                map contents are undefined and the host writes both halves
                                                again (see MBIST for release 2.0)
register access and a core reset                the access completes after the core leaves reset, on the
                                                reset register values
register access and a register port reset       see Resets: an access that the core has taken is carried
                                                out before the next one
copy after a swap and a core reset              the copy stops, and each shadow entry holds its old or its
                                                new word, so the host writes the shadow half again before
                                                its next swap
calibration register write and a calculation    the calculation reads ``TOFFSET``, ``ASYM`` and
                                                ``RING_TARGET`` once each, at its own step, so a write of
                                                one of them counts in this calculation or in the next one
map access and a core reset (from release 2.0)  the block reloads the active entries from the map after
                                                the release, and a map access starts only after the
                                                reload, ``N + 4`` ``clk_core`` cycles after the release
                                                (see Container count)
lock loss clear and a lock loss in its cycle    the clear wins: a loss at the west pins in cycle ``W - 2``
                                                is not counted and ``lock_losses`` reads 0; losses from
                                                ``W - 1`` on are counted from 0 (from release 1.3)
lock loss clear and other register writes       accesses are serialised, so each write, the clear
                                                included, is complete before ``reg_ack`` rises, and
                                                writes take effect in the order the host issues them
=============================================== ==========================================================

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer on its own clock. In ``test_mode``
the synchronizers are bypassed. Every register of a domain is cleared by its
reset; the SRAM contents are kept.

================ ============================================================== ==================
reset            what it does alone                                             minimum length
================ ============================================================== ==================
``rst_core_n``   all ports unlock, transmit numbers become unknown, COMP and    2 ``clk_core``
                 T14 invalid, registers to reset values, east timing stopped,   cycles
                 east words 0, MBIST stopped and its results cleared,
                 ``reg_ack`` low. A transfer in progress waits and completes
                 after the release.
``rst_reg_n``    ``reg_ack`` low and the request to the core withdrawn. An      2 ``clk_reg``
                 access that the core has already taken is carried out,         cycles
                 without an acknowledge, and after the release the port
                 takes the next request only once the core has finished it,
                 so writes still take effect in the order issued. A
                 withdrawn write may therefore take effect or not, and the
                 host writes it again. Core registers are kept.
``trst_n``       TAP to Test-Logic-Reset, instruction IDCODE, MBIST ``run``     2 ``tck`` cycles
                 cleared (MBIST stops), ``test_mode`` 0.
================ ============================================================== ==================

The minimum lengths cover every register, because each is reset
asynchronously, and every handshake, because each side of a crossing returns
to idle on its own once the other side's reset is seen. While ``rst_core_n``
is low, ``reg_ack`` is held low and the east streams carry zero words. The
first access after a reset's release is served normally. After the release
of ``rst_core_n``, the first west words and ``txhf`` levels that the core
takes are those at the pins in the cycle that begins at the second rising
edge of ``clk_core`` after the release, or one cycle later if the release is
within a setup time of an edge.

Test access port
----------------

The TAP follows IEEE 1149.1 with two exceptions. It has no boundary-scan
register, so SAMPLE/PRELOAD and EXTEST are not implemented and their codes
select BYPASS. Every update takes effect on the rising ``tck`` edge that
leaves Update-IR or Update-DR, half a cycle after the standard's falling edge.
The instruction register is 4 bits long and captures ``0101``.
Test-Logic-Reset loads IDCODE. Data registers shift least significant bit
first; ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high
in Shift-IR and Shift-DR.

=========== ================ ======= =====================================================
instruction name             length  data register
=========== ================ ======= =====================================================
``0001``    IDCODE           32      ``{VERSION, PART, MANUFACTURER_ID[10:0], 1'b1}``
``1000``    MBIST_CTRL       1       [0] run, applied at Update-DR
``1001``    MBIST_STATUS     110     captured at Capture-DR, read only
``1010``    SCAN_MODE        1       [0] ``test_mode``, applied at Update-DR
``1111``    BYPASS           1       0 at Capture-DR
others      BYPASS           1
=========== ================ ======= =====================================================

``MANUFACTURER_ID`` is a parameter of ``ldc_top`` set by chip integration
(default 0), and ``VERSION`` and the part number ``PART`` are given under
Releases. MBIST_STATUS holds, from bit 0: done, pass (done and no macro
failed), then for each delay bank (port 0 bank 0, port 0 bank 1, port 1 bank
0 and so on) a fail bit and its 9-bit first failing address, then for each
map SRAM (port 0 to 3) a fail bit and its 6-bit first failing address. The
fields other than done read 0 until done is 1. A run stopped before it
finishes leaves done at 0, so every field reads 0.

MBIST
-----

Setting MBIST_CTRL.run starts MBIST, and clearing it returns the macros to
functional use. It runs March C- on all twelve macros in parallel at
``clk_core``: ⇑(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇑(r0), with
all-zero and all-one words. The two-port banks write through port A and read
through port B. Each macro's collar compares the read capture register one
cycle after the read and keeps the address of the first read that failed.
MBIST finishes within 6,000 ``clk_core`` cycles of ``run`` reaching the core,
and the results hold until the next start or a core reset. A core reset while
``run`` is 1 restarts MBIST after the release.

MBIST starts, for the functional side, in the ``clk_core`` cycle ``S`` that
begins at the third rising edge of ``clk_core`` after the rising edge of
``tck`` that leaves Update-DR with ``run`` set, when the two edges are more
than a setup time apart (one cycle later otherwise). From cycle ``S`` on the
functional side makes no macro access, and the containers close as stated
under Containers. After ``run`` is cleared, MBIST ends for the functional
side in the cycle ``X`` that begins at the fifth rising edge of ``clk_core``
after the ``tck`` edge that leaves Update-DR, with the same proviso.

The macros' datasheet allows no access in the cycle before and after
``BIST_EN`` changes, so on entry and exit ``MEN`` and ``BIST_MEN`` are held
low for one cycle on each side of the change.

From release 2.0 the start of MBIST clears the block's copies of the active
map entries, so after MBIST every container stays closed until the host
writes its map entry again, whatever the SRAM holds. A register read of the
map returns what MBIST left in the SRAM: all zeros after a complete March C-
run, and after a run that was stopped early a mix of ``17'h00000`` and
``17'h1FFFF`` (enable 1 with OFFSET -1). A swap or a core reset reloads the
active entries from the SRAM, so the host writes both halves again before it
requests a swap. A core reset before then enables every container whose word
MBIST left at all ones, with OFFSET -1.

Test mode
---------

SCAN_MODE sets ``test_mode``, which is static during test. With
``test_mode`` at 1 the reset synchronizers are bypassed, every clock gate is
forced open while ``scan_en`` is 1 (test enable ``scan_en & test_mode``),
``BIST_EN`` of every macro is held at 0 so that capture exercises the
functional SRAM pins, and every macro's ``MEN`` is held at 0 while
``scan_en`` is 1 so that shifting causes no access. A capture cycle pulses
only one of the three clock ports, with the other two held still, because the
ports enter on different edges with no stated skew between them.

Releases
--------

The revision (the low byte of ``LDC_ID``) and the IDCODE ``VERSION`` identify
the release. Both come from metal-programmable constants, with one tie-high
and tie-low pair per bit, so a later metal-only change can set them. Release
2.0 is a new base layout, so the byte above the revision changes with it and
the revision starts again at 0. LDC16, the 16-container derivative, is a
separate part. Its byte above the revision is ``8'h16``, its revision and
``VERSION`` start at 0, and its IDCODE part number ``PART`` is ``16'h4C16``.

======== ================== ========== ============= ======================================
release  ``LDC_ID``         VERSION    PART          write to ``PORT_STATUS``
======== ================== ========== ============= ======================================
1.2      ``32'h4C44_0100``  ``4'h1``   ``16'h4C44``  ignored
1.3      ``32'h4C44_0101``  ``4'h2``   ``16'h4C44``  clears that port's ``lock_losses``
1.5      ``32'h4C44_0102``  ``4'h4``   ``16'h4C44``  clears that port's ``lock_losses``
2.0      ``32'h4C44_0200``  ``4'h3``   ``16'h4C44``  clears that port's ``lock_losses``
LDC16    ``32'h4C44_1600``  ``4'h0``   ``16'h4C16``  clears that port's ``lock_losses``
======== ================== ========== ============= ======================================

With ``MANUFACTURER_ID`` at 0, IDCODE reads ``32'h44C44001`` in release 1.5,
``32'h34C44001`` in release 2.0 and ``32'h04C16001`` in LDC16.

Release 1.5 is a metal-only revision of release 1.3's layout (signed off as
release 1.4). It follows this description. Releases 1.2 and 1.3 keep their
frozen RTL, which differs from it in four cases:

- A stop write that takes effect in cycle ``W``, when a basic frame other
  than 0 starts at the east pins in one of the cycles ``W + 4`` to ``W + 7``,
  sends that frame's word 0 as ``16'h50BC`` with ``cmbN_k`` at ``01`` on all
  four ports.
- Enabling the east timing with a new source whose ``txhf`` is high starts
  it at once, as if that level were a rising edge.
- ``rst_reg_n`` while the core holds a waiting map access lets the port take
  the next request at once, and the waiting access's completion then
  acknowledges it: a write is lost or a read returns the old access's data.
- ``rst_reg_n`` clears the held request while the core may still be taking
  it, so a write can become a read of address 0.

Their layouts were signed off with the MBIST enable held at 1 in the
``mbist`` mode, so its paths to the macro enables were timed only in the
``capture`` mode, at 40 ns. Release 1.5 is signed off with the enable free,
as release 2.0 is.
