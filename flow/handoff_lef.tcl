# Every layer in use is blocked over the whole die, so the top routes nothing across the block below
# TopMetal2 and joins the supply only on the TopMetal1 feed points.
read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
