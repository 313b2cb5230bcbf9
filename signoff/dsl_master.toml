include = "signoff/dsl_master.limits.toml"
design = "designs/dsl_master.json"
patience = 3

[files]
synth = "build/dsl_master/synth.v"
def = "build/dsl_master/6_final.def"
gds = "build/dsl_master/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dsl_master.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsl_master.shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dsl_partition"
lef = "build/dsl_partition/dsl_partition.lef"
gds = "build/dsl_partition/6_final.gds"
lib = { slow = "build/dsl_partition/dsl_partition_slow.lib", typical = "build/dsl_partition/dsl_partition_typ.lib", fast = "build/dsl_partition/dsl_partition_fast.lib" }
report = "build/signoff/dsl_partition/report.json"

# ports that the specification gives no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["enc_tx", "enc_tx_en"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 25

[[timing.port]]
name = ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "test_mode", "scan_en", "enc_rx"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["enc_rx"]
reason = "receive data from the RS-485 receivers, asynchronous to clk_core"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload +seed=1"
