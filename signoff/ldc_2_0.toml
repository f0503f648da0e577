# Release 2.0: a new base with clock gating, map entries held in registers and macro enables low at rest.
name = "ldc_2_0"
include = ["signoff/ldc.limits.toml", "signoff/ldc_common.toml"]
# About 45,000 instances and twelve macros: the mutant proofs need more than the default time-out.
patience = 5
design = "design.json"

[files]
synth = "build/synth_2_0/ldc_top.v"
def = "$def"
gds = "build/flow_2_0/results/final.gds"

[vars]
mbist_sdc = "constraints/ldc_mbist.sdc"
def = "build/flow_2_0/results/final.def"
# The block is well over 10,000 cells, so its DRC runs the kit's main rules as a release does.
[decks]
extra_rules = false

# POWER GOAL
# Release 2.0 must draw at most 70% of release 1.4's 94.14 mW at the sign-off workload (the sign-off
# power check's own figure of release 1.4, runs/power.rst).
[[goal]]
figure = "power_mw"
max = 65.9

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.core_engaged"]
reason = "the core's busy level into clk_reg through two flops, which the register port waits on after a register port reset"
