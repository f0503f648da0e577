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

| target | specification or release 2.0 plan | release 2.0 | release 1.4 (release 1.3's layout) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (--record: 29 passed; --release: 30 passed) | SIGNOFF OPEN (29 passed, open: mutants, `tool:` row) |
| power, sign-off check at the workload | at most 65.9 mW (70% of 1.4) | 38.66 mW | 94.14 mW |
| power, own analysis at the workload (macros counted access by access) | at most 53.9 mW (70% of 1.4) | 48.14 mW | 76.97 mW |
| power under MBIST, own analysis | reported | 82.68 mW | 101.65 mW |
| throughput | one word per port per cycle (100%) | 100% | 100% |
| latency beyond the programmed delay | at most 12 cycles | 11 cycles | 11 cycles |
| setup, all modes and corners, OCV | no negative slack | +0.813 ns (func and mbist, slow) | +0.557 ns |
| hold, all modes and corners | no negative slack | +0.111 ns (fast) | +0.123 ns |
| scan enable, pin to every scan enable and gate test enable within one scan cycle (capture mode) | no negative slack | setup +11.767 ns (slow), hold +0.232 ns (fast) | setup +12.491 ns, hold +0.171 ns |
| outline and utilization | release 1.4's outline, 50 to 54% | 2,758.08 x 1,723.68 um (1.600:1, 4.754 mm2), 53.4% | same outline, 52.2% |
| static IR drop at the sign-off workload | 2% (1.6% at the load) | 0.271% | 0.564% |
| static IR drop at 1.25 times the MBIST and traffic loads, own check | 2% | MBIST 0.739% VDD, 0.727% VSS; traffic 0.561%, 0.554% | MBIST 0.888% VDD, 0.883% VSS; traffic 0.721%, 0.714% |
| hold buffers | under 8% of cell area | 3.20% | 2.21% |
| scan | eight chains within one flop, lockups at clock changes, hops at most 200 um | 1,074 and 1,075 flops, 8 lockups, longest hop 184 um | 953 and 954 flops, longest hop 183 um |
| spares | about 1.5% of cell area, every flop within 100 um | 1,266 cells, 1.55%, worst 87.7 um (median 35.6) | 996 cells, 1.57%, worst 111 um |
| revision change | one mask layer | Via2 alone (trial on the release build, `runs/revision.rst`) | Metal1 to Metal3, Via1, Via2 |
| revision (`LDC_ID`, IDCODE) | 2.0: 4C44_0200, version 3 | 4C44_0200, 0x34C44001 | 4C44_0101, 0x24C44001 |
| global-route overflow before detailed routing | none | 0 | 5 tracks on 5 edges |
| DRC and LVS | clean | clean | clean |
| placed instances | about 33,000 (an estimate) | 44,813 without fill and macros | 45,637 |
| coverage | 90% of lines and branches | 99.14% / 98.23% | 98.50% / 98.13% |
| mutants, all modules | 26 of 30 | 26 of 30 | 25 of 30 (open) |
| mutants, control logic | 14 of 20 | 18 of 20 | 20 of 20 |

Release 2.0's figures are from its release run: a fresh clone of commit
19ba7af (layout scripts of 2999d7a) with an empty build folder, `make signoff
SIGNOFF_ARGS=--record`, and, where the target is an own check, the own checks
of the same make; then `signoff run signoff/ldc_2_0.toml --release` on the same
build. The power under MBIST and the own IR drop count the macros access by
access (`runs/ir.rst`); release 1.4's own figures in the table are counted
that way too (commit 08fe6aa). Release 1.4's other figures are from its release
runs at commit 82a5de2 (see `runs/signoff.rst`).

## Status

**Release 2.0 is signed off: SIGNOFF PASS.** From a fresh clone of commit
19ba7af with an empty build folder, `make signoff SIGNOFF_ARGS=--record` ended
SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record had
nothing to judge), and `signoff run signoff/ldc_2_0.toml --release` on the same
build ended SIGNOFF PASS (30 passed, record among them: every figure within
2% of the recorded run). The mutant bar passes on release 2.0's RTL (26 of
30), so release 2.0 has no pending row. `runs/signoff.rst` has both runs.

- Own checks: in that make, every own check passed but two of our own
  netlist benches, which did not yet know release 2.0's clock gates on
  `clk_reg` and its enables at rest. Both were corrected (commits 1e4e41c and
  5f739bb) and passed on the same build at 1701b08; the own checks were not
  run again as a whole. The hand-off views of the same build pass all 26
  checks (`runs/handoff.rst`).
