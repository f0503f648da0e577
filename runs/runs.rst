Runs
====

============ ============================= ========= ========= ========= =========== ======== ===== =============
run          stage reached                 WNS (ns)  TNS (ns)  hold (ns) overflow    DRC      cells area (mm2)
============ ============================= ========= ========= ========= =========== ======== ===== =============
synth-16     synthesis, 16 containers      +0.10 est                                          34875 2.055
place-16     legal placement, 16 cont.     +0.256    0         -0.634    238 (trial)          42926 0.823 cells
synth-12     synthesis, 12 containers      +0.11 est                                          32279 2.012
route-1      routed, 12 containers         +1.183    0         -0.099    5206        45       43603 0.820 cells
route-2      routed, 12 containers         +0.992    0         -0.337    2042        0        51559 0.910 cells
route-3      routed, 12 containers         +1.458    0         -0.046    2892        0        44010 0.827 cells
route-4      routed, 12 containers         +1.454    0         -0.034    2908        0        43322 0.819 cells
route-5      routed, two-row seam                                                    0        46206
route-6      global route, new outline     +1.201    0         +0.121    69
route-7      global route                                                142
route-8      global route, north fence                                   7876
route-9      global route                  +1.383    0         +0.120    53
route-10     global route                                                66
route-11     global route                                                240
route-12     global route                                                352
route-13     global route                  +1.310    0         +0.120    13
route-14     global route                                                11
route-15     global route                                                18
route-16     global route                                                16
route-17     global route (stopped)                                      3 before
route-18     placement (stopped)
route-19     global route                  +0.880    0         +0.120    1
route-20     routed                        +0.893    0         +0.113    0           0        43702 0.812 cells
route-21     routed, final                 +0.849    0         +0.111    0           0        44997 0.824 cells
rel12-base   routed, release 1.2 base      +1.160    0         +0.123    5           0        45637 0.836 cells
rel13-eco    metal-only ECO of rel12-base  +0.555    0         +0.123    incr.       0        45637 0.836 cells
rel14        re-sign-off of rel13-eco      +0.557 so 0         +0.123 so same        0        45637 0.836 cells
============ ============================= ========= ========= ========= =========== ======== ===== =============

WNS, TNS and hold are at the slow corner in ``func``; "est" is synthesis's own
estimate of the layout. Records: sizing.rst (synth-16, synth-12),
placement.rst (place-16), routing.rst (route-1 to route-21). Cells of the
routed runs are instances without fill. Hold is the worst of the slow and fast
corners: extracted for route-3 and later routed runs, after the global-route
repair for the global-route runs. Overflow is the router's final count of
tracks over the adjusted capacity before detailed routing; route-20 and
route-21 give the route that detailed routing took. Route-6 to route-21 have
the 1.60:1 outline. Route-20 and route-21 are timed on the final reports'
corner extraction.

Rel12-base is release 1.2's base: route-21's settings with the revision tie
pairs and 996 spare cells with 267 ties added after global placement
(``build/flow12``, commits fd50606 to dda46c3; routing.rst, section Release
1.2 base). Its fresh global route left 5 tracks over on 5 edges, each beside a
free track, which the gate lets through; detailed routing ended with 0
violations. Rel13-eco is release 1.3's metal-only ECO of that database (41
spares, 134 nets rerouted incrementally, 0 router violations; eco_1_3.rst),
with setup down from +1.160 ns to +0.555 ns through the new clear's counter
muxes. Both were run again from empty build folders for the release runs at
commit dda46c3 with the same final DEF (signoff.rst). Rel14 is release 1.4:
the same layout, rebuilt from an empty build folder with a final DEF and
netlist equal to rel13-eco's byte for byte, signed off again with the capture
mode timing ``scan_en`` and the long-counter bench; "so" marks sign-off's
figures (worst over every mode and corner), and the scan enable paths it adds
are in scan_enable.rst (+12.491 ns setup, +0.171 ns hold). Rel13-eco's and
rel14's area is the cell area without fill, as rel12-base's, since the ECO
added no cell. ``make signoff`` rebuilds rel12-base and rel13-eco.

No layout was built for the release-independent bench. The power record
(power.rst) ran ``make ir-mbist power`` on rel14's build at commit 694dffb:
its new dumps from the same bench gave rel14's IR figures exactly (MBIST
0.876% on VDD and 0.872% on VSS at 1.25 times, traffic 0.721% and 0.714%).
