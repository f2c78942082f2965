# ==============================================================================
# synth.tcl
# Yosys synthesis to the ASAP7 cells
# ==============================================================================

yosys -import

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set out_dir $::env(BUILD_DIR)
file mkdir $out_dir/reports

# ------------------------------------------------------------------------------
# Cells and black boxes
# ------------------------------------------------------------------------------

set map_libs [kit_cell_libs SS $synth_vts]
foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_lib $macro]
}

# Hardened blocks are read as their port lists.
foreach file $::env(BLACKBOX_FILES) {
  read_verilog -sv -lib $file
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
hierarchy -check -top $design

# The clock gates are instantiated by hand and must survive flattening.
setattr -set keep 1 rmap_icg/t:ICG*

synth -top $design -flatten -noabc

# Registers are named after the signal they hold, before mapping gives
# them numbers.
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Every flop becomes DFFHQN, which the floorplan swaps for its SDFH twin.
dfflibmap -liberty [lindex [kit_cell_libs SS [lindex $synth_vts 0]] end] {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec -noattr $out_dir/synth.v
