# ==============================================================================
# setup.tcl
# Implementation settings of rmap_top
# ==============================================================================

set design       rmap_top
set macros       {fakeram7_64x256 fakeram_256x128}
set hard_blocks  {rmap_slice}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_vts         {LVT RVT}
set synth_period_ps   1111
set synth_driver      BUFx2_ASAP7_75t_L
set synth_load_ff     3.9
set synth_buffer      {BUFx2_ASAP7_75t_L A Y}
set synth_tie_high    {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low     {TIELOx1_ASAP7_75t_L L}
set synth_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set die_aspect        2.0
set core_margin       1.08
# place_macro snaps each slice to the track grid, which can widen a channel
# by up to half a row (0.135 um), so the channel is drawn below the 12 um limit.
set slice_channel     11.85
set north_gap         4.0
set south_strip       8.0
set macro_halo        1.0
set queue_gap         10.0
# Largest share of a channel's sites that the global placer may fill, in
# percent (floorplan.tcl)
set channel_density   10

# Column and row of each slice in the array, from the south-west corner
set slice_cells {
  u_slice0  {0 0}
  u_slice1  {0 1}
  u_slice2  {1 1}
  u_slice3  {1 0}
}

set pin_sides {
  left    {pcie_*}
  right   {own*}
  bottom  {reg_* scan_* test_mode clk_core clk_reg rst_core_n rst_reg_n}
}
set pin_layer_h       M4
set pin_layer_v       M5

set pdn_m5_width      0.12
set pdn_m5_spacing    0.072
set pdn_m5_pitch      5.4
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      5.4
# With M7 at 0.544 um every 10.8 um and M8 and M9 at 1.6 um every 10.8 um,
# the top dropped 4.22% on VDD at the bump sites (run T13). Rebuilt on that
# routed top, M8 and M9 at the widest legal strap with wide-metal spacing and
# M7 at twice the landings on the slices' M6 pins, with the bumps in four rows
# a rail, gave 1.57% on VDD and under 1.5% on VSS (experiment IR).
set pdn_m7_width      0.416
set pdn_m7_spacing    0.192
set pdn_m7_pitch      5.4
set pdn_m8_width      2.0
set pdn_m8_spacing    1.0
set pdn_m8_pitch      6.0
set pdn_m9_width      2.0
set pdn_m9_spacing    1.0
set pdn_m9_pitch      6.0

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_vts         {LVT RVT SLVT}
set place_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set slvt_cells        *_ASAP7_75t_SL
set place_density     0.62
set memory_gate_cell  ICGx4_ASAP7_75t_L
set slvt_limit        0.32
# One tie cell for each constant load, this far from it in um (place.tcl)
set place_tie_cells   {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set place_tie_separation 1.0
# A register that captures an input or drives an output, through at most
# place_port_depth gates, is moved beside its pin when it lies further away
# than place_port_reach um (place.tcl).
set place_port_reach  50.0
set place_port_depth  6
# The owner command's input registers stand beside their readers in the
# west, since the check and the entries read them in the next cycle.
set place_port_skip   {^(clk_|rst_|scan_|test_mode|own_ins_valid|own_ins_data)}
set place_repair    1
set setup_margin_ps   0
set hold_margin_ps    10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_root_buffer            BUFx12_ASAP7_75t_L
set clock_buffers                {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size           20
set clock_cluster_diameter       40
set clock_gate_cluster_size      4
set clock_gate_cluster_diameter  40
# Each clock gate is copied for every strip, channel and group of its
# registers wider than this, in um (clock.tcl).
set clock_gate_cell              ICGx1_ASAP7_75t_R
set clock_gate_span              60.0
# Gates and leaves are delayed up to the arrival of this percentile of the
# registers at SS, starting from this step for each delay buffer (clock.tcl).
set clock_balance_percentile     90
set clock_balance_step_ps        15.0
# A tree net's sink farther than this from its driver gets a repeater, in um
# (clock.tcl).
set clock_net_reach              100.0
# A clk_core port register later than this after their mean at SS is moved
# up its tree (clock.tcl), in ps; sign-off allows 55.55.
set clock_port_pull_ps           30.0
# Longest wire between two buffers of a branch from the port, in um
set clock_branch_span            45.0
# A buffer of the tree whose path from the port is longer than its distance
# from the port by more than this, in um, is hung on a branch from the port
# (clock.tcl). Such leaves, chained at clock_net_reach, share a branch.
set clock_detour                 300.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 7 run through the top's own segment and then the slices,
# chain 8 holds the clk_reg flops.
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_chains [list clk_core "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains {clk_reg scan_in[8] scan_out[8]}
set scan_sync_first   {*.meta_reg}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set clock_wire_layer  M5
set route_bottom      M2
set route_top         M7
set clock_bottom      M4
set route_adjustment  0.25

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set fill_cells        {}
foreach vt $place_vts {
  lappend fill_cells FILLER_ASAP7_75t_$kit_vt_tag($vt) FILLERxp5_ASAP7_75t_$kit_vt_tag($vt)
}
set gds_allow_empty   {fakeram.*}
