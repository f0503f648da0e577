# LDC16: the derivative with sixteen containers per port, from release 2.0's RTL and layout scripts, in
# an outline of its own.
name = "ldc16"
include = ["signoff/ldc16.limits.toml", "signoff/ldc_common.toml"]
# About 48,000 instances and twelve macros: the mutant proofs need more than the default time-out.
patience = 5
design = "design_16.json"

[files]
synth = "build/synth_16/ldc_top.v"
def = "$def"
gds = "build/flow_16/results/final.gds"

[vars]
mbist_sdc = "constraints/ldc_mbist.sdc"
def = "build/flow_16/results/final.def"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.core_engaged"]
reason = "the core's busy level into clk_reg through two flops, which the register port waits on after a register port reset"
