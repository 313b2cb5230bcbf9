include = ["signoff/dsl_master.limits.toml", "signoff/dsl_master.common.toml", "build/dsl_master_count_clear/frozen.toml"]
name = "dsl_master-count_clear"
design = "designs/dsl_master_count_clear.json"
patience = 3

# the ECO's layout, and the synthesis of the patched RTL that it is compared with
[files]
synth = "build/dsl_master_count_clear/synth.v"
def = "build/dsl_master_count_clear/6_final.def"
gds = "build/dsl_master_count_clear/6_final.gds"

# Release 1.0's final layout, which make rebuilds from the release's scripts, is the start. Its only
# exceptions are the released cells that the ECO leaves unloaded and removes, which the included
# frozen.toml lists from the ECO's own record, with their reason.
[frozen]
start = "build/dsl_master/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own goals: a patch of the size that the change needs, no released cell moved or resized,
# touched nets within a twentieth of the top's, at least half of release 1.0's setup margin at sign-off
# (+0.412 ns) and the hold margin at the fast corner that the SRAMs' inputs need.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.1
