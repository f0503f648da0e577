# Release 1.5: an ECO revision of release 1.4's database (release 1.3's layout) that mends the east stop,
# the east start and the register port reset, from release 1.3's frozen RTL with the patch in eco/.
name = "ldc_1_5"
include = ["signoff/ldc.limits.toml", "signoff/ldc_common.toml"]
# About 45,000 instances and twelve macros: the proofs of mutants 3 and 7 ended on the default time-out.
patience = 5
design = "design_1_5.json"

[files]
synth = "build/synth_1_5/ldc_top.v"
def = "$def"
gds = "build/flow/release_1_5/results/final.gds"

[vars]
mbist_sdc = "constraints/ldc_mbist.sdc"
def = "build/flow/release_1_5/results/final.def"

# The patch changes wiring alone: every cell of release 1.4, fill included, keeps its master and place,
# and the pins, their order and the outline stay. The clock tree keeps its cells and places, and gains
# the spare flops that the patch clocks.
[frozen]
start = "build/flow/results/ihp-sg13g2/ldc/eco_1_3/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# The six spare flops that the patch uses join the clock tree as new sinks of existing leaves.
except = ["spare_14_8_extra0_8_sdfrbpq_1", "spare_15_8_extra0_8_sdfrbpq_1", "spare_15_9_extra0_8_sdfrbpq_1",
          "spare_16_8_extra0_8_sdfrbpq_1", "spare_16_9_extra0_8_sdfrbpq_1", "spare_17_9_extra0_8_sdfrbpq_1"]
reason = "release 1.5 is a metal-only ECO of release 1.4, whose base masks stay; the spare flops that it clocks are new sinks of the tree's leaves"
# REVISION TARGETS
# The revision is a change of metal alone: no cell of release 1.4 is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The block is well over 10,000 cells, so its DRC runs the kit's main rules as a release does.
[decks]
extra_rules = false

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.core_engaged"]
reason = "the core's busy level into clk_reg through two flops, which the register port waits on after a register port reset"
