# modes
[[mode]]
name = "func"
sdc = ["constraints/dsl_master.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsl_master.shift.sdc"]

# the hardened partition, which every top instantiates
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

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ are performed alike, so htrans[1] alone decides"

# crossings
[[crossing]]
scheme = "other"
from = ["enc_rx"]
reason = "receive data from the RS-485 receivers, asynchronous to clk_core; each line goes straight to its partition's pin, and the synchroniser behind it is checked in the partition's own run"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request", "u_north.u_bridge_core.acknowledge"]
reason = "the bridge's four-phase request and acknowledge levels, each through a sync_cell in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.stretched_n", "u_reset_fabric.stretched_n"]
reason = "each domain's own reset, passed to the other domain through a sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "the reset ports assert asynchronously and are released through each domain's reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.held_addr", "u_bridge_fabric.held_write", "u_bridge_fabric.held_size", "u_bridge_fabric.held_wdata"]
reason = "held while the request level is up; the core side copies them once its synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_north.u_bridge_core.result"]
reason = "held from before the acknowledge level rises until the next access; the fabric side takes it once its synchronised acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