- Power: the sign-off power check reads 38.66 mW at the workload, 59% below
  release 1.4's 94.14 mW, and our own analysis 48.14 mW, 37% below 76.97 mW.
  The two part in opposite ways: the sign-off's timer counts a held flop's
  clock energy twice, and it prices the macros from independent pin duties,
  which since WEN and REN follow MEN gives the banks 7.2 mW where counting
  each access gives 21.7 mW. Ours counts the macros access by access and is
  the figure to budget with (`runs/power.rst`).
- Releases 1.4 and 1.2 rebuild from this checkout byte for byte: a fresh
  clone of 7fe9e6b built both final DEFs and netlists equal to their release
  builds (`runs/runs.rst`); their RTL and layout scripts have not changed
  since.
- CI (`.ci/run`) passed on a fresh clone of f3c8438 with an empty HOME in
  16 minutes.
- Open: the SRAM pin patterns cannot see a stuck-at-0 on map output bits 63
  to 17 (`runs/netsim.rst`); the kit's macros are black boxes to the block's
  DRC (`doc/integration.rst`); a core reset inside an MBIST run is covered by
  a scratch simulation only (design review, R23); release 1.4 and 1.2's mutant
  bars stay open as `tool:` rows.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | release 2.0's SystemVerilog RTL, one module per file; `rtl/release/` holds its package and `rtl/files.f` lists the files in order; `rtl/release_1/` holds the frozen RTL of releases 1.2 and 1.3 with their file lists |
| `design.json`, `design_1_3.json`, `design_1_2.json` | the design descriptions of releases 2.0, 1.3 (signed off as 1.4) and 1.2, with the bench defines of each |
| `tb/` | the self-checking top-level testbench (locked), and the long-counter bench that takes it whole with the east HFN and BFN preloaded |
| `model/` | the Python reference model of the block at the pins |
| `tests/` | the reference model's tests, the netlist testbenches, the directed map bench (`tests/directed/`), the planted faults (`tests/assertions/`, `tests/directed/plants.tsv`) and the small revision trial (`tests/revision/`) |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow_2_0/` | release 2.0's layout hooks and settings: floorplan, pins, power grid, scan, spares, revision ties, clock tree, repair, routing and the ECO stage |
| `flow/` | releases 1.2 and 1.3's layout hooks (frozen), and the layout scripts that every release shares: final DEF and netlist, extraction, pictures, reports, IR, power and hand-off |
| `checks/` | the project's own checks of the placed and routed design |
| `mk/` | make includes of the mutant proofs, the integration tables, the test-first runs, the power analysis and the revision trial |
| `signoff/` | sign-off configurations (`ldc_2_0.toml` for release 2.0, `ldc.toml` for release 1.3's layout signed off as 1.4, `ldc_1_2.toml` for 1.2, the shared `ldc_common.toml`), the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes and scan chain description |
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

which runs the reference model's tests, `signoff run signoff/ldc_2_0.toml
--only lock,design,bench`, `make bench-long` (the long-counter bench in the
simulator, since the sign-off bench may not reach inside the design to preload
the east BFN), `make bench-defines` (the bench failing on a missing, malformed
or wrong bench define), `make directed` (the directed map bench) and `make
directed-plants assertion-plants` (the planted faults that the directed bench
and the RTL's own checks must catch). CI (`.ci/run`) also runs the sign-off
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
breakdown with its 53.9 mW limit, the revision trial, the netlist simulations
(scan, capture with the clock gates, MBIST, TAP) and the SRAM functional-pin
patterns. It ends with OWN CHECKS PASS or FAIL. `make signoff RELEASE=1.4`
(release 1.3's layout) and `RELEASE=1.2` rebuild and sign off the earlier
releases from their frozen RTL and flow. Run one make at a time in a build
folder: the content stamps of two makes at once can race and start the layout
again. `make handoff` writes the hand-off views of the final layout (GDS,
abstract, a timing model for each mode and corner, SPEF of three corners, the
SDC of each mode, netlist and scan chain file) into `build/handoff_2_0` (or
`_1_3`, `_1_2`) and checks the abstract, the models and the chain file against
the layout (`runs/handoff.rst`). `make power`, after `make ir-mbist`, splits
the final layout's power at both IR loads by group, unit, register and macro
access and sets it beside the sign-off power check's instance table
(`runs/power.rst`). `make revision-trial` moves the revision on the final
database through the ECO stage and compares the two layouts
(`runs/revision.rst`).
