Scan chains
===========

Every flop of the block is an ``sg13g2_sdfrbpq`` scan flop, except the TAP
controller, its instruction register and the SCAN_MODE register, which keep
plain flops so that shifting never disturbs the test setup. The 7,623 scan
flops form eight chains of 952 or 953 flops. A chain starts at ``scan_in[i]`` and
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
1     ``scan_in[1]`` ``scan_out[1]`` 953   2
2     ``scan_in[2]`` ``scan_out[2]`` 953   0
3     ``scan_in[3]`` ``scan_out[3]`` 953   0
4     ``scan_in[4]`` ``scan_out[4]`` 953   2
5     ``scan_in[5]`` ``scan_out[5]`` 953   2
6     ``scan_in[6]`` ``scan_out[6]`` 953   0
7     ``scan_in[7]`` ``scan_out[7]`` 952   0
===== ============== =============== ===== =======

The order of each chain, from input to output, is written by the layout flow
to ``build/flow/scan/chainN.order``, and ``build/flow/scan/chains.txt`` lists
the chains as above. No chain ends on the first stage of a synchroniser,
because the first stage always shifts straight into its own second stage.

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
``scan_lockup_1_0`` clk_core  tck
``scan_lockup_1_1`` tck       clk_core
``scan_lockup_4_0`` clk_core  clk_reg
``scan_lockup_4_1`` clk_reg   clk_core
``scan_lockup_5_0`` clk_core  clk_reg
``scan_lockup_5_1`` clk_reg   clk_core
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

Hold ``scan_en`` high and pulse all three clock ports together for 953 cycles.
Chain 7, one flop shorter, takes one leading filler bit.
Each cycle takes the next bit at every ``scan_in[i]`` on the rising edge and
presents the next result bit at every ``scan_out[i]``. Unloading the previous
pattern and loading the next one share the same 953 cycles.

Capture
-------

Drop ``scan_en`` low and pulse exactly one of the three clock ports once,
holding the other two still. The three clocks enter at different edges of the
block and their trees have no skew bound between them, so a capture that
pulsed two of them together could take data launched by the other in the same
edge. A full pattern set therefore captures each clock domain in its own
patterns. ``scan_en`` then goes high again for the next shift.
