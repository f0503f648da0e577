# Pieris-LDC

Pieris-LDC is the CPRI link delay and ring calibration engine of a four-port
radio hub. It measures each link's round trip, writes every port's receive
stream into a two-bank delay buffer, reads each antenna-carrier container back
at its own delay with 1/64-sample linear interpolation, and drives four east
streams aligned to the ring's common timing. It is one flat block in IHP
SG13G2 at 122.88 MHz with twelve SRAM macros, scan, MBIST and an IEEE 1149.1
TAP.

![placed layout](runs/layout.png)

The design is not signed off. The table gives the targets of the
specification against what the runs measured so far.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 100% (one word per port per cycle) | see runs/ | bench workload |
| latency beyond the programmed delay | at most 12 cycles | see runs/ | bench workload |
| setup, slow corner with OCV, all modes | no negative slack | placed (ideal clocks): see runs/ | runs/placement.rst |
| hold, slow and fast, all modes | no negative slack | open: clock tree not built yet | |
| static IR drop per rail, at 1.25 times the load | 2% (1.6% at the load) | estimate at the floorplan: see runs/ | runs/placement.rst |
| hold buffers | under 8% of cell area | not measured yet | |
| utilization | 52% | see runs/ | runs/placement.rst |
| instances | about 33,000 placed | see runs/sizing.rst | runs/sizing.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the block at the pins |
| `tests/` | the reference model's tests; `tests/cases/` holds the project's own test inputs |
| `constraints/` | SDC by mode: `func`, `mbist`, `shift`, `capture` |
| `flow/` | floorplan, pins, power grid, scan and placement hooks of the layout flow |
| `checks/` | the project's own checks of the placed design |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; see `tools/README.rst` |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off, the
four programs listed in `tools/README.rst`, OpenROAD-flow-scripts with the
ihp-sg13g2 platform, KLayout, Verilator and Python 3.11 with pytest.

The test command is

    make test

which runs the reference model's tests and `signoff run signoff/ldc.toml
--only lock,design,bench`. `make synth`, `make equivalence`, `make place`,
`make floorplan-check` and `make early` take the design through global
placement and check it, as CI does (`.ci/run`).
