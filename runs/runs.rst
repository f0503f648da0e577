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
synth-20     synthesis, release 2.0 RTL    +0.25 est                                          29259 2.032
rel20-a      global route, release 2.0     +0.966    0         +0.120    2 (2 edges)
rel20-b      routed, Metal2 kept 60%       +1.247    0         +0.120    0           0        45888 0.906 cells
rel20-c      routed, revision clusters     +1.022    0         +0.114    0           0
rel20        release 2.0                   +0.813 so 0         +0.111 so 0           0        44813 0.890 cells
ldc16-a      routed, LDC16 first layout    +0.807 so 0         +0.124 so 0           0        50726 0.980 cells
ldc16        LDC16                         +0.987 so 0         +0.112 so 0           0        49950 0.981 cells
rel20-d      global route, repaired RTL    +0.986    0         +0.120    1 (1 edge)
rel20-e      release 2.0, repaired RTL     +0.907 so 0         +0.122 so 0           0        45582 0.901 cells
ldc16-b      LDC16, repaired RTL           +0.544 so 0         +0.090 so 0           0        50555 0.989 cells
rel15-eco    metal-only ECO of rel14       +0.204 so 0         +0.112 so incr.       0        45637 0.836 cells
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

Release 2.0 is a new base from its own RTL and flow (``flow_2_0/``).
Rel20-a was its first layout (``build/flow_2_0``, at the RTL of ca976d8 before
its fixes): global routing left two Metal2 edges one track over west of port
1's bank 0, which the gate stopped. Rel20-b is the same with global routing
keeping 60% of Metal2 in place of 65% (commit ab5b6a0's setting, then the
flow's), routed with 0 violations and timed by the flow at +1.247 ns after its
ECO stage; its sign-off run (``build/signoff/rehearsal``, not kept) passed all
but the RTL check, on a target-select fault since fixed, and the record. Rel20-c
added the revision clusters and the new spares (``build/flow_2_0r``), and ran
the revision trial. Rel20 is the release: a fresh clone of 19ba7af (layout
scripts of 2999d7a, with the scan order on 36 um tiles after CI's placement
showed a 390 um hop), built and signed off by ``make signoff
SIGNOFF_ARGS=--record`` (SIGNOFF PASS, signoff.rst). Its hold figure is
sign-off's; the flow's own after its ECO stage were +0.814 ns setup and
+0.118 ns hold.

Releases 1.2 and 1.4 were rebuilt from a fresh clone of commit 7fe9e6b, where
release 2.0's RTL and flow had moved to their own folders, with ``make final
RELEASE=1.4`` and then ``make final RELEASE=1.2`` (8 threads, as their
release runs): both final DEFs and netlists are equal byte for byte to those
of their release builds (release 1.2: DEF d22cffa17531, netlist f53bb4b79c6f;
release 1.3's layout: DEF de57fdab2407, netlist 03527dccc577, first twelve
digits of sha256). Their RTL, flow scripts and settings have not changed
since, but for the place stamp's list, which adds no file for them.

Ldc16-a is LDC16's first layout: release 2.0's scripts at 16 containers in
its own outline, before the R25 forwarding, the clock gate split and the scan
changes (a scratch build at commit 6edd3e8; ``runs/ldc16.rst``). Its
figures are from a partial sign-off run (timing, layout and logic groups,
all passed); its own floorplan check failed on a 293 um scan hop. Ldc16 is
LDC16's release build: ``make signoff RELEASE=16 SIGNOFF_ARGS=--record`` from
a fresh clone of commit bc3d65b with an empty build folder (SIGNOFF PASS).
Release 2.0 was built again from a fresh clone of commit 7a0adc9 (new bench,
layout scripts read from ``flow/``) with ``make signoff``: SIGNOFF PASS with
30 checks and OWN CHECKS PASS, its final DEF and netlist equal byte for byte
to those of its release build (DEF 5a6ff1af712d, netlist 1f1766925ece).
Releases 1.4 and 1.2 were built again at commit bc3d65b with ``make final
RELEASE=1.4`` and ``make final RELEASE=1.2`` (8 threads): DEFs de57fdab2407 and
d22cffa17531, netlists 03527dccc577 and f53bb4b79c6f, equal to their release
builds.

At commit 906fa86 both releases were built and signed off again from fresh
clones (``make signoff`` with ``--record``, own checks, then ``--release``;
signoff.rst, section Release 2.0 and LDC16 at one commit). Rel20's final DEF
and netlist (5a6ff1af712d, 1f1766925ece) and ldc16's (4ead973837d1,
75a7e499c452) came out equal byte for byte, so the rows above stand for them.
Releases 1.4 and 1.2 were built again at commit ef77137, whose inputs for them
are those of 906fa86, with the same DEFs and netlists as above.

Rel20-d and rel20-e are release 2.0 with the east timing, remapper and
register port repairs and the ``mbist`` mode with the MBIST enable free:
rel20-d (commit c5772cf, with the first form of the register port repair,
replaced before any sign-off) stopped at the gate before detailed routing on
one Metal3 edge one track over (routing.rst, section Release 2.0 after the east, register port and
MBIST enable repairs), rel20-e is its layout with Metal3 kept 45% back in
global routing (commit 0ac437a, signed off; signoff.rst, section of the same
name). Their worst setup of all modes is now the ``mbist`` mode's, through
the MBIST enable: +0.723 ns at rel20-d's global route and +0.607 ns at
sign-off for rel20-e. Ldc16-b is LDC16 with the same repairs, the final DEF's
open-net pass and the gate split after the chain stitching (commit 276ff59).

Rel15-eco is release 1.5: release 1.3's RTL with the east stop, east start and
register port repairs as a patch, carried onto rel14's final database in
metal alone (27 spares, 16 existing pins moved, four of them reset repeaters'
inputs, 102 nets routed again incrementally with 0 router violations;
eco_1_5.rst). Its worst
setup is the ``mbist`` mode's path through the MBIST enable, now timed with
the enable free (+0.562 ns in ``func``). It was built at commit b445813 in two
fresh clones with the same final DEF (6ae18f9378ef) and netlist
(b80c19e8df7f), and signed off there (signoff.rst, section Release 1.5).
