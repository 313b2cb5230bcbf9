include = ["signoff/dsl_master.limits.toml", "signoff/dsl_master.common.toml", "signoff/dsl_master.power.toml"]
design = "designs/dsl_master.json"
patience = 3

# the frame memory's macro
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/dsl_master/synth.v"
def = "build/dsl_master/6_final.def"
gds = "build/dsl_master/6_final.gds"

# the base keeps setup slack at the slow corner for later metal-only changes
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# release 1.4's power on the workload, the partitions' reports included; every change on this base
# carries it too
[[goal]]
figure = "power_mw"
max = 22.0
