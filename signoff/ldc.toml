# Release 1.3: the metal-only ECO of release 1.2, with release 1.3's frozen RTL.
include = ["signoff/ldc.limits.toml", "signoff/ldc_common.toml"]
# About 45,000 instances and twelve macros: the proofs of mutants 3 and 7 ended on the default time-out.
patience = 5
design = "design_1_3.json"

[files]
synth = "build/synth_1_3/ldc_top.v"
def = "$def"
gds = "build/flow/release_1_3/results/final.gds"

[vars]
# The mbist mode of these releases holds the MBIST enable at 1, as they were signed off.
mbist_sdc = "constraints/release_1/ldc_mbist.sdc"
def = "build/flow/release_1_3/results/final.def"

# The patch changes wiring alone: every cell of release 1.2, fill included, keeps its master and place,
# and the pins, their order and the outline stay.
[frozen]
start = "build/flow/results/ihp-sg13g2/ldc/eco/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.3 is a metal-only ECO of release 1.2, whose base masks stay"
