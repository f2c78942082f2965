# ==============================================================================
# clock.tcl
# Top clock trees from clk_core and clk_reg
# ==============================================================================

# The slices' clock pins and the memories' gates sit on the builder's macro
# tree, whose insertion delay is balanced against the slices' internal
# latency from their timing views.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

set_propagated_clock [all_clocks]
