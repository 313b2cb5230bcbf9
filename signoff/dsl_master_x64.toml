# the 256x64 derivative: the same function and hardened partition as dsl_master, with the frame memory in
# eight 256x64 SRAMs, in a slot of at most 2,200 x 1,850 um
include = ["signoff/dsl_master_x64.limits.toml", "signoff/dsl_master.common.toml",
  "signoff/dsl_master_x64.power.toml"]
design = "designs/dsl_master_x64.json"
patience = 3

# the frame memory's macro
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/dsl_master_x64/synth.v"
def = "build/dsl_master_x64/6_final.def"
gds = "build/dsl_master_x64/6_final.gds"

# the base's setup reserve, as at the other tops
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# release 1.4's power goal, which every top on this base carries
[[goal]]
figure = "power_mw"
max = 22.0
