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

# A view of the block is written with one corner loaded (CORNER), since with
# several the fast view takes the slow clock-to-output. The cells' Liberty is
# read first, so that the SDC is taken in their ps and fF.
set corners {SS FF}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_cell_libs $corner $place_vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [kit_macro_corner_lib $macro $corner]
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(ABSTRACT_DIR)/${block}_$corner.lib
  }
}

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# After the tree the SDC is read with clock_tree_built set, so that its port
# budgets count from the mean arrival at the port registers.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# SLVT is offered to setup repair only, so that it lands where timing needs it.
proc restrict_cells {allow_slvt} {
  unset_dont_use [get_lib_cells *]
  foreach pattern $::place_dont_use {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  if {!$allow_slvt} {
    set_dont_use [get_lib_cells -quiet $::slvt_cells]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}
