name,figure,value
dsl_master,bench_cl_latency,6
dsl_master,bench_cl_records_per_cycle,1
dsl_master,bench_longest_wait,3
dsl_master,cell_area_um2,450448
dsl_master,core_area_um2,4.6427e+06
dsl_master,die_area_um2,4.77782e+06
dsl_master,die_aspect,1.97953
dsl_master,excepted_endpoints,1630
dsl_master,exceptions,16
dsl_master,hold_slack_ns,0.107259
dsl_master,max_delays_ns,6
dsl_master,period_ns,6.666
dsl_master,power_mw,14.1961
dsl_master,setup_slack_ns,0.765089
dsl_master,synth_cells,10578
dsl_master,timed_endpoints,22610
dsl_master,wire_length_um,3.83886e+06
dsl_master-sync_falling,bench_cl_latency,6
dsl_master-sync_falling,bench_cl_records_per_cycle,1
dsl_master-sync_falling,bench_longest_wait,3
dsl_master-sync_falling,cell_area_um2,457818
dsl_master-sync_falling,core_area_um2,4.6427e+06
dsl_master-sync_falling,die_area_um2,4.77782e+06
dsl_master-sync_falling,die_aspect,1.97953
dsl_master-sync_falling,excepted_endpoints,1636
dsl_master-sync_falling,exceptions,16
dsl_master-sync_falling,hold_slack_ns,0.101775
dsl_master-sync_falling,max_delays_ns,6
dsl_master-sync_falling,period_ns,6.666
dsl_master-sync_falling,power_mw,24.4835
dsl_master-sync_falling,setup_slack_ns,0.667145
dsl_master-sync_falling,synth_cells,10497
dsl_master-sync_falling,timed_endpoints,22588
dsl_master-sync_falling,wire_length_um,3.89444e+06
dsl_master_compact,bench_cl_latency,6
dsl_master_compact,bench_cl_records_per_cycle,1
dsl_master_compact,bench_longest_wait,3
dsl_master_compact,cell_area_um2,457436
dsl_master_compact,core_area_um2,4.07607e+06
dsl_master_compact,die_area_um2,4.21527e+06
dsl_master_compact,excepted_endpoints,1630
dsl_master_compact,exceptions,16
dsl_master_compact,hold_slack_ns,0.107702
dsl_master_compact,max_delays_ns,6
dsl_master_compact,period_ns,6.666
dsl_master_compact,power_mw,14.717
dsl_master_compact,setup_slack_ns,0.565573
dsl_master_compact,synth_cells,10578
dsl_master_compact,timed_endpoints,22610
dsl_master_compact,wire_length_um,3.37342e+06
dsl_master_x64,bench_cl_latency,6
dsl_master_x64,bench_cl_records_per_cycle,1
dsl_master_x64,bench_longest_wait,3
dsl_master_x64,cell_area_um2,447725
dsl_master_x64,core_area_um2,3.80675e+06
dsl_master_x64,die_area_um2,3.9431e+06
dsl_master_x64,excepted_endpoints,1582
dsl_master_x64,exceptions,16
dsl_master_x64,hold_slack_ns,0.09677
dsl_master_x64,max_delays_ns,6
dsl_master_x64,period_ns,6.666
dsl_master_x64,power_mw,13.6552
dsl_master_x64,setup_slack_ns,0.487444
dsl_master_x64,synth_cells,10199
dsl_master_x64,timed_endpoints,22002
dsl_master_x64,wire_length_um,3.05836e+06
dsl_partition,bench_cl_latency,6
dsl_partition,bench_cl_records_per_cycle,1
dsl_partition,bench_longest_wait,3
dsl_partition,cell_area_um2,243529
dsl_partition,core_area_um2,321163
dsl_partition,die_area_um2,330054
dsl_partition,die_aspect,1.4977
dsl_partition,excepted_endpoints,16
dsl_partition,exceptions,6
dsl_partition,hold_slack_ns,0.104083
dsl_partition,max_delays_ns,6
dsl_partition,period_ns,6.666
dsl_partition,power_mw,2.01859
dsl_partition,setup_slack_ns,0.752507
dsl_partition,synth_cells,8990
dsl_partition,timed_endpoints,12976
dsl_partition,wire_length_um,587020
