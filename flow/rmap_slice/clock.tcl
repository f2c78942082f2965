# ==============================================================================
# clock.tcl
# Slice clock tree from clk_core
# ==============================================================================

# The builder's insertion delay is kept, since it balances the registers
# behind each clock gate against the free ones and the memories' gates
# against both.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

set_propagated_clock [all_clocks]
