First synthesis and the container count
=======================================

The first synthesis of the whole RTL at 16 containers, with the sign-off
constraints of ``func``, gave 34,875 cells, 8,188 of them registers, and
2.055 mm2 including the 1.407 mm2 of macros. Global placement, the scan swap
and the flow's repair of that netlist gave 42,926 placed instances at 51.8%
utilization, about 30% above the planned 33,000.

The count is spread over the design rather than held by one unit. The placed
netlist holds 8,062 scan flops, 7,576 inverters, 6,128 ``a22oi`` gates (the
register read multiplexers and the pointer selects), 5,636 buffers and 2,333
tie cells, most of the ties on the macros' mask pins.

============== ====== ================= ============================
containers     W      synthesized cells  placed instances
============== ====== ================= ============================
16             15     34,875            42,926
12             16     32,279            not placed (estimate 39,700)
============== ====== ================= ============================

The buffer keeps 16 slots per row, and the pointers, the demapper and the
remapper are the only parts that follow the container count, so 12 containers
save only 7% of the cells. 12 is still the setting nearest the planned
33,000 placed instances within the accepted 12 to 16, so we set
``N_CONTAINERS`` to 12. The delay range and the buffer depth do not change.
We did not pad or trim any unit to reach the planned size, which was an
estimate.

Not run here: placement at 12 containers; the next layout run gives its
placed count.
