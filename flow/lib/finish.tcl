# ==============================================================================
# finish.tcl
# Fill, final views and GDS
# ==============================================================================

source $::env(FLOW_DIR)/lib/open.tcl

read_db $build_dir/eco.odb
read_constraints 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db $build_dir/final.odb.tmp
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

set lefs [concat [list $tech_lef] [kit_cell_lefs $place_vts]]
foreach macro $macros {
  lappend lefs [kit_macro_lef $macro]
}
set gds_files [kit_cell_gds $place_vts]
# A hardened block's GDS goes with the abstract that the top was built on,
# so both must come from the block's final stage.
foreach block $hard_blocks {
  set channel [open $::env(ABSTRACT_DIR)/stage.txt]
  set view_stage [string trim [read $channel]]
  close $channel
  if {$view_stage ne "final"} {
    error "finish: the $block views are from $view_stage, not from its final stage"
  }
  lappend lefs $::env(ABSTRACT_DIR)/$block.lef
  lappend gds_files $::env(FLOW_BUILD_DIR)/$block/final.gds
}

exec klayout -zz \
  -rd tech_file=$kit_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap lef $lefs {file normalize $lef}] ,] \
  -rd def_file=$build_dir/final.def \
  -rd gds_files=[join [lmap gds $gds_files {file normalize $gds}] ,] \
  -rd top=$design \
  -rd allow_empty=$gds_allow_empty \
  -rd out_file=$build_dir/final.gds \
  -r $::env(FLOW_DIR)/lib/stream.py >@ stdout 2>@ stderr

# The database is the stage's output, so it is written only once the GDS is.
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
