# clocks
# both clocks run at the tester's 25 MHz while the chains shift
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode
# test_mode and scan_en are held high, so every scan flop takes SCD and the reset ports reach the
# flops past their synchronisers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {cl_req_ready cl_rsp_valid cl_rsp_data[*] cl_fault[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]
set_load 0.025 [get_ports {enc_tx[*] enc_tx_en[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# scan ports
# each chain's ports get 40% of the shift period outside; chain 3 holds the clk_fabric flops
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 16.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric_outside -max 16.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[3]}]

# functional ports
# they carry no data while the chains shift and only need a bound, a quarter of the period
set core_inputs [get_ports {cl_req_valid cl_req_axis[*] cl_req_age[*] sync_strobe}]
set core_outputs [get_ports {cl_req_ready cl_rsp_valid cl_rsp_data[*] cl_fault[*] enc_tx[*] enc_tx_en[*]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 10.0 $bus_inputs
set_input_delay {*}$fabric_outside -min 0.0 $bus_inputs
set_output_delay {*}$fabric_outside -max 10.0 $bus_outputs
set_output_delay {*}$fabric_outside -min 0.0 $bus_outputs

# test controls
# both are static within a mode, and the delay only gives them a start where they are left free
set_input_delay -clock clk_core 0.0 [get_ports {test_mode scan_en}]

# asynchronous inputs
# enc_rx goes straight into the partitions' synchronisers and the reset ports act on the flops
# directly here, so these ports have no clock to time against. The zero delay only gives them a
# start, counted from the clock's edge rather than the registers' mean arrival. The bound is the
# crossing limit, and hold does not apply.
set_input_delay -clock clk_core 0.0 [get_ports {enc_rx[*] rst_core_n}]
set_input_delay -clock clk_fabric 0.0 [get_ports rst_fabric_n]
set asynchronous_inputs [get_ports {enc_rx[*] rst_core_n rst_fabric_n}]
set_max_delay 6.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# clock domain crossings
# the two clocks stay asynchronous in shift, and no chain mixes them; the bridge's paths between them
# keep the functional bound
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
