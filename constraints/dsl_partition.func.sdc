# clock
set period 6.666
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode
# scan_en is 0 here; the layout flow releases it so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets: 60% of the period outside the partition, 0 at least
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $period}]
proc budget {direction ports} {
  global outside budget
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0.0 $ports
}

# reset and scan
# rst_core_n is released by the top's synchroniser on clk_core, so recovery is timed like data
budget input [get_ports {rst_core_n scan_en scan_in[*]}]
budget output [get_ports {scan_out[*]}]

# write port
budget input [get_ports wr_ready]
budget output [get_ports {wr_valid wr_addr[*] wr_mask[*] wr_data[*]}]

# time base
budget input [get_ports {tb_sync tb_time[*]}]

# register bus
budget input [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*]}]
budget output [get_ports {reg_rdata[*]}]

# safety
budget output [get_ports {fault[*]}]

# encoders
budget output [get_ports {enc_tx[*] enc_tx_en[*]}]
# enc_rx is asynchronous and goes straight into its synchroniser: only the wire to the first stage is bounded.
# The zero input delay only gives the port a clock, so that it counts as constrained.
set_input_delay -clock clk_core 0.0 [get_ports {enc_rx[*]}]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {enc_rx[*]}]
set_false_path -hold -from [get_ports {enc_rx[*]}]
