# ==============================================================================
# rmap_slice.toml
# Sign-off configuration of the hardened slice
# ==============================================================================

include = "signoff/rmap_slice.limits.toml"
design  = "designs/rmap_slice.json"

# An earlier database can stand in for a partial run (-D).
[vars]
slice_odb = "build/rmap_slice/final.odb"

[files]
synth = "build/rmap_slice/synth.v"
odb   = "$slice_odb"
gds   = "build/rmap_slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rmap_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rmap_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition leaves 0.55 ns of each clk_core cycle to the top's side.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The slice ports take the same driver and load as the top's own ports.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships this shape with an empty model, so the project's stands in.
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow puts in the scan flops and chains after synthesis, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the port list matches the top's test controls, and no slice logic depends on test mode"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
