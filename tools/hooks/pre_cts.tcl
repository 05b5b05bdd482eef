# Clock tree options for laypnr

# Bound the skew, which the tree builder would otherwise spend on timing up
# to a tenth of the period, because port registers must stay within 500 ps of
# the mean arrival. CTS_ARGS replaces the flow's own options, so the cluster
# size and buffer distance for the fanout limit of 8 are repeated here.
set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -max_skew 0.15]
