# =============================================================================
# mxu_tile.toml  sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/mxu_tile.limits.toml"
design  = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/results/asap7/mxu_tile/base/1_2_yosys.v"
odb   = "build/mxu_tile/results/asap7/mxu_tile/base/6_final.odb"
gds   = "build/mxu_tile/results/asap7/mxu_tile/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_tile.shift.sdc"]

# =============================================================================
# Port budgets of the tile
# =============================================================================

# Beat, pattern, drain and reset arrive from rank A over about 420 um of wire.
[[timing.port]]
name     = ["in_*", "drain_start", "rst_n"]
modes    = ["func"]
input_ns = [0.02, 0.40]

# Result words go to a pair rank over about 450 um of wire.
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In shift the same ports still come from rank A.
[[timing.port]]
name     = ["in_*", "drain_start", "rst_n"]
modes    = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after floorplan and stitched after global placement"
