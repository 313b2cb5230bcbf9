source flow/dsl_master/sram_clocks_off.tcl

# tree
# IHP's Liberty limits fanout to 8, clock nets too; the partitions' clock pins carry their internal
# insertion delay, which the tree balances against the top's registers. The slew aim and the small
# buffer are the partition's, for the same reason.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_slew 0.14

source flow/dsl_master/sram_clocks_on.tcl
