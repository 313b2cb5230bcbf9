include = ["signoff/dsl_master.limits.toml", "signoff/dsl_master.common.toml", "build/dsl_master_count_clear/frozen.toml"]
name = "dsl_master-count_clear"
design = "designs/dsl_master_count_clear.json"
patience = 3

# the ECO's layout, and the synthesis of the patched RTL that it is compared with
[files]
synth = "build/dsl_master_count_clear/synth.v"
def = "build/dsl_master_count_clear/6_final.def"
gds = "build/dsl_master_count_clear/6_final.gds"

[frozen]
start = "build/dsl_master/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
