# ihp limits fanout to 8, clock nets too. The builder's own slew aim at the registers, 84 ps, lies far
# inside sign-off's 150 ps at typical. An aim of 140 ps at the slow corner, with the smallest buffer
# in the list, drew 0.25 mW less by the router's estimate with the workload's activity on one placement.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_slew 0.14
