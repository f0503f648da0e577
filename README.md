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
`runs/signoff.rst`.

| target | specification or release 2.0 plan | release 2.0 | LDC16 |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| power, sign-off check at the workload | at most 65.9 mW (70% of 1.4) | 38.66 mW | 52.42 mW (no target) |
| power, own analysis at the workload | at most 53.9 mW (70% of 1.4) | 48.14 mW | 62.94 mW (no target) |
| power under MBIST, own analysis | reported | 82.68 mW | 84.86 mW |
| throughput, latency beyond the programmed delay | 100%, at most 12 cycles | 100%, 11 cycles | 100%, 11 cycles |
| setup, all modes and corners, OCV | no negative slack | +0.813 ns | +0.987 ns |
| hold, all modes and corners | no negative slack | +0.111 ns | +0.112 ns |
| scan enable within one scan cycle (capture mode) | no negative slack | +11.767 / +0.232 ns | +13.370 / +0.396 ns |
| outline, utilization | 1.4's outline, 50 to 54% | 2,758.08 x 1,723.68 um, 53.4% | 2,840.16 x 1,776.60 um (5.046 mm2, 1.599:1), 52.2% |
| static IR drop, sign-off at the workload | 1.6% | 0.271% | 0.427% |
| static IR drop at 1.25 times MBIST, own check | 2% | 0.739% | 0.807% |
| hold buffers | under 8% of cell area | 3.20% | 2.92% |
| scan | 8 chains within one flop, hops at most 200 um | 1,074/1,075, 184 um | 1,155/1,156, 181 um |
| spares | about 1.5%, every flop within 100 um | 1.55%, 87.7 um | 1.56%, 85.7 um |
| revision change | one mask layer | Via2 alone | Via2 alone |
| `LDC_ID`, IDCODE | 4C44_0200, version 3 | 4C44_0200, 0x34C44001 | 4C44_1600, 0x04C16001 |
| global-route overflow, DRC, LVS | none, clean | 0, clean | 0, clean |
| placed instances | about 33,000 (an estimate) | 44,813 | 49,950 |
| coverage, lines and branches | 90% | 99.14% / 98.23% | 99.14% / 98.25% |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

Every figure is from the release runs at commit 906fa86: for each release, a
fresh clone with an empty build folder, `make signoff SIGNOFF_ARGS=--record`
(`RELEASE=16` for LDC16) with its own checks, then `signoff run CONFIG
--release` on the same build. `runs/signoff.rst` has the runs and the source
of each figure.

## Status

- **Release 2.0 and LDC16 are signed off at commit 906fa86**: SIGNOFF PASS
  from both runs of each, and OWN CHECKS PASS. Their final DEFs and netlists
  equal those of their release builds byte for byte, and releases 1.4 and
  1.2 rebuild byte for byte.
- The control draw's two survivors, at both counts: mutant 92 (a collar's
  result not loaded on the MBIST clear) is caught by the MBIST netlist bench,
  which now fails every macro and then expects each collar cleared (`make
  test` and CI); mutant 90 (a receive timestamp also taken while unlocked)
  is proved to change no output that is read (`make mutant-proofs`, commit
  bd82205, run on the release runs' mutant lists; `runs/function.rst`).
- Our proof of LDC16's placement against the RTL passes: the split clock
  gates' copies are folded into their gates first (`tools/README.rst`).
- CI (`.ci/run`, now with the MBIST clear plant at both counts) passed on
  fresh clones with an empty HOME: at 906fa86 in 22 minutes beside the two
  sign-off runs, and at 9fc28b0, after the proof of mutant 90, in 19
  minutes; later commits change records and this README only.
- Open: the kit's macros are black boxes to the block's DRC
  (`doc/integration.rst`); releases 1.4 and 1.2's mutant bars stay open as
  `tool:` rows in `signoff/pending`, with our proofs and the long-counter
  bench standing in; the sign-off's own mutant runs still count survivors 90
  and 92 (its bench has no memory fault, and its proof of 90 does not
  settle), above its bars. The proof of 90 came after the release runs, so
  their own checks proved mutant 27 alone.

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
