# ==============================================================================
# floorplan.tcl
# Netlist to floorplan with scan flops, taps and grid
# ==============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_verilog $build_dir/synth.v
link_design $design
read_constraints

# The outline is sized with the scan flops in place.
scan_swap_flops scan_en

source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

global_connect
report_design_area
save_stage floorplan
