# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![routed layout](runs/layout_small.png)

Release 1.1 is commit e141076. Its layout is that of release 1.0 (route-21
with the ECO stage's one port-buffer fix, here called the release layout),
which `make signoff` rebuilt byte for byte from an empty build folder; 1.1
adds exact closing checks to the testbench, the hand-off models of every
mode, the tap currents and the chain-file check. **Sign-off status: not
signed off.** Every check of the whole sign-off run passes but one, the
all-modules mutant bar: 25 of 30 mutants are caught against a bar of 26. Its
row in `signoff/pending` lists the five survivors and why no test at the
pins can see any of them; the command's own proofs left four undecided and
refuted the fifth. The verdict of `make signoff` is therefore SIGNOFF OPEN,
and the release configuration (`--release`, which allows no open row) reads
SIGNOFF FAIL on that bar alone. This is the third attempt at that bar (runs/function.rst).
Every own check of `make signoff` passes. `runs/signoff.rst` records both
release runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one word per port per cycle (100%) | 100% | release run, bench workload, e141076 |
| latency beyond the programmed delay | at most 12 cycles | 11 cycles | release run, bench workload, e141076 |
| setup, all modes and corners, OCV | no negative slack | +0.850 ns worst (func and mbist, slow) | release run, sign-off slack, e141076 |
| hold, all modes and corners | no negative slack | +0.114 ns worst (fast) | release run, sign-off slack, e141076 |
| outline | about 1.6:1 at 52% utilization; die at most 4.8 mm2 | die 2,758.08 x 1,723.68 um (1.600:1, 4.754 mm2), utilization 51.9% | release run, sign-off, e141076 |
| static IR drop per rail at 1.25 times the higher load | 2% (1.6% at the load) | MBIST load (the higher) at 1.25 times: VDD 0.882%, VSS 0.878%; traffic load at 1.25 times: VDD 0.721%, VSS 0.717% | release run, `make ir-mbist`, e141076 |
| static IR drop at the sign-off workload | 2% (1.6% at the load) | 0.551% on VDD at the load (93.3 mW, traffic window) | release run, sign-off ir and power, e141076 |
| hold buffers | under 8% of cell area | 1.99% of cell area | release run, layout limits, e141076 |
| macro clock advance, slow corner | about 1.0 ns (0.8 to 1.4) | 1.078 to 1.234 ns; 0.410 to 0.466 ns at fast | release run, layout limits, e141076 |
| scan | eight chains within one flop, lockups at clock changes, other hops at most 200 um | 953 and 954 flops, 6 lockups, longest hop 190 um | release run, floorplan and chain check, e141076 |
| global-route overflow before detailed routing | none | 0 tracks | release run, flow, e141076 |
| placed instances | about 33,000 (an estimate) | 44,999 without fill and macros | release run, sign-off, e141076 (see the specification's Sizing) |
| mutants, all modules | 26 of 30 | 25 of 30 (open) | release run, sign-off mutants, e141076 |
| mutants, control logic | 14 of 20 | 20 of 20 | release run, sign-off mutants, e141076 |

## Closed and open

Closed: the specification, interface and design review; the reference model;
the RTL at 12 containers; the testbench (twelve runs, all passing, coverage
98.49% of lines and 98.11% of branches in the release run); equivalence of the synthesized and
of the placed netlist in CI; the reshaped floorplan with zero global-route
overflow; the routed layout with zero router violations and an ECO stage;
every sign-off check but the mutant bar; exact checks of the cycles at which
containers close at MBIST entry, an east stop and a lock loss; the netlist simulations on the
final netlist (scan shift, four-state reset, MBIST with planted faults, TAP,
and the SRAM functional-pin patterns with six planted stuck pins); static IR
at the MBIST load with each supply tap's current; the hand-off views (`make
handoff`) with their checks; the integration notes (`doc/integration.rst`).

Open, as listed in `signoff/pending`: the all-modules mutant bar (25 of 30
against 26). Known gaps, each in its run record: the SRAM pin patterns
cannot see a stuck-at-0 on map output bits 63 to 17, which the RTL writes as
0 (`runs/netsim.rst`); no mode times `scan_en` between shift and capture,
since each holds it by case analysis (`doc/integration.rst`); the kit's macros are black boxes to the block's DRC
(`doc/integration.rst`).

The RTL freeze was reopened once, for the map half copy across an east stop
(`runs/freeze.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the block at the pins |
| `tests/` | the reference model's tests and the netlist testbenches |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | floorplan, pins, power grid, scan, clock tree, repair and routing hooks of the layout flow |
| `checks/` | the project's own checks of the placed and routed design |
| `mk/` | make includes of the mutant proofs and the integration tables |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and scan chain description |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
four programs listed in `tools/README.rst`, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, KLayout, Yosys with SBY (for `make
mutant-proofs`, the record of why two mutants survive), Verilator and Python 3.11 with pytest. Only SIGNOFF PASS of the
`signoff` command is signed off; where the command cannot serve, the row in
`signoff/pending` starts with `tool:` and names the own check that stands in.

The test command is

    make test

which runs the reference model's tests and `signoff run signoff/ldc.toml
--only lock,design,bench`. `make test-first` runs the release 1.3 testbench
on release 1.2's RTL and passes only when the bench fails on its new checks
alone, and `make bench-saturation` runs the relock run with the lock loss
clear at saturation, which the twelve sign-off runs leave out for time (see
`runs/function.rst`). CI (`.ci/run`) also runs the sign-off mutant and coverage checks, synthesis,
the layout through placement with its checks (`make placed-checks
floorplan-check early`), and proves both the synthesized netlist and the
legalized, stitched netlist of the placement equal to the RTL, with `scan_en`
held at 0 and the scan outputs left out (`make equivalence
equivalence-placed`, see `tools/README.rst`). `make signoff` rebuilds the
design to the final GDS (global routing stops the flow on any overflow, and an
ECO stage mends the routed database) and runs the whole sign-off, then the
project's own checks of the final layout: layout limits, the floorplan and
chain check, static IR at 1.25 times the MBIST and traffic
loads, the netlist simulations and the SRAM functional-pin patterns. It ends
with OWN CHECKS PASS or FAIL. `make handoff` writes the
hand-off views of the final layout (GDS, abstract, a timing model for each
mode and corner, SPEF of three corners, the SDC of each mode, netlist and
scan chain file) into `build/handoff`, and checks the abstract, the models
and the chain file against the layout; see `runs/handoff.rst`.
