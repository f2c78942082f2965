# ==============================================================================
# rmap_top.shift.sdc
# Top-level constraints, scan shift mode
# ==============================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 100 MHz
set core_period     10000
set register_period 10000

create_clock -name clk_core -period $core_period     [get_ports clk_core]
create_clock -name clk_reg  -period $register_period [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_reg}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every flop shifts along its chain
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the synchronized resets inactive throughout shift
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their cell delays carry twice the derate
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk_core]
set register_edge [at_mean_arrival clk_reg]

# ------------------------------------------------------------------------------
# clk_core ports
# ------------------------------------------------------------------------------

# In shift every port has 40% of its clock period
set core_budget [expr {0.4 * $core_period}]

# PCIe request and completion links, west
set pcie_inputs  [get_ports {pcie_req_valid pcie_req_data* pcie_req_last pcie_cpl_ready}]
set pcie_outputs [get_ports {pcie_req_ready pcie_cpl_valid pcie_cpl_data*}]

set_input_delay  {*}$core_edge -max $core_budget $pcie_inputs
set_input_delay  {*}$core_edge -min 0            $pcie_inputs
set_output_delay {*}$core_edge -max $core_budget $pcie_outputs
set_output_delay {*}$core_edge -min 0            $pcie_outputs

# Owner record and command links, east
set owner_inputs  [get_ports {own0_rec_ready own1_rec_ready own2_rec_ready own_ins_valid own_ins_data*}]
set owner_outputs [get_ports {own0_rec_valid own0_rec_data* own1_rec_valid own1_rec_data*
                              own2_rec_valid own2_rec_data* own_ins_ready}]

set_input_delay  {*}$core_edge -max $core_budget $owner_inputs
set_input_delay  {*}$core_edge -min 0            $owner_inputs
set_output_delay {*}$core_edge -max $core_budget $owner_outputs
set_output_delay {*}$core_edge -min 0            $owner_outputs

# Scan chains 0 to 7 and the test controls, south
set core_scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_edge -max $core_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0            $core_scan_inputs
set_output_delay {*}$core_edge -max $core_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0            $core_scan_outputs

# ------------------------------------------------------------------------------
# clk_reg ports
# ------------------------------------------------------------------------------

# Register port, south
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]

set_input_delay  {*}$register_edge -max 4000 $register_inputs
set_input_delay  {*}$register_edge -min 0    $register_inputs
set_output_delay {*}$register_edge -max 4000 $register_outputs
set_output_delay {*}$register_edge -min 0    $register_outputs

# Scan chain 8, south
set register_scan_budget [expr {0.4 * $register_period}]

set_input_delay  {*}$register_edge -max $register_scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$register_edge -min 0                     [get_ports {scan_in[8]}]
set_output_delay {*}$register_edge -max $register_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$register_edge -min 0                     [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------

set crossing_bound 1111

# The clocks stay asynchronous in shift. Every crossing ends on a two-flop
# synchronizer or on a register that loads only after one, so its setup keeps
# the functional bound of 1111 ps without clock latency and its hold is not
# checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Raw resets
# ------------------------------------------------------------------------------

set raw_resets [get_ports {rst_core_n rst_reg_n}]

# The raw resets are asynchronous and enter only the reset synchronizers, so
# they keep the functional bound of 1111 ps instead of an input delay.
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets

# Hold has no meaning for an asynchronous input
set_false_path -hold -from $raw_resets
