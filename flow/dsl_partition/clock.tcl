# ihp limits fanout to 8, clock nets too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8}
