# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![routed layout of release 2.0](runs/layout_small.png)

Release 2.0 is a new base layout for lower power, in release 1.4's outline,
pins and macro rows and with its function at the pins. Its RTL gates the clock
of every enabled register group of eight bits or more (287 gates, 7,386 flops
behind them), holds each port's twelve active map entries in registers so that
the map SRAM is read only for reloads, the copy and register reads, and keeps
every macro port's WEN and REN low while its MEN is low. Its revision is
`LDC_ID` 32'h4C44_0200 and IDCODE version 4'h3, and any revision change moves
one Via2 per bit. The design specification (section Release 2.0) and the
design review (rows R15 to R23) describe it. Releases 1.2 (the first base) and
1.3 (its metal-only ECO, signed off as 1.4) keep their RTL and layout flow
frozen in `rtl/release_1/` and `flow/` and still build from this checkout.

LDC16 is release 2.0's derivative for a hub with sixteen containers per port:
the same RTL with `N_CONTAINERS` = 16, set by its release package, with
release 2.0's function, pins, clocks, modes, register map, macros, power
measures and test structures, in an outline of its own (`LDC_ID`
32'h4C44_1600, IDCODE part number 16'h4C16, version 4'h0). The design
specification (section LDC16) and the design review (rows R24 to R30)
describe it, and `runs/ldc16.rst` how its outline was set, with a picture of
its routed layout (`runs/ldc16_layout.png`).

| target | specification or release 2.0 plan | release 2.0 | LDC16 | release 1.4 (release 1.3's layout) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--record: 29 passed; --release: 30 passed) | SIGNOFF PASS (--record: 29 passed; --release: 30 passed) | SIGNOFF OPEN (29 passed, open: mutants, `tool:` row) |
| power, sign-off check at the workload | at most 65.9 mW (70% of 1.4) | 38.66 mW | 52.42 mW (all 16 containers open; no target) | 94.14 mW |
| power, own analysis at the workload (macros counted access by access) | at most 53.9 mW (70% of 1.4) | 48.14 mW | 62.94 mW (no target) | 76.97 mW |
| power under MBIST, own analysis | reported | 82.68 mW | 84.86 mW | 101.65 mW |
| throughput | one word per port per cycle (100%) | 100% | 100% | 100% |
| latency beyond the programmed delay | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles |
| setup, all modes and corners, OCV | no negative slack | +0.813 ns (func and mbist, slow) | +0.987 ns (func and mbist, slow) | +0.557 ns |
| hold, all modes and corners | no negative slack | +0.111 ns (fast) | +0.112 ns (shift and capture, fast) | +0.123 ns |
| scan enable, pin to every scan enable and gate test enable within one scan cycle (capture mode) | no negative slack | setup +11.767 ns (slow), hold +0.232 ns (fast) | setup +13.370 ns (slow), hold +0.396 ns (fast) | setup +12.491 ns, hold +0.171 ns |
| outline and utilization | release 1.4's outline, 50 to 54% | 2,758.08 x 1,723.68 um (1.600:1, 4.754 mm2), 53.4% | own outline: 2,840.16 x 1,776.60 um (1.599:1, 5.046 mm2; at most 5.2 mm2 at 1.57 to 1.63), 52.2% | same outline, 52.2% |
| static IR drop at the sign-off workload | 2% (1.6% at the load) | 0.271% | 0.427% | 0.564% |
| static IR drop at 1.25 times the MBIST and traffic loads, own check | 2% | MBIST 0.739% VDD, 0.727% VSS; traffic 0.561%, 0.554% | MBIST 0.807% VDD, 0.777% VSS; traffic 0.794%, 0.761% | MBIST 0.888% VDD, 0.883% VSS; traffic 0.721%, 0.714% |
| hold buffers | under 8% of cell area | 3.20% | 2.92% | 2.21% |
| scan | eight chains within one flop, lockups at clock changes, hops at most 200 um | 1,074 and 1,075 flops, 8 lockups, longest hop 184 um | 1,155 and 1,156 flops, 8 lockups, longest hop 181 um | 953 and 954 flops, longest hop 183 um |
| spares | about 1.5% of cell area, every flop within 100 um | 1,266 cells, 1.55%, worst 87.7 um (median 35.6) | 1,407 cells, 1.56%, worst 85.7 um (median 34.8) | 996 cells, 1.57%, worst 111 um |
| revision change | one mask layer | Via2 alone (trial on the release build, `runs/revision.rst`) | Via2 alone (trial on the release build, `runs/revision.rst`) | Metal1 to Metal3, Via1, Via2 |
| revision (`LDC_ID`, IDCODE) | 2.0: 4C44_0200, version 3 | 4C44_0200, 0x34C44001 | 4C44_1600, 0x04C16001 | 4C44_0101, 0x24C44001 |
| global-route overflow before detailed routing | none | 0 | 0 | 5 tracks on 5 edges |
| DRC and LVS | clean | clean | clean | clean |
| placed instances | about 33,000 (an estimate) | 44,813 without fill and macros | 49,950 without fill and macros (ceiling 66,000) | 45,637 |
| coverage | 90% of lines and branches | 99.14% / 98.23% | 99.14% / 98.25% | 98.50% / 98.13% |
| mutants, all modules | 26 of 30 | 26 of 30 | 26 of 30 | 25 of 30 (open) |
| mutants, control logic | 14 of 20 | 18 of 20 | 18 of 20 | 20 of 20 |

LDC16's figures are from its release runs: a fresh clone of commit bc3d65b
with an empty build folder, `make signoff RELEASE=16 SIGNOFF_ARGS=--record`
and the own checks of the same make, then `signoff run signoff/ldc16.toml
--release` on the same build; its own power figures are from `make
power-breakdown RELEASE=16` on that build (`runs/power.rst`), and its own IR
figures from the own checks' `make ir-mbist` (`runs/ir.rst`). Release 2.0's
figures are from its release run: a fresh clone of commit
19ba7af (layout scripts of 2999d7a) with an empty build folder, `make signoff
SIGNOFF_ARGS=--record`, and, where the target is an own check, the own checks
of the same make; then `signoff run signoff/ldc_2_0.toml --release` on the same
build. The power under MBIST and the own IR drop count the macros access by
access (`runs/ir.rst`); release 1.4's own figures in the table are counted
that way too (commit 08fe6aa). Release 1.4's other figures are from its release
runs at commit 82a5de2 (see `runs/signoff.rst`).

## Status

**LDC16 is signed off: SIGNOFF PASS.** From a fresh clone of commit bc3d65b
with an empty build folder, `make signoff RELEASE=16 SIGNOFF_ARGS=--record`
ended SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record had
nothing to judge) and OWN CHECKS PASS, and `signoff run signoff/ldc16.toml
--release` on the same build ended SIGNOFF PASS (30 passed, record among
them: every figure within 2% of the recorded run). Its hand-off views were
built from that build (`runs/handoff.rst`), and `runs/signoff.rst` has
the runs.

**Release 2.0 stays signed off**, with its layout unchanged: from a fresh
clone of commit 7a0adc9 (the count-following bench, the layout scripts read
from one place), `make signoff` ended SIGNOFF PASS (30 passed) and OWN CHECKS
PASS, and its final DEF and netlist equal those of its release build byte
for byte. Releases 1.4 and 1.2 rebuild byte for byte (commit bc3d65b,
`runs/runs.rst`).

- Power: LDC16 has no power target. At the workload (all 16 containers of
  every port open) the sign-off check reads 52.42 mW and our own analysis
  62.94 mW; under MBIST 84.86 mW (`runs/power.rst`). The MBIST load sets the
  IR check: 0.807% at 1.25 times, against 2%.
- Function: the testbench follows the container count (design review R26);
  at 12 containers it gives release 2.0's recorded results. Coverage and
  mutants pass at both counts with the same survivors (`runs/function.rst`).
- CI (`.ci/run`) passed on a fresh clone of f9b6cf6 with an empty HOME in 19
  minutes; later commits change only this README.
- Open: the kit's macros are black boxes to the block's DRC
  (`doc/integration.rst`); release 1.4 and 1.2's mutant bars stay open as
  `tool:` rows; control mutant 92 (a collar's result not loaded on the MBIST
  clear) survives at both counts, and was not run against `make sim-mbist`,
  which has a run of its kind. The SRAM pin patterns still cannot see a
  stuck-at-0 on map output bits 63 to 17, but MBIST on the final netlist
  catches bits 17, 40 and 63 stuck at 0 (`runs/netsim.rst`). Our own
  equivalence job on LDC16's placement (`make equivalence-placed RELEASE=16`)
  ended inconclusive: its diagnosis lists 485 registers without a partner in
  the RTL, the split clock gates' copies among them, where it proves release
  2.0's placement. The sign-off's own equivalence and RTL checks pass on
  LDC16's final netlist.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 2.0 and LDC16, one module per file; `rtl/release/` holds the release packages that set the container count and identification, and `rtl/files.f` (release 2.0) and `rtl/files_16.f` (LDC16) list the files in order; `rtl/release_1/` holds the frozen RTL of releases 1.2 and 1.3 with their file lists |
| `design.json`, `design_16.json`, `design_1_3.json`, `design_1_2.json` | the design descriptions of release 2.0, LDC16, release 1.3 (signed off as 1.4) and 1.2, with the bench defines of each (container count, identification, lock loss clear) |
| `tb/` | the self-checking top-level testbench, which follows the container count of its bench defines, and the long-counter bench that takes it whole with the east HFN and BFN preloaded |
| `model/` | the Python reference model of the block at the pins |
| `tests/` | the reference model's tests, the netlist testbenches, the directed map bench (`tests/directed/`), the planted faults (`tests/assertions/`, `tests/directed/plants.tsv`), the benches of design review rows R22 and R23 (`tests/system/`, `tests/netlist/ldc_tap_hold_tb.sv`) and the small revision trial (`tests/revision/`) |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow_2_0/` | release 2.0's layout settings and own hooks: scan, spares, revision ties, repair, routing and the ECO stage, and LDC16's stray-flop move and clock gate split, which release 2.0 leaves off; the scripts it shares with release 1.x are read from `flow/` |
| `flow_16/` | LDC16's settings: release 2.0's, with its own outline, floorplan sizes, scan tiles, stray-flop distance and clock gate split |
| `flow/` | releases 1.2 and 1.3's layout hooks, and the layout scripts that every release shares: floorplan, pins, power grid, clock tree, global routing, final DEF and netlist, extraction, pictures, reports, IR, power and hand-off; settings with release 2.0's values as defaults let LDC16 size its floorplan |
| `checks/` | the project's own checks of the placed and routed design |
| `mk/` | make includes of the mutant proofs, the integration tables, the test-first runs, the power analysis, the revision trial, the clock gate distances and the netlist flop count |
| `signoff/` | sign-off configurations (`ldc_2_0.toml` for release 2.0, `ldc16.toml` for LDC16, `ldc.toml` for release 1.3's layout signed off as 1.4, `ldc_1_2.toml` for 1.2, the shared `ldc_common.toml`), the locked limits (`ldc.limits.toml`, `ldc16.limits.toml`) and the open items |
| `doc/` | specification, interface, design review, integration notes (`integration.rst` for release 2.0, `integration_16.rst` for LDC16) and scan chain description |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
four programs listed in `tools/README.rst`, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, KLayout, Yosys with SBY (for `make
mutant-proofs`), Verilator and Python 3.11 with pytest. Only SIGNOFF PASS of
the `signoff` command is signed off; where the command cannot serve, the row
in `signoff/pending` starts with `tool:` and names the own check that stands
in.

The test command is

    make test

which runs the reference model's tests at 12 and 16 containers, `signoff run
signoff/ldc_2_0.toml --only lock,design,bench` and the same for
`signoff/ldc16.toml` (`make bench-16`), `make bench-long` (the long-counter
bench in the simulator, since the sign-off bench may not reach inside the
design to preload the east BFN), `make bench-defines` (the bench failing on a
missing, malformed or wrong bench define, container count or part number),
`make directed` (the directed map bench at 12 and 16 containers), `make
directed-plants directed-plants-16 assertion-plants assertion-plants-16` (the
planted faults that the directed bench and the RTL's own checks must catch at
either count) and `make system-plants` (the benches of design review rows R22
and R23 failing on their planted faults). CI (`.ci/run`) also runs the sign-off
mutant and coverage checks, synthesis, the layout through placement with its
checks (`make placed-checks floorplan-check early`), and proves the
synthesized netlists of releases 2.0 and 1.3 and the legalized, stitched
netlist of the placement equal to the RTL, with `scan_en` held at 0 and the
scan outputs left out (`make equivalence equivalence-1-3
equivalence-placed`, see `tools/README.rst`).

`make signoff` rebuilds release 2.0 to the final GDS (global routing stops the
flow on any overflow, and an ECO stage mends the routed database) and runs its
whole sign-off, then `make own-checks`: layout limits, the floorplan and chain
check, the spare check, the saturation bench, the long-counter bench, the
bench defines, the mutant proofs on that run's mutant list, the scan enable
paths, static IR at 1.25 times the MBIST and traffic loads, the power
breakdown with its 53.9 mW limit, the revision trial, the flop count of the
synthesized netlist against the container count (`make netlist-flops`), the
clock gate to register distances (`make gate-distance`), the R22 and R23
benches on the final netlist and RTL (`make system-tests`), the netlist
simulations (scan, capture with the clock gates, MBIST, TAP) and the SRAM
functional-pin patterns. It ends with OWN CHECKS PASS or FAIL. `make signoff
RELEASE=16` builds and signs off LDC16 the same way, without a power limit.
`make signoff RELEASE=1.4`
(release 1.3's layout) and `RELEASE=1.2` rebuild and sign off the earlier
releases from their frozen RTL and flow. Run one make at a time in a build
folder: the content stamps of two makes at once can race and start the layout
again. `make handoff` writes the hand-off views of the final layout (GDS,
abstract, a timing model for each mode and corner, SPEF of three corners, the
SDC of each mode, netlist and scan chain file) into `build/handoff_2_0` (or
`_16`, `_1_3`, `_1_2`) and checks the abstract, the models and the chain file against
the layout (`runs/handoff.rst`). `make power`, after `make ir-mbist`, splits
the final layout's power at both IR loads by group, unit, register and macro
access and sets it beside the sign-off power check's instance table
(`runs/power.rst`). `make revision-trial` moves the revision on the final
database through the ECO stage and compares the two layouts
(`runs/revision.rst`).
