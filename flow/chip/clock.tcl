# One tree from the clk pad to the partition's pin, the SRAMs and the top's
# registers, leaves of at most 8 sinks for the fanout limit of 8. The builder
# starts the partition's pin ahead by the clock-tree insertion of its Liberty
# view, so that its registers land among the top's. It places its own buffers:
# a fixed distance of 900 um sent the tree north and back for the sinks beside
# the pad, and 300 um made it 33 levels deep.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -max_skew $CTS_MAX_SKEW
