# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![routed layout of release 2.0](runs/layout_small.png)

Release 2.0 is the current base layout, built for lower power in release
1.4's outline and pins (design specification, section Release 2.0). LDC16 is
its derivative with sixteen containers per port, the same RTL in an outline
of its own (section LDC16, picture in `runs/ldc16_layout.png`). Releases 1.2
and 1.3 (signed off as 1.4) keep their frozen RTL and flow in `rtl/release_1/`
and `flow/`, and still build byte for byte; their figures are in
`runs/signoff.rst`. Release 1.5 is a metal-only ECO of release 1.4 that mends
four defects of its RTL (section Release 1.5 below).

| target | specification or release 2.0 plan | release 2.0 | LDC16 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| power, sign-off check at the workload | at most 65.9 mW (70% of 1.4) | 37.91 mW | 52.72 mW (no target) |
| power, own analysis at the workload | at most 53.9 mW (70% of 1.4) | 47.36 mW | 63.21 mW (no target) |
| power under MBIST, own analysis | reported | 81.35 mW | 85.25 mW |
| throughput, latency beyond the programmed delay | 100%, at most 12 cycles | 100%, 11 cycles | 100%, 11 cycles |
| setup, all four modes and three corners, OCV | no negative slack | +0.607 ns | +0.523 ns |
| MBIST enable at speed (worst setup through it, mbist mode) | no negative slack | +0.607 ns | +0.523 ns |
| hold, all modes and corners | no negative slack | +0.122 ns | +0.090 ns |
| scan enable within one scan cycle (capture mode) | no negative slack | +14.204 / +0.144 ns | +12.198 / +0.257 ns |
| outline, utilization | 1.4's outline, 50 to 54% | 2,758.08 x 1,723.68 um, 53.7% | 2,840.16 x 1,776.60 um (5.046 mm2, 1.599:1), 52.4% |
| static IR drop, sign-off at the workload | 1.6% | 0.281% | 0.359% |
| static IR drop at 1.25 times MBIST, own check | 2% | 0.746% | 0.777% |
| hold buffers | under 8% of cell area | 4.03% | 3.15% |
| scan | 8 chains within one flop, hops at most 200 um | 1,075/1,076, 187 um | 1,156/1,157, 181 um |
| spares | about 1.5%, every flop within 100 um | 1.54%, 86.6 um | 1.56%, 83.6 um |
| clock gate to register, own check | own limit 1,200 um, LDC16 400 um | 838.0 um (limit 1,200) | 110.2 um (limit 400) |
| revision change | one mask layer | Via2 alone | Via2 alone |
| `LDC_ID`, IDCODE | 4C44_0200, version 3 | 4C44_0200, 0x34C44001 | 4C44_1600, 0x04C16001 |
| global-route overflow, DRC, LVS | none, clean | 0, clean | 0, clean |
| placed instances | about 33,000 (an estimate) | 45,582 | 50,555 |
| coverage, lines and branches | 90% | 99.15% / 98.43% | 99.15% / 98.44% |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

Release 2.0's figures are from its new layout (built at commit 0ac437a, the
same byte for byte when built again at 276ff59): `make signoff
SIGNOFF_ARGS=--record` at 8883912, its own checks at 8e95d77 and `signoff run
signoff/ldc_2_0.toml --release` at ddf6b39 on that build. LDC16's are from its
new layout (built at 276ff59, the same byte for byte from a fresh clone of
9e26fcd): `make signoff RELEASE=16 SIGNOFF_ARGS=--record` with its own checks
at 276ff59, and `signoff run signoff/ldc16.toml --release` at f98d2bd on that
build. `runs/signoff.rst` has the runs and the source of each figure.

## Release 1.5

Release 1.5 is a metal-only ECO of release 1.4's layout that mends four
defects of release 1.3's RTL: the false K28.5 in the last basic frame before
an east stop, the east start on a strobe that is already high, and the two
register port reset cases (`doc/interface.rst`, Releases). Release 1.3's RTL
and scripts stay frozen. The RTL change is `eco/release_1_5.patch`, which
make applies to a copy, and the layout change is planned on release 1.4's
netlist and made on its database by `flow/eco_1_5.tcl` (design specification,
section Release 1.5; `runs/eco_1_5.rst`). `make signoff RELEASE=1.5` builds
release 1.2, release 1.4's ECO of it and then release 1.5's, and signs off
`signoff/ldc_1_5.toml`, which has the same limits and a `[frozen]` table
against release 1.4.

| target | specification or frozen table | release 1.5 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS |
| layout change | metal only | 0 cells added, removed, moved or resized; 27 spare cells used, 102 nets routed again |
| setup, all four modes and three corners, OCV | no negative slack | +0.204 ns (MBIST enable, now timed free; func +0.562 ns) |
| hold, all modes and corners | no negative slack | +0.112 ns |
| clock slew at register clock pins, typical corner | at most 150 ps (sign-off) | 138.7 ps |
| throughput, latency beyond the programmed delay | 100%, at most 12 cycles | 100%, 11 cycles |
| static IR drop, sign-off at the workload | 1.6% | 0.564% |
| static IR drop at 1.25 times MBIST, own check | 2% | 0.888% |
| hold buffers | under 8% of cell area | 2.21% |
| power, sign-off check at the workload | reported | 94.19 mW (release 1.4: 94.14 mW) |
| utilization | release 1.4's layout | 52.2% |
| scan | 8 chains within one flop, hops at most 200 um | release 1.4's chains, 953/954, 183 um; the six new flops are off the chains |
| spares | about 1.5% | 68 of 996 in use after releases 1.3 and 1.5; every flop within 114.1 um of a free spare |
| `LDC_ID`, IDCODE | new revision | 4C44_0102, 0x44C44001 |
| DRC, LVS, router violations | clean | clean, 0 |
| coverage, lines and branches | 90% | 98.51% / 98.36% |
| mutants, all modules and control | 85%, 70% (sign-off bars) | 26 of 30, 100% |

