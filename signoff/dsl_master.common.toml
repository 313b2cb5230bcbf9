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

[power]
workload = "test=workload,seed=1"
# the top is fed at both ends of each TopMetal2 strap, 1.2 um inside the core's west and east edges
# (x 28.8 and 3046.56 um), where the chip's own TopMetal2 straps join it
sources.VDD = [
  ["TopMetal2", 30.0, 58.96], ["TopMetal2", 3045.36, 58.96],
  ["TopMetal2", 30.0, 134.56], ["TopMetal2", 3045.36, 134.56],
  ["TopMetal2", 30.0, 210.16], ["TopMetal2", 3045.36, 210.16],
  ["TopMetal2", 30.0, 285.76], ["TopMetal2", 3045.36, 285.76],
  ["TopMetal2", 30.0, 361.36], ["TopMetal2", 3045.36, 361.36],
  ["TopMetal2", 30.0, 436.96], ["TopMetal2", 3045.36, 436.96],
  ["TopMetal2", 30.0, 512.56], ["TopMetal2", 3045.36, 512.56],
  ["TopMetal2", 30.0, 588.16], ["TopMetal2", 3045.36, 588.16],
  ["TopMetal2", 30.0, 663.76], ["TopMetal2", 3045.36, 663.76],
  ["TopMetal2", 30.0, 739.36], ["TopMetal2", 3045.36, 739.36],
  ["TopMetal2", 30.0, 814.96], ["TopMetal2", 3045.36, 814.96],
  ["TopMetal2", 30.0, 890.56], ["TopMetal2", 3045.36, 890.56],
  ["TopMetal2", 30.0, 966.16], ["TopMetal2", 3045.36, 966.16],
  ["TopMetal2", 30.0, 1041.76], ["TopMetal2", 3045.36, 1041.76],
  ["TopMetal2", 30.0, 1117.36], ["TopMetal2", 3045.36, 1117.36],
  ["TopMetal2", 30.0, 1192.96], ["TopMetal2", 3045.36, 1192.96],
  ["TopMetal2", 30.0, 1268.56], ["TopMetal2", 3045.36, 1268.56],
  ["TopMetal2", 30.0, 1344.16], ["TopMetal2", 3045.36, 1344.16],
  ["TopMetal2", 30.0, 1419.76], ["TopMetal2", 3045.36, 1419.76],
  ["TopMetal2", 30.0, 1495.36], ["TopMetal2", 3045.36, 1495.36]
]
sources.VSS = [
  ["TopMetal2", 30.0, 21.16], ["TopMetal2", 3045.36, 21.16],
  ["TopMetal2", 30.0, 96.76], ["TopMetal2", 3045.36, 96.76],
  ["TopMetal2", 30.0, 172.36], ["TopMetal2", 3045.36, 172.36],
  ["TopMetal2", 30.0, 247.96], ["TopMetal2", 3045.36, 247.96],
  ["TopMetal2", 30.0, 323.56], ["TopMetal2", 3045.36, 323.56],
  ["TopMetal2", 30.0, 399.16], ["TopMetal2", 3045.36, 399.16],
  ["TopMetal2", 30.0, 474.76], ["TopMetal2", 3045.36, 474.76],
  ["TopMetal2", 30.0, 550.36], ["TopMetal2", 3045.36, 550.36],
  ["TopMetal2", 30.0, 625.96], ["TopMetal2", 3045.36, 625.96],
  ["TopMetal2", 30.0, 701.56], ["TopMetal2", 3045.36, 701.56],
  ["TopMetal2", 30.0, 777.16], ["TopMetal2", 3045.36, 777.16],
  ["TopMetal2", 30.0, 852.76], ["TopMetal2", 3045.36, 852.76],
  ["TopMetal2", 30.0, 928.36], ["TopMetal2", 3045.36, 928.36],
  ["TopMetal2", 30.0, 1003.96], ["TopMetal2", 3045.36, 1003.96],
  ["TopMetal2", 30.0, 1079.56], ["TopMetal2", 3045.36, 1079.56],
  ["TopMetal2", 30.0, 1155.16], ["TopMetal2", 3045.36, 1155.16],
  ["TopMetal2", 30.0, 1230.76], ["TopMetal2", 3045.36, 1230.76],
  ["TopMetal2", 30.0, 1306.36], ["TopMetal2", 3045.36, 1306.36],
  ["TopMetal2", 30.0, 1381.96], ["TopMetal2", 3045.36, 1381.96],
  ["TopMetal2", 30.0, 1457.56], ["TopMetal2", 3045.36, 1457.56],
  ["TopMetal2", 30.0, 1533.16], ["TopMetal2", 3045.36, 1533.16]
]
