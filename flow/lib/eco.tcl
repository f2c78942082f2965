# ==============================================================================
# eco.tcl
# Engineering changes on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/route.odb
read_constraints 1

source $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl

save_stage eco
