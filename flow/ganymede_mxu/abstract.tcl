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

# Scalar setup and hold arcs, taken at the input transition that the view
# then allows as its limit, as in the tile's views
set input_slew $::env(TOP_INPUT_SLEW)
set_input_transition $input_slew [delete_from_list [all_inputs] [get_ports {clk hclk}]]

set view $::env(TOP_VIEWS_DIR)/ganymede_mxu_$corner.lib
write_timing_model -library_name ganymede_mxu_$corner $view

source [file join [file dirname [info script]] .. view_input_limit.tcl]
limit_view_inputs $view $input_slew {clk hclk}

write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS_DIR)/ganymede_mxu.lef
