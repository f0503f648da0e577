Scan enable timing
==================

The tester drops ``scan_en`` between the last shift edge and the capture
edge, so the pin's path to the enable of every scan flop and to the test
enable of every clock gate must settle within one scan cycle (40 ns, one
25 MHz source on all three clock ports), at both corners. Up to release 1.3
every mode held ``scan_en`` by case analysis (1 in shift, 0 in func, mbist
and capture), so no mode timed that path. The capture mode now leaves it free
(constraints, capture mode): the pin takes the TAP and scan pins' input budget
of 40% of ``tck`` (16.0 ns after the ``tck`` edge at the register mean, an
``sg13g2_buf_2`` driving it, earliest at the edge itself) and is captured by
the capture edge of ``clk_core``, ``clk_reg`` or ``tck``. Shift keeps its
case analysis. In capture the functional paths, the clock gate enables and the
shift paths are all timed.

The layout flow still reads the capture mode with ``scan_en`` held low
(``flow/capture_as_built.tcl``), as release 1.2's layout and release 1.3's
patch were built, so that the same inputs rebuild the same layout. The layout
was not changed: it meets the new paths.

Paths on release 1.3's layout
-----------------------------

``make scan-en-paths`` (``checks/scan_en_paths.tcl``, one session a corner,
the flow's own corner extraction) at commit 62c378e on release 1.3's final
database of the release build of commit dda46c3. Release 1.2's base gives the
same within 4 ps (setup +12.493 ns, hold +0.173 ns; clock gates +17.148 ns
and +0.949 ns). The 24 spare flops are off the chains with their enables
tied low and are left out.

=========================== ============== ===================== ==================================
endpoints                   reached        setup, slow           hold, fast
=========================== ============== ===================== ==================================
scan flop enables (SCE)     7,627 of 7,627 +12.491 ns            +0.171 ns
clock gate test enables     48 of 48       +17.152 ns            +0.948 ns
=========================== ============== ===================== ==================================

Worst setup, slow corner: the farthest scan enable, port 3's demapper::

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_port[3].u_lane.u_demap.write_data[25]$_DFFE_PP0P_
                              16.000   19.640 v input external delay
                               0.038   19.679 v scan_en (in)
      ... 24 stages of the repair's scan enable buffers (inverters and buf_1 to buf_2) ...
        8    0.174    0.888    0.849   28.881 v rebuffer2209/X (sg13g2_buf_1)
                      0.888    0.022   28.903 v u_port[3].u_lane.u_demap.write_data[25]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)
                                       28.903   data arrival time
                              40.000   40.000   clock clk_core (rise edge)
                                       43.157 ^ u_port[3].u_lane.u_demap.write_data[25]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                              -1.200   41.957   clock uncertainty
                              -0.563   41.394   library setup time
                                       12.491   slack (MET)

The launch counts from ``u_tap.dr_shift[72]``, the ``tck`` register nearest
the mean arrival (3.640 ns). The pin-to-enable delay is 9.2 ns at the slow
corner, through a tree of small buffers that the repair built for fanout and
slew, 12.5 ns inside the budget. The worst clock gate, port 1's pointer 2 gate
(``u_port[1].u_lane.u_rdseq.g_pointer[2].u_gate.u_cell``), has 17.152 ns.

Worst hold, fast corner: the nearest scan enable, where the scan enable tree
is faster than the clock tree::

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_port[3].u_lane.u_demap.write_addr[7]$_DFFE_PP0P_
                               0.000    1.417 v input external delay
                               0.014    1.432 v scan_en (in)
                      0.025    0.000    1.553 v u_port[3].u_lane.u_demap.write_addr[7]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)
                                        1.553   data arrival time
                                        1.429 ^ u_port[3].u_lane.u_demap.write_addr[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                               0.050    1.479   clock uncertainty
                              -0.097    1.382   library hold time
                                        0.171   slack (MET)

The ``tck`` reference register sees the edge at 1.417 ns and the flop's
``clk_core`` leaf at 1.429 ns; the scan enable reaches this flop 0.121 ns after
the pin. The worst clock gate, port 2's pointer 1 gate, has 0.948 ns.

The whole timing check of sign-off with the new constraints
(``signoff run signoff/ldc.toml --only parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
at commit 2e5cfe3's constraints, on the same layout) passed: setup +0.557 ns
and hold +0.123 ns worst over all modes and corners, as before, since the new
paths are not the worst.

Seen to fail
------------

With the func SDC, which holds ``scan_en`` low, the report finds no path and
the script fails: ``FAIL scan flop enables (SCE): 7627 not reached by a timed
path from scan_en``, ``scan_en paths: FAIL``, exit 1.
