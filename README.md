# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![routed layout](runs/layout_small.png)

There are two layouts, both built from this checkout, and three releases of
them. Release 1.2 is the base: the design of release 1.1 with 996 spare cells
in its base layers and the low byte of `LDC_ID` and the IDCODE version wired
from metal-programmable tie pairs, still at release 1.0's revision. Release
1.3 is a metal-only ECO of release 1.2's final database: a register write to a
port's `PORT_STATUS` now clears its `lock_losses`, and the revision moves to
`LDC_ID` 32'h4C44_0101 and IDCODE version 4'h2. The patch uses 41 spare cells
and the revision ties and adds, moves or removes no cell, fill included
(`runs/eco_1_3.rst`). Release 1.4 is the re-sign-off of release 1.3's layout,
unchanged and at the same silicon revision (`LDC_ID` 32'h4C44_0101, IDCODE
version 4'h2), with two additions: the capture mode times `scan_en` from the
pin to every scan flop's enable and every clock gate's test enable within one
scan cycle, which the layout meets (+12.491 ns setup at slow, +0.171 ns hold
at fast, `runs/scan_enable.rst`), and a long-counter bench checks the east
control words through BFN 255 to 256 and 4,095 to 0 (`make bench-long`,
`runs/function.rst`). `make signoff` builds release 1.3's layout and signs it
off as release 1.4; `make signoff RELEASE=1.2` does the same for the base. Both
rebuild the same base layout, with the final DEF and netlist byte for byte.

The testbench names no release: each design description gives it the
expected `LDC_ID`, the IDCODE version and whether a `PORT_STATUS` write
clears `lock_losses` as bench defines (`LDC_EXPECT_ID`,
`LDC_EXPECT_IDCODE_VERSION`, `LDC_CHECK_LOSS_CLEAR`), and a missing or
malformed define stops every run at time 0 (`runs/function.rst`, section
Release-independent bench). On it the sign-off's function checks give
release 1.4's figures exactly (coverage 98.50% of lines and 98.13% of
branches, 25 of 30 mutants with the same survivors, 20 of 20 in control
logic; release 1.2's RTL 98.50% and 98.13%, 25 of 30; runs at commit
6579027). `runs/power.rst` measures where release 1.4's power goes at the
workload and under MBIST, by group, unit, register and macro access, and
estimates the candidates for a lower-power release.

**Sign-off status: release 1.4 is not signed off.** From a fresh clone of
commit 82a5de2 with an empty build folder, `make signoff
SIGNOFF_ARGS=--record` rebuilt release 1.3's layout (final DEF and netlist
equal to release 1.3's release build byte for byte) and ended SIGNOFF OPEN:
29 checks passed, the `frozen` check among them, and one was open, the
all-modules mutant bar (25 of 30 caught against 26). Its own checks ended OWN
CHECKS PASS. `signoff run signoff/ldc.toml --release` on the same build, where
nothing may be open, ended SIGNOFF FAIL on that row alone: 30 checks passed,
`record` among them (every figure within 2% of the recorded run). The mutant row in `signoff/pending` is
a `tool:` row: mutant 8 shows only once the east BFN passes 255, which needs a
preload that no sign-off run can make (the sign-off bench may not reach inside
the design, and the command's mutant runs simulate a netlist without register
names), and the command's proofs of the equivalent mutants 3 and 7 end
undecided, with more patience too. The own checks stand in: `make bench-long`
fails on mutant 8's change made in every port, and `make mutant-proofs` proves 7 equivalent and 3
equivalent under the interface's clocks (`runs/function.rst`,
`runs/signoff.rst`). Release 1.2 was not run again as a whole: its timing with
the new constraints passed (`signoff run signoff/ldc_1_2.toml --only
parasitics,slack`), and its scan enable paths have +12.493 ns setup and
+0.173 ns hold.

