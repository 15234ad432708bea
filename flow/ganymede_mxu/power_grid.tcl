# =============================================================================
# power_grid.tcl  M8/M9 mesh, spine straps and macro stacks
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Spine straps and top mesh
# =============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Tiles
# =============================================================================

# pdngen builds no stack through a layer that holds straps of the same grid,
# so M8 is left out over the tiles and their M6 pins rise straight to M9.
define_pdn_grid -name tiles -macro -cells mxu_tile -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch 0.114

# =============================================================================
# SRAMs
# =============================================================================

# The SRAM supply pins are M4 rails. M5 and M6 straps over the SRAM lift
# them to M9 in the same way.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M9} -cut_pitch 0.114

