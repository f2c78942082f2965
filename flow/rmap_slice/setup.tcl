# ==============================================================================
# setup.tcl
# Implementation settings of rmap_slice
# ==============================================================================

set design  rmap_slice
set macros  {fakeram7_128x64}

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

set core_utilisation  0.54
set core_aspect       1.5
set core_margin       1.08
set macro_halo        1.0
set bank_channel      10.0
set band_fraction     [expr {1.0 / 3.0}]

set pins_west         {cmd_* slice_id* err_inject*}
set pins_east         {res_* dep_* err_corrected* err_uncorrectable*}
set pins_south        {clk_core rst_core_n scan_* test_mode}

set pdn_m5_width      0.12
set pdn_m5_spacing    0.072
set pdn_m5_pitch      5.4
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      5.4

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set place_vts         {LVT RVT SLVT}
set place_density     0.62
set slvt_limit        0.32
set setup_margin_ps   0
set hold_margin_ps    10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_bottom      M2
set route_top         M6
set clock_bottom      M4
