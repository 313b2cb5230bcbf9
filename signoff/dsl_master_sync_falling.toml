include = ["signoff/dsl_master.limits.toml", "signoff/dsl_master.common.toml"]
name = "dsl_master-sync_falling"
design = "designs/dsl_master_sync_falling.json"
patience = 3

# the change's layout, and the synthesis of the patched RTL that it is compared with
[files]
synth = "build/dsl_master_sync_falling/synth.v"
def = "build/dsl_master_sync_falling/6_final.def"
gds = "build/dsl_master_sync_falling/6_final.gds"

# Release 1.2's routed top, which make rebuilds from the release's scripts, is the start. A metal-only
# change keeps every cell where it was, and the pins, outline and clock tree.
[frozen]
start = "build/dsl_master/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

# no cell added, removed, moved or resized; no more nets rerouted than the change touches (the
# specification's count); the base's setup reserve kept, and hold met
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
max = 22

[[goal]]
figure = "setup_slack_ns"
min = 0.3

[[goal]]
figure = "hold_slack_ns"
min = 0.0
