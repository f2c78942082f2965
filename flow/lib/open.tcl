# ==============================================================================
# open.tcl
# Technology, corners and settings for every stage
# ==============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [kit_cell_lefs $place_vts] {
  read_lef $lef
}
foreach macro $macros {
  read_lef [kit_macro_lef $macro]
}
foreach block $hard_blocks {
  read_lef $::env(ABSTRACT_DIR)/$block.lef
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The cells' Liberty is read first, so that the SDC is taken in their ps and fF.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [kit_cell_libs $corner $place_vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [kit_macro_lib $macro]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(ABSTRACT_DIR)/${block}_$corner.lib
  }
}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc restrict_cells {} {
  foreach pattern $::place_dont_use {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}
