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
============ ============================= ========= ========= ========= ========== ======== ===== =============

WNS, TNS and hold are at the slow corner in ``func``; "est" is synthesis's own
estimate of the layout. Records: sizing.rst (synth-16, synth-12) and
placement.rst (place-16), routing.rst (route-1, route-2). Cells of the routed
runs are instances without fill; hold is extracted, func, worst of the slow and fast corners for route-3 and
route-4.
