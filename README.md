# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![routed layout](runs/layout.png)

**The design is not signed off.** The whole sign-off run on the routed
layout (route-4) passed 28 checks, DRC and LVS among them; the mutant bar is
open and the record check has no recorded row yet, both listed in
`signoff/pending` with the other open items. The table gives the specification's targets against the
figures measured so far; the last column names the run (see `runs/`) and the
commit it was made from.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | one word per port per cycle (100%) | 100% | bench workload, d658576 |
| latency beyond the programmed delay | at most 12 cycles | 11 cycles | bench workload, d658576 |
| setup, slow corner with OCV, all modes | no negative slack | +0.333 ns worst, all four modes and corners | sign-off on route-4, 6807470 |
| hold, slow and fast, all modes | no negative slack | +0.100 ns worst, all four modes and corners | sign-off on route-4, 6807470 |
| static IR drop per rail, 1.25 times the load | 2% (1.6% at the load) | 0.52% at the workload (83.1 mW, at the load); at 1.25 times the MBIST load (102.0 mW) 0.917% VDD, 0.898% VSS, and the traffic load (81.2 mW) 0.752% VDD, 0.746% VSS | sign-off ir on route-4, 6807470; `make ir-mbist` on the reference layout, 1c3210c, runs/ir.rst |
| hold buffers | under 8% of cell area | 1.23% | route-4 final report |
| utilization | 52% | 51.7% | sign-off placement on route-4, 6807470 |
| scan hops | at most 200 um but through a lockup | 188 um | floorplan check on route-4 |
| placed instances | about 33,000 | 43,322 without fill | route-4 (see runs/sizing.rst) |

Route-4 was built with the flow of commit 9a0e087 and signed off with the
configuration of 6807470.

The outline is a die of 2,675.52 x 1,776.60 um with a core of 2,624.64 x
1,640.52 um (4.306 mm2), derived in the specification's Floorplan section.

## Closed and open

Closed: the specification, interface and design review; the reference model;
the RTL at 12 containers; the testbench (eleven runs, all passing, coverage
97.96% of lines and 97.47% of branches); equivalence of the synthesized
netlist; placement within the floorplan; the routed layout with zero router
violations; LVS, antennas, the power grid, IR drop, gate-level simulation and
timing in every mode, crossings, electrical, clock, DRC and LVS checks of the
whole sign-off run on route-4; the netlist simulations on its routed netlist.

The RTL is frozen (runs/freeze.rst).

Open, each listed in `signoff/pending` with its figure: the all-modules mutant
bar (22 of 30 against 26), the record row, and Metal2 spacing where the banks
of rows 1 and 2 abut (inside the macros for sign-off, real for a chip-level
DRC). Also open, in `runs/routing.rst`: a global-route overflow of about
2,900 tracks ahead of detailed routing, which detailed routing clears. `runs/` records what was
run and what each run decided.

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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and scan chain description |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
four programs listed in `tools/README.rst`, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, OpenROAD, KLayout, Verilator and Python 3.11 with pytest.

The test command is

    make test

which runs the reference model's tests and `signoff run signoff/ldc.toml
--only lock,design,bench`. CI (`.ci/run`) also runs the mutants, synthesis,
the layout through placement with its checks (`make placed-checks
floorplan-check early`), and proves both the synthesized netlist and the
legalized, stitched netlist of the placement equal to the RTL, with `scan_en`
held at 0 and the scan outputs left out (`make equivalence
equivalence-placed`, see `tools/README.rst`). `make signoff` rebuilds the
design to the final GDS and runs the whole sign-off, then the project's own
checks of the final layout and the netlist simulations. `make handoff` writes the
hand-off views of the final layout (GDS, abstract, timing models and SPEF of
three corners, the SDC of each mode, netlist and scan chain file) into
`build/handoff` and checks the abstract and the models against the layout;
see `runs/handoff.rst`.