| target | specification | release 1.2 | release 1.4 (release 1.3's layout) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (28 passed, open: mutants; run at dda46c3) | SIGNOFF OPEN (29 passed, open: mutants); --release: SIGNOFF FAIL (30 passed, failed: mutants) |
| throughput | one word per port per cycle (100%) | 100% | 100% |
| latency beyond the programmed delay | at most 12 cycles | 11 cycles | 11 cycles |
| setup, all modes and corners, OCV | no negative slack | +1.161 ns | +0.557 ns (func and mbist, slow) |
| hold, all modes and corners | no negative slack | +0.123 ns (fast) | +0.123 ns (fast) |
| scan enable, pin to every scan enable within one scan cycle (capture mode) | no negative slack | setup +12.493 ns, hold +0.173 ns | setup +12.491 ns (slow), hold +0.171 ns (fast) |
| outline | about 1.6:1 at 52% utilization; die at most 4.8 mm2 | 2,758.08 x 1,723.68 um (1.600:1, 4.754 mm2), 52.2% | same |
| static IR drop at the sign-off workload | 2% (1.6% at the load) | 0.564% (94.13 mW) | 0.564% (94.14 mW) |
| static IR drop at 1.25 times the MBIST and traffic loads | 2% | MBIST 0.875% VDD, 0.872% VSS; traffic 0.721%, 0.714% | MBIST 0.876% VDD, 0.872% VSS; traffic 0.721%, 0.714% |
| hold buffers | under 8% of cell area | 2.21% | 2.21% |
| scan | eight chains within one flop, lockups at clock changes, hops at most 200 um | 953 and 954 flops, longest hop 183 um | same |
| spares | about 1.5% of cell area, within about 100 um of every flop | 996 cells, 1.57%, worst 111 um (median 43) | 41 used; free ones within 111 um |
| revision (`LDC_ID`, IDCODE) | 1.2: as 1.0; 1.3 and 1.4: 4C44_0101, version 2 | 4C44_0100, 0x14C44001 | 4C44_0101, 0x24C44001 |
| global-route overflow before detailed routing | none | 5 tracks on 5 edges, each beside a free track; 0 router violations | unchanged (ECO: 0 router violations) |
| placed instances | about 33,000 (an estimate) | 45,637 without fill and macros | 45,637 |
| coverage | 90% of lines and branches | 98.50% / 98.13% | 98.50% / 98.13% |
| mutants, all modules | 26 of 30 | 25 of 30 (open) | 25 of 30 (open, `tool:` row) |
| mutants, control logic | 14 of 20 | 20 of 20 | 20 of 20 |

Release 1.4's figures are from its release runs at commit 82a5de2 (`make
signoff SIGNOFF_ARGS=--record`, then `--release` on the same build at
a2982e6, whose changes from 82a5de2 are records, the hand-off check and the
tools' notes), and, where the target is an own check, from the own checks of
the same `make signoff`; the hand-off views were checked on the same build
at commit 3dc1363, which also rewrote the integration notes' tables from it
(`runs/handoff.rst`). Release 1.2's figures are from its
release run at dda46c3 and the own checks at cb79eb9, and its scan enable
figures from `make scan-en-paths`'s script on its layout at commit 62c378e
(`runs/scan_enable.rst`). The global-route gate lets detailed routing start
with at most ten tracks over when each such edge has a free track beside it;
release 1.2's base left five at the channel A corner (`runs/routing.rst`).

## Closed and open

Closed: the specification, interface and design review; the reference model;
the RTL at 12 containers with the release package; the testbench (twelve runs,
all passing on both releases, with the release's bench defines) and the
lock-loss clear written test first (`make test-first` shows the release 1.3
checks failing on release 1.2's RTL, `runs/function.rst`); equivalence of
both releases' synthesized netlists and of the placed netlist in CI; the
routed base with spares and revision ties; the metal-only ECO with its record
(cones, spares, nets and layers, timing per corner and mode, pictures
`runs/eco_1_3.png` and `runs/eco_1_3_zoom.png`); every sign-off check but the
mutant bar, for both releases; the capture mode's timing of `scan_en`
(release 1.4, `runs/scan_enable.rst`) and the capture models' `scan_en`
arcs; the long-counter bench through BFN 255 to 256 and 4,095 to 0 on every
port; the netlist simulations on each final
netlist (scan shift, four-state reset, MBIST with planted faults, TAP with the
release's IDCODE, and the SRAM functional-pin patterns); static IR at the
MBIST and traffic loads; the integration notes (`doc/integration.rst`).

Open, as listed in `signoff/pending`: the all-modules mutant bar (25 of 30
against 26) for each release, as `tool:` rows with `make bench-long` and `make
mutant-proofs` standing in. Known gaps, each in its run record: the
revision change is made on Metal1 to Metal3 with Via1 and Via2, since the
router draws the tie pins' access afresh, not on Metal2 or Metal3 alone
(`runs/eco_1_3.rst`); the clear at saturation runs in `make bench-saturation`
(an own check of `make signoff`), not in the twelve sign-off runs, for time;
the SRAM pin patterns cannot see a stuck-at-0 on map output bits 63 to 17
(`runs/netsim.rst`); the kit's macros are black boxes to the block's DRC
(`doc/integration.rst`); release 1.3's ECO moved 2.5 um of one clock leaf's
wiring, and two routing trials did not settle whether that was needed
(`runs/eco_1_3.rst`); the layout flow still repairs the capture mode with
`scan_en` held low, as the layout was built (`flow/capture_as_built.tcl`).
`make handoff` passes on release 1.4's layout (all 26 checks,
`runs/handoff.rst`); release 1.2's views were not built.
The sign-off power check reads 94.14 mW at the workload where our own power
run reads 76.97 mW on the same layout and activity: the sign-off's timer adds
the flop Liberty's internal power tables without a `when` condition at full
weight, so it counts the clock energy of every flop that holds its value
twice (`runs/power.rst`, section Two power figures). Our own IR check takes
the MBIST load about 4 mW low (its duty model misses that a map's BIST write
and read enables are never high together); scaled, its worst drop at 1.25
times that load is about 0.91% instead of 0.876%, against 2%, and the grid
was not solved again.

The RTL freeze was reopened twice, for the map half copy across an east stop
and for the releases 1.2 and 1.3 (`runs/freeze.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/release/` holds the package of each release, and `rtl/files.f` (1.3) and `rtl/files_1_2.f` list the files in order; `design.json` and `design_1_2.json` describe the two releases |
| `tb/` | the self-checking top-level testbench, and the long-counter bench that takes it whole with the east HFN and BFN preloaded |
| `model/` | the Python reference model of the block at the pins |
| `tests/` | the reference model's tests and the netlist testbenches |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and routing hooks of the layout flow |
| `checks/` | the project's own checks of the placed and routed design |
| `mk/` | make includes of the mutant proofs, the integration tables, the test-first runs and the power analysis |
| `signoff/` | sign-off configurations (`ldc.toml` for release 1.3's layout, signed off as 1.4, `ldc_1_2.toml` for 1.2, the shared `ldc_common.toml`), the locked limits and the open items |
| `doc/` | specification, interface, design review and scan chain description |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
four programs listed in `tools/README.rst`, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, KLayout, Yosys with SBY (for `make
mutant-proofs`, which stands in for the command's undecided proofs of two
mutants), Verilator and Python 3.11 with pytest. Only SIGNOFF PASS of the
`signoff` command is signed off; where the command cannot serve, the row in
`signoff/pending` starts with `tool:` and names the own check that stands in.

The test command is

    make test

which runs the reference model's tests, `signoff run signoff/ldc.toml
--only lock,design,bench`, `make bench-long`, the long-counter bench in the
simulator (the sign-off bench may not reach inside the design to preload the
east BFN), and `make bench-defines`, which shows the bench failing on a
missing, malformed or wrong bench define. `make test-first` runs the release 1.3 testbench
on release 1.2's RTL and passes only when the bench fails on its new checks
alone, and `make bench-saturation` runs the relock run with the lock loss
clear at saturation, which the twelve sign-off runs leave out for time (see
`runs/function.rst`). CI (`.ci/run`) also runs the sign-off mutant and coverage checks, synthesis,
the layout through placement with its checks (`make placed-checks
floorplan-check early`), and proves both the synthesized netlist and the
legalized, stitched netlist of the placement equal to the RTL, with `scan_en`
held at 0 and the scan outputs left out (`make equivalence
equivalence-placed`, see `tools/README.rst`). `make signoff` rebuilds the
design to the final GDS (global routing stops the flow unless at most ten
tracks are over, each beside a free track, and an ECO stage mends the routed
database), for release 1.3 also the metal-only ECO (`make eco-1-3`) and the
release 1.3 netlist, and runs the whole sign-off of the release chosen by
`RELEASE` (1.3, release 1.3's layout signed off as 1.4, by default, or 1.2),
then `make own-checks`: layout limits, the floorplan and chain check, the
spare check, the saturation bench, the long-counter bench, the mutant proofs
on that run's mutant list, the scan enable paths (`make scan-en-paths`), the
ECO record (release 1.3), static IR at 1.25 times the MBIST and traffic
loads, the netlist simulations and the SRAM functional-pin patterns. It ends with
OWN CHECKS PASS or FAIL. Run one make at a time in a build folder: the
content stamps of two makes at once can race and start the layout again.
`make handoff` writes the
hand-off views of the final layout (GDS, abstract, a timing model for each
mode and corner, SPEF of three corners, the SDC of each mode, netlist and
scan chain file) into `build/handoff_1_3` (or `_1_2`), and checks the abstract, the models
and the chain file against the layout; see `runs/handoff.rst`. `make power`, after `make ir-mbist`, splits
the final layout's power at both IR loads by group, unit, register and macro
access, sets it beside the sign-off power check's instance table, and
estimates the power candidates (`runs/power.rst`).
