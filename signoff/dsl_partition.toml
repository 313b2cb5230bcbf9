include = "signoff/dsl_partition.limits.toml"
design = "designs/dsl_partition.json"

[files]
synth = "build/dsl_partition/synth.v"
def = "build/dsl_partition/6_final.def"
gds = "build/dsl_partition/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dsl_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsl_partition.shift.sdc"]

# the frame memory's SRAMs stand in the bench around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# partition budgets: 60% of the period outside the partition
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
         "reg_wdata[30]", "reg_wdata[31]"]
reason = "channel registers are at most 24 bits wide, and the bus carries 32 for the top's registers"

[[crossing]]
scheme = "synchroniser"
from = ["enc_rx"]
reason = "receive data from the RS-485 receiver, asynchronous to clk_core"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the base keeps setup slack at the slow corner for later metal-only changes
[[goal]]
figure = "setup_slack_ns"
min = 0.3
