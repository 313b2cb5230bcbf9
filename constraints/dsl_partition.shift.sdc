# clock
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# scan_en is held at 1 for the whole of a shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets: 60% of the period outside the partition, 0 at least
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $period}]
set synchronous [get_ports {rst_core_n scan_en scan_in[*] wr_ready tb_sync tb_time[*] reg_sel reg_write
                             reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max $budget $synchronous
set_input_delay {*}$outside -min 0.0 $synchronous
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# encoders
# enc_rx is asynchronous and goes straight into its synchroniser: only the wire to the first stage is bounded.
# The zero input delay only gives the port a clock, so that it counts as constrained.
set_input_delay -clock clk_core 0.0 [get_ports {enc_rx[*]}]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {enc_rx[*]}]
set_false_path -hold -from [get_ports {enc_rx[*]}]
