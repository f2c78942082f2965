# ==============================================================================
# drt.tcl
# Detailed routing
# ==============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/grt.odb
read_constraints 1

set_routing_layers -signal $route_bottom-$route_top -clock $clock_bottom-$route_top
detailed_route \
  -output_drc $build_dir/reports/drt_violations.rpt \
  -save_guide_updates \
  -verbose 1

check_antennas
save_stage route
