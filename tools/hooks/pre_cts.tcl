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

# Leaf buffers of the derivative
# Behind each of tse_mac2's clock gates the tree puts a leaf buffer of its
# own, so its leaves are sg13g2_buf_2, which drive eight registers within
# the clock slew limit for less area than the tree's smallest buffer.
if {[info exists ::env(TSE_LEAF_BUFFER)] && $::env(TSE_LEAF_BUFFER) ne ""} {
  lappend ::env(CTS_ARGS) -sink_clustering_buffer $::env(TSE_LEAF_BUFFER)
}
