# scratch change outside the release, farthest group's flops joined to prove the kept leaf
include = ["signoff/dsl_master.limits.toml", "signoff/dsl_master.common.toml", "signoff/dsl_master.power.toml"]
name = "dsl_master-spare_join"
design = "designs/dsl_master.json"
patience = 3

# change's layout, top's synthesis
[files]
synth = "build/dsl_master/synth.v"
def = "build/dsl_master_spare_join/6_final.def"
gds = "build/dsl_master_spare_join/6_final.gds"

# the base's setup reserve kept
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# release 1.4's power goal, which every change on this base carries
[[goal]]
figure = "power_mw"
max = 22.0
