# ==============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ==============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/place.odb
read_constraints
restrict_cells 0

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

read_constraints 1
estimate_parasitics -placement
repair_clock_nets
repair_design

restrict_cells 1
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
restrict_cells 0
repair_timing -hold -hold_margin $hold_margin_ps -allow_setup_violations

detailed_placement
check_placement -verbose

# Tree and repair buffers join the supply nets
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/cts_hold.txt
set summary_stage cts
source $::env(FLOW_DIR)/lib/report_place.tcl

save_stage cts
