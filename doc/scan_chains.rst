Scan chains
===========

Every flop of the block is an ``sg13g2_sdfrbpq`` scan flop, except the 126
flops of the TAP (controller, instruction register, data shift register,
MBIST run, SCAN_MODE and the ``tdo`` flops), which keep plain flops so that
shifting never disturbs the test setup. The 7,627 scan flops form eight
chains of 953 or 954 flops. A chain starts at ``scan_in[i]`` and ends at
``scan_out[i]``, and all sixteen pins are on the south edge. The scan enable
``scan_en`` reaches the flops through a buffer tree.

Chains
------

The chains are stitched by location after the first global placement, which is
legalized first because it leaves some flops over the macros. Each
flop's scan input is then driven by a near neighbour. Within a chain the bit
shifts from ``scan_in`` towards ``scan_out`` by one flop per clock cycle.

===== ============== =============== ===== =======
chain input          output          flops lockups
===== ============== =============== ===== =======
0     ``scan_in[0]`` ``scan_out[0]`` 954   0
1     ``scan_in[1]`` ``scan_out[1]`` 953   0
2     ``scan_in[2]`` ``scan_out[2]`` 953   0
3     ``scan_in[3]`` ``scan_out[3]`` 953   2
4     ``scan_in[4]`` ``scan_out[4]`` 954   0
5     ``scan_in[5]`` ``scan_out[5]`` 954   2
6     ``scan_in[6]`` ``scan_out[6]`` 953   0
7     ``scan_in[7]`` ``scan_out[7]`` 953   2
===== ============== =============== ===== =======

The table is that of route-5, traced by ``make handoff`` at commit fbb943c.
The stitching places the lockup latches anew with every layout, so the
chains that carry them can change from one layout to the next.

``make handoff`` traces the chains from the final netlist and writes the
chain file ``build/handoff/ldc_top.chains``. For each chain it gives the scan
input and output pins, the length in flops, and every cell in shift order
from ``scan_in`` to ``scan_out`` with the clock port that drives it. A flop is
listed with its active edge and a lockup latch with the level at which it is
open. The tracer stops with an error where a net reaches no scan input or
more than one, and where the clock changes between two flops without a
lockup latch. The layout flow also keeps its own order in
``build/flow/scan/chainN.order``.

Chain ends
----------

A chain's last flop drives its ``scan_out`` pin in functional operation too,
so it must hold a value that reset alone defines. The layout traces unknowns
forward from the macros' read data and from any flop whose reset is tied off,
through logic, clock gates and data pins, and stops at the scan inputs and at
the two case-analysis buffers, since ``scan_en``, ``test_mode`` and the MBIST
enable are low after reset. A flop that none of these reach may end a chain,
unless it is the first stage of a synchroniser.

Every synchroniser's first stage (``sync_stage1`` of ``ldc_sync``,
``rst_stage1`` of ``ldc_reset_sync``) is followed directly by its own second
stage, so that its output feeds that one flop and nothing else. The order
treats the two stages as one unit, and the placement keeps them a few
micrometres apart.

Routing of the chains
---------------------

The scan pins are on the south edge, below macro row 3 and the 56.7 um south
band, which holds few flops. The layout therefore moves clk_core candidates for
chain ends into pairs at one x after global placement, one flop 120 um and the
other 245 um above the die edge, so that a trunk steps from its pin past row 3
in hops of about 130 um. A bank is too wide to step round, so twelve pairs
come from the lowest candidates in the west column, four from those nearest
the gap between the banks of row 3, and twelve from those east of the banks,
below the row 3 map. Each chain starts and ends on such a pair. The order
decides only later which way each trunk takes, so there are more pairs than
chains, and a pair that no trunk takes goes back to where placement left it.

The north band is 109 um high and holds too few flops to step along it, so
four flops move into each gap of row 0, a third and two thirds of the way up
the row. The walk then passes between channel A and the north band through
these gaps in hops of about 90 um rather than across a bank.

The rest of each chain follows a walk over 30 um tiles in which a step never
spans more than three tiles, so the walk passes the macro rows through the
columns, the gaps and over the 64 um maps, never across a bank. The walk is
cut into eight equal parts, and each part is reached from its pair and left
towards its other pair along trunks of flops held out of the walk, with hops
of at most 150 um. Every hop except one through a lockup latch must be at
most 200 um on the final placement.

Lockup latches
--------------

A chain changes clock only through a lockup latch, ``sg13g2_dllrq_1`` with
``RESET_B`` tied high. The latch is clocked by the launching flop's clock on
``GATE_N``, so it is open while that clock is low and holds the bit through the
high phase. A capturing flop whose clock edge arrives later than the launching
one therefore still takes the old bit. The latches are named
``scan_lockup_<chain>_<n>``, and route-5 has six.

