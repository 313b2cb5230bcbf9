# scratch change outside the release, the derivative's farthest group's flops joined to prove the kept leaf
include = ["signoff/dsl_master_compact.limits.toml", "signoff/dsl_master.common.toml",
  "signoff/dsl_master_compact.power.toml"]
name = "dsl_master_compact-spare_join"
design = "designs/dsl_master.json"
patience = 3

# the frame memory's macro
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# change's layout, top's synthesis
[files]
synth = "build/dsl_master_compact/synth.v"
def = "build/dsl_master_compact_spare_join/6_final.def"
gds = "build/dsl_master_compact_spare_join/6_final.gds"

# The derivative's routed top is the start. A metal-only change keeps every cell where it was, and the
# pins, outline and clock tree, but for the two flops that this change joins to the tree.
[frozen]
start = "build/dsl_master_compact/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_pair3a_12", "spare_pair3a_13"]
reason = "spare_pair3a_12 and spare_pair3a_13 are both spare flops of pair3a, the group whose kept leaf lies farthest from it, and the change moves their clock pins from the group's tie-low nets to that leaf (clknet_leaf_6_clknet_tap_column3) to show that a metal-only change can clock them"

# no cell added, removed, moved or resized, and no more nets rerouted than the change touches (the
# leaf and the two tie nets)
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

[[goal]]
figure = "nets_rerouted"
max = 3

# the base's setup reserve kept
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# release 1.4's power goal, which every top on this base carries
[[goal]]
figure = "power_mw"
max = 22.0
