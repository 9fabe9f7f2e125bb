# one tree from the clk pin, leaves of at most 8 flops for the fanout limit of 8
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -distance_between_buffers $CTS_BUF_DISTANCE -max_skew $CTS_MAX_SKEW