The figures are from `make signoff RELEASE=1.5 SIGNOFF_ARGS=--record` in a
fresh clone of b445813 and `signoff run signoff/ldc_1_5.toml --release` at
abeded6, with the revision's own targets (no cell added, removed, moved or
resized), on a second fresh build of b445813 with the same final DEF and
netlist, and `make own-checks RELEASE=1.5` at 7a26bb8 on that build
(`runs/signoff.rst`, section Release 1.5).

## Status

- **Release 2.0 and LDC16 are signed off again on new layouts** with the
  repairs below: SIGNOFF PASS from the recording and the release run of each,
  and OWN CHECKS PASS. LDC16's clock gates are now split after the scan chain
  stitching, so every register lies within 110.2 um of its gate.
- Repaired in the RTL of both: a stop no longer sends a false K28.5 when a
  basic frame other than 0 starts at the east pins in its last cycles; an
  enable with a newly selected source whose strobe is high waits for its next
  rising edge; after `rst_reg_n` the register port waits until the core has
  finished an access that it had already taken, so that access no longer
  answers the next one, and the held request is no longer cleared while the
  core takes it (`doc/interface.rst`, Resets). The bench's new tests
  `east_edges` and `reg_withdraw`, and planted faults that put each cause
  back, show them (`runs/function.rst`).
- The `mbist` mode now leaves the MBIST enable free, so its paths to the
  macro enables are timed at 8.138 ns; in both layouts they are the worst
  setup paths of the block (`runs/timing.rst`).
- The hand-off views and the integration notes' tables were written again
  from builds equal to the signed-off layouts (`runs/handoff.rst`).
- **Release 1.5 is signed off**: the four repairs on release 1.4's layout in
  metal alone, SIGNOFF PASS from the recording run and the release run, and
  OWN CHECKS PASS. `make release-1-5-tests` (in `make test`) shows each
  repair failing on release 1.3's RTL and on a plant, and passing on release
  1.5 (`runs/function.rst`).
- Releases 1.4 and 1.2 keep their frozen RTL, flow and `mbist` mode, and
  still carry these four defects (`doc/interface.rst`, Releases); release 1.5
  is the revision of the 1.x line that has the repairs. Releases 1.4 and 1.2
  rebuild byte for byte (at commit 9e26fcd, and again in fresh clones of
  b445813, where release 1.5's build starts from them).
- No script or patch of an earlier ECO or metal change is left outside the
  build: release 1.3's ECO (`flow/eco_functional.tcl`) is the base of release
  1.5, and every ECO script in the tree runs in `make signoff` of its
  release.
- CI (`.ci/run`) passed on fresh clones with an empty HOME: at 7a26bb8 in
  1,275 s (21 minutes), beside release 1.5's sign-off runs, at 04515e0 in
  1,213 s, and at 0d3304d, with release 1.5's targets and this README's
  figures, in 1,050 s.
- Open: the kit's macros are black boxes to the block's DRC
  (`doc/integration.rst`); releases 1.4 and 1.2's mutant bars stay open as
  `tool:` rows in `signoff/pending`, with our proofs and the long-counter
  bench standing in; the sign-off's own mutant runs still count survivors 90
  and 92, above its bars (`runs/function.rst`); release 1.5's six new flops
  are on no scan chain, so scan test does not reach them or the spare gates
  around them (`doc/scan_chains.rst`).

## Tests and tools

The test command is

    make test

It runs the reference model's tests, the sign-off bench at 12 and 16
containers (`signoff run ... --only lock,design,bench`), the long-counter
bench, the bench-define checks, the directed map bench and every planted
fault that the benches must catch. CI (`.ci/run`) adds the sign-off's mutant
and coverage checks, synthesis, the layout through placement and our
equivalence proofs. `make signoff` builds a release from RTL to GDS, runs
the whole sign-off and then our own checks; the list of targets and checks is
in `tools/README.rst`, section Make targets.

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS is signed off. Where it cannot serve, the row in
`signoff/pending` starts with `tool:` and names our check that stands in. It
also needs the four programs in `tools/README.rst`, OpenROAD-flow-scripts
with the ihp-sg13g2 platform, OpenROAD, KLayout, Yosys with SBY, Verilator
and Python 3.11 with pytest.

- `doc/`: specification, interface, design review, integration notes.
- `runs/`: run records (`runs/runs.rst` lists them) and the layout pictures.
- `tools/README.rst`: the tools, their versions, which runs each step, and
  the make targets.
- `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/`, `flow_2_0/`,
  `flow_16/`, `checks/`, `mk/`, `signoff/`: RTL, testbench, reference model,
  other benches, SDC, layout scripts and settings, own checks, make includes
  and sign-off configurations.