=================== ========= ========
latch               launch    capture
=================== ========= ========
``scan_lockup_3_0`` clk_core  clk_reg
``scan_lockup_3_1`` clk_reg   clk_core
``scan_lockup_5_0`` clk_core  clk_reg
``scan_lockup_5_1`` clk_reg   clk_core
``scan_lockup_7_0`` clk_core  tck
``scan_lockup_7_1`` tck       clk_core
=================== ========= ========

A latch adds no shift cycle, so the chain length in cycles is its flop count.

Test access port
----------------

The TAP follows IEEE 1149.1, and its flops stay outside the chains, so
neither shift nor capture changes the test setup. The instruction register
is 4 bits long and captures ``0101``, so Shift-IR shows 1, 0, 1, 0 at
``tdo``. Test-Logic-Reset loads IDCODE.

Every register shifts least significant bit first from ``tdi`` to ``tdo``.
``tdo`` changes on the falling edge of ``tck`` and ``tdo_en`` is high in
Shift-IR and Shift-DR. An update takes effect on the rising ``tck`` edge that
leaves Update-IR or Update-DR.

=========== ============ ====== ==================================================
instruction register     length contents
=========== ============ ====== ==================================================
``0001``    IDCODE       32     ``0x14C44001`` with the default manufacturer code
``1000``    MBIST_CTRL   1      MBIST run, read at Capture-DR, set at Update-DR
``1001``    MBIST_STATUS 110    done, pass and each macro's fail bit and first
                                failing address, read only
``1010``    SCAN_MODE    1      ``test_mode``, read at Capture-DR, set at Update-DR
others      BYPASS       1      0 at Capture-DR
=========== ============ ====== ==================================================

The IDCODE is ``{4'h1, 16'h4C44, MANUFACTURER_ID, 1'b1}``, where
``MANUFACTURER_ID`` is an 11-bit parameter of ``ldc_top`` that chip
integration sets (default 0). The MBIST_STATUS fields are listed in the
interface description, section Test access port.

Test setup
----------

Scan runs with ``test_mode`` high, which bypasses the reset synchronisers and
opens every clock gate while ``scan_en`` is high. ``test_mode`` is set through
the TAP with ``scan_en`` low, one ``tms`` and ``tdi`` value for each rising
``tck`` edge:

1. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles at ``tms``
   high. ``test_mode`` is then 0.
2. ``tms`` 0, 1, 1, 0, 0 moves through Run-Test/Idle, Select-DR and Select-IR
   to Capture-IR and Shift-IR.
3. Four edges in Shift-IR shift in SCAN_MODE (``1010``) as ``tdi`` 0, 1, 0, 1,
   with ``tms`` 0, 0, 0, 1. The last one moves to Exit1-IR.
4. ``tms`` 1, 1, 0, 0 passes Update-IR, which loads SCAN_MODE, then Select-DR
   and Capture-DR to Shift-DR.
5. One edge with ``tdi`` 1 and ``tms`` 1 shifts the bit in and moves to
   Exit1-DR, ``tms`` 1 moves to Update-DR, and ``tms`` 0 leaves it for
   Run-Test/Idle. ``test_mode`` rises on that last edge.
6. Hold ``tms`` low from then on. The TAP stays in Run-Test/Idle while ``tck``
   pulses with the other clocks during shift and capture, and ``test_mode``
   stays high until ``trst_n`` or Test-Logic-Reset clears it.

Reading SCAN_MODE back through Capture-DR and Shift-DR returns the current
``test_mode``. The tester drives ``clk_core``, ``clk_reg`` and ``tck`` from one
25 MHz source (40 ns period) in shift and capture.

Shift
-----

Hold ``scan_en`` high and pulse all three clock ports together for 954 cycles.
A chain one flop shorter than the longest takes one leading filler bit
(chains 1, 2, 3, 6 and 7 on route-5).
Each cycle takes the next bit at every ``scan_in[i]`` on the rising edge and
presents the next result bit at every ``scan_out[i]``. Unloading the previous
pattern and loading the next one share the same 954 cycles.

Capture
-------

Drop ``scan_en`` low and pulse exactly one of the three clock ports once,
holding the other two still. The three clocks enter at different edges of the
block and their trees have no skew bound between them, so a capture that
pulsed two of them together could take data launched by the other in the same
edge. A full pattern set therefore captures each clock domain in its own
patterns. ``scan_en`` then goes high again for the next shift.
