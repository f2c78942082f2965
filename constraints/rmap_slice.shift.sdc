# ==============================================================================
# rmap_slice.shift.sdc
# Slice constraints, scan shift mode
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# Scan shift runs at 100 MHz
set core_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop shifts along its chain
set_case_analysis 1 [get_ports scan_en]

# test_mode reaches no logic in the slice, so it needs no case analysis here.

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM view is typical only, so its cell delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, clk_core
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# In shift every port has 40% of the clock period
set outside [expr {0.4 * $core_period}]

# Command port, west
set command_inputs  [get_ports {cmd_valid cmd_op* cmd_tag* cmd_page* cmd_pasid* cmd_mask* cmd_global
                                cmd_owner* cmd_kind cmd_struct* cmd_field* slice_id* err_inject*}]
set command_outputs [get_ports cmd_ready]

set_input_delay  {*}$core_edge -max $outside $command_inputs
set_input_delay  {*}$core_edge -min 0        $command_inputs
set_output_delay {*}$core_edge -max $outside $command_outputs
set_output_delay {*}$core_edge -min 0        $command_outputs

# Results, records and error counts, east
set record_inputs  [get_ports dep_ready]
set record_outputs [get_ports {res_* dep_valid dep_data* err_corrected* err_uncorrectable*}]

set_input_delay  {*}$core_edge -max $outside $record_inputs
set_input_delay  {*}$core_edge -min 0        $record_inputs
set_output_delay {*}$core_edge -max $outside $record_outputs
set_output_delay {*}$core_edge -min 0        $record_outputs

# Reset and test, south
set test_inputs  [get_ports {rst_core_n scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

set_input_delay  {*}$core_edge -max $outside $test_inputs
set_input_delay  {*}$core_edge -min 0        $test_inputs
set_output_delay {*}$core_edge -max $outside $test_outputs
set_output_delay {*}$core_edge -min 0        $test_outputs
