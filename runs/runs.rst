Runs
====

============ ============================= ========= ========= ========= ========== ======== ===== =============
run          stage reached                 WNS (ns)  TNS (ns)  hold (ns) overflow   DRC      cells area (mm2)
============ ============================= ========= ========= ========= ========== ======== ===== =============
synth-16     synthesis, 16 containers      +0.10 est                                          34875 2.055
place-16     legal placement, 16 cont.     +0.256    0         -0.634    238 (trial)          42926 0.823 cells
synth-12     synthesis, 12 containers      +0.11 est                                          32279 2.012
route-1      routed, 12 containers         +1.183    0         -0.099    5206       45       43603 0.820 cells
route-2      routed, 12 containers         +0.992    0         -0.337    2042       0        51559 0.910 cells
route-3      routed, 12 containers         +1.458    0         -0.046    2892       0        44010 0.827 cells
route-4      routed, 12 containers         +1.454    0         -0.034    2908       0        43322 0.819 cells
route-5      routed, two-row seam                                                   0        46206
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
route-20     routed                        +0.893    0         +0.113    0          0        43702 0.812 cells
route-21     routed, final                 +0.849    0         +0.111    0          0        44997 0.824 cells
============ ============================= ========= ========= ========= ========== ======== ===== =============

WNS, TNS and hold are at the slow corner in ``func``; "est" is synthesis's own
estimate of the layout. Records: sizing.rst (synth-16, synth-12),
placement.rst (place-16), routing.rst (route-1 to route-21). Cells of the
routed runs are instances without fill. Hold is the worst of the slow and fast
corners: extracted for route-3 and later routed runs, after the global-route
repair for the global-route runs. Overflow is the router's final count of
tracks over the adjusted capacity before detailed routing; route-20 and
route-21 give the route that detailed routing took. Route-6 to route-21 have
the 1.60:1 outline. Route-20 and route-21 are timed on the final reports'
corner extraction and route-21 is the layout that ``make signoff`` rebuilds.
