# the compact derivative: the same RTL, bench and hardened partition as dsl_master, in a slot of at most
# 2,350 x 1,850 um
include = ["signoff/dsl_master_compact.limits.toml", "signoff/dsl_master.common.toml",
  "signoff/dsl_master_compact.power.toml"]
design = "designs/dsl_master.json"
patience = 3

# the frame memory's macro
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/dsl_master_compact/synth.v"
def = "build/dsl_master_compact/6_final.def"
gds = "build/dsl_master_compact/6_final.gds"

# the base's setup reserve, as at the 2:1 top
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# release 1.4's power goal, which every top on this base carries
[[goal]]
figure = "power_mw"
max = 22.0
