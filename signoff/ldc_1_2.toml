# Release 1.2: the base with spare cells and the revision ties, at the revision of release 1.0.
# A name of its own keeps its recorded figures apart from release 1.3's.
name = "ldc_1_2"
include = ["signoff/ldc.limits.toml", "signoff/ldc_common.toml"]
# About 45,000 instances and twelve macros: the proofs of mutants 3 and 7 ended on the default time-out.
patience = 5
design = "design_1_2.json"

[files]
synth = "build/synth/ldc_top.v"
def = "$def"
gds = "build/flow/results/final.gds"

[vars]
# The mbist mode of these releases holds the MBIST enable at 1, as they were signed off.
mbist_sdc = "constraints/release_1/ldc_mbist.sdc"
def = "build/flow/results/final.def"
