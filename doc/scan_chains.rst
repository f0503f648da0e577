Scan chains
===========

Every flop of the block is an ``sg13g2_sdfrbpq`` scan flop, except the TAP
controller, its instruction register and the SCAN_MODE register, which keep
plain flops so that shifting never disturbs the test setup. The 7,627 scan
flops form eight chains of 953 or 954 flops. A chain starts at ``scan_in[i]`` and
ends at ``scan_out[i]``, and all sixteen pins are on the south edge. The scan
enable ``scan_en`` reaches the flops through a buffer tree.

Chains
------

The chains are stitched by location after the first global placement, so that
each flop's scan input is driven by a near neighbour. Within a chain the bit
shifts from ``scan_in`` towards ``scan_out`` by one flop per clock cycle.

===== ============== =============== ===== =======
chain input          output          flops lockups
===== ============== =============== ===== =======
0     ``scan_in[0]`` ``scan_out[0]`` 953   0
1     ``scan_in[1]`` ``scan_out[1]`` 953   0
2     ``scan_in[2]`` ``scan_out[2]`` 953   2
3     ``scan_in[3]`` ``scan_out[3]`` 953   0
4     ``scan_in[4]`` ``scan_out[4]`` 954   4
5     ``scan_in[5]`` ``scan_out[5]`` 954   0
6     ``scan_in[6]`` ``scan_out[6]`` 954   0
7     ``scan_in[7]`` ``scan_out[7]`` 953   2
===== ============== =============== ===== =======

The order of each chain, from input to output, is written by the layout flow
to ``build/flow/scan/chainN.order``, and ``build/flow/scan/chains.txt`` lists
the chains as above.

Chain ends
----------

A chain's last flop drives its ``scan_out`` pin in functional operation too,
so it must hold a value that reset alone defines. The layout traces unknowns
forward from the macros' read data and from any flop whose reset is tied off,
through logic, clock gates and data pins, and stops at the scan inputs and at
the two case-analysis buffers, since ``scan_en``, ``test_mode`` and the MBIST
enable are low after reset. A flop that none of these reach may end a chain,
unless it is the first stage of a synchroniser. The two stages of a
synchroniser may otherwise sit anywhere in a chain.

The pins are on the south edge, and few such flops lie near it. The layout
therefore moves the lowest twelve clk_core candidates to 130 um above the die
edge after global placement, and each chain ends on one of them. In this
layout every chain ends on a port 3 configuration or valid register
(``u_remap.control_data`` and ``u_interp.sample_valid``).

Lockup latches
--------------

A chain changes clock only through a lockup latch, ``sg13g2_dllrq_1`` with
``RESET_B`` tied high. The latch is clocked by the launching flop's clock on
``GATE_N``, so it is open while that clock is low and holds the bit through the
high phase. A capturing flop whose clock edge arrives later than the launching
one therefore still takes the old bit. The latches are named
``scan_lockup_<chain>_<n>``.

=================== ========= ========
latch               launch    capture
=================== ========= ========
``scan_lockup_2_0`` clk_core  clk_reg
``scan_lockup_2_1`` clk_reg   clk_core
``scan_lockup_4_0`` clk_core  clk_reg
``scan_lockup_4_1`` clk_reg   clk_core
``scan_lockup_4_2`` clk_core  clk_reg
``scan_lockup_4_3`` clk_reg   clk_core
``scan_lockup_7_0`` clk_core  tck
``scan_lockup_7_1`` tck       clk_core
=================== ========= ========

A latch adds no shift cycle, so the chain length in cycles is its flop count.

Test setup
----------

Scan runs with ``test_mode`` high, which bypasses the reset synchronisers and
opens every clock gate while ``scan_en`` is high. ``test_mode`` is set through
the TAP:

1. Reset the TAP with ``trst_n`` low, or with five ``tck`` cycles at ``tms``
   high.
2. Load the SCAN_MODE instruction (``1010``) through Shift-IR and Update-IR.
3. Shift a 1 into the one-bit SCAN_MODE data register and pass Update-DR.
4. Go to Run-Test/Idle and hold ``tms`` low from then on. The TAP stays in
   Run-Test/Idle while ``tck`` pulses with the other clocks during shift, and
   ``test_mode`` stays high.

The tester drives ``clk_core``, ``clk_reg`` and ``tck`` from one 25 MHz source
(40 ns period) in shift and capture.

Shift
-----

Hold ``scan_en`` high and pulse all three clock ports together for 954 cycles.
Chains 0 to 3 and 7, one flop shorter, take one leading filler bit.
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
