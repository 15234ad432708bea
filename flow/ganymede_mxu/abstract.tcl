# =============================================================================
# abstract.tcl  Top-level LEF and one-corner Liberty view
# =============================================================================

# Run once for each corner, with CORNERS naming that corner alone. With several
# corners loaded, the fast view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::top_abstract 1
read_sdc $::env(TOP_CONSTRAINTS_DIR)/ganymede_mxu.func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(TOP_VIEWS_DIR)
write_timing_model -library_name ganymede_mxu_$corner $::env(TOP_VIEWS_DIR)/ganymede_mxu_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS_DIR)/ganymede_mxu.lef
