# =============================================================================
# ganymede_mxu.toml  sign-off configuration of the top level
# =============================================================================

include = ["signoff/ganymede_mxu.limits.toml", "signoff/ganymede_mxu.bumps.toml"]
design  = "designs/ganymede_mxu.json"

# Long runs on 430,000 cells
patience = 4

# An earlier database serves the logic checks while the top is not routed
# (-D stage=3_place).
[vars]
results = "build/ganymede_mxu/results/asap7/ganymede_mxu/base"
views   = "build/views/mxu_tile"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ganymede_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ganymede_mxu.shift.sdc"]

# =============================================================================
# Hardened tile and SRAMs
# =============================================================================

[[macro]]
name = "mxu_tile"
lef  = "$views/mxu_tile.lef"
gds  = "$views/mxu_tile.gds"
lib  = { slow = "$views/mxu_tile_slow.lib", typical = "$views/mxu_tile_typ.lib", fast = "$views/mxu_tile_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after floorplan and stitched, tiles included, after global placement"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "bursts are served as single transfers, and protection and lock carry no meaning for the register file"
