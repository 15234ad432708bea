# =============================================================================
# abstract.tcl  Tile LEF and one-corner Liberty view
# =============================================================================

# Run once for each corner, with CORNERS naming that corner alone. With both
# corners loaded, the fast view would get the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set stage [string index $::env(ABSTRACT_SOURCE) 0]
if {$stage >= 4} {
    set ::clock_tree_built 1
}
set ::tile_abstract 1
read_sdc $::env(TILE_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage >= 6 && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Source latency stays out of the view, and the top adds its own.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(TILE_ABSTRACT_DIR)

# The view's setup and hold arcs are scalars, taken at the input transition
# of this session. With none, flat timing of run 011 found a tile reset input
# reached with 157 ps of slew, whose input buffer then took 287 ps, 112 ps
# more than the view allowed for. The arcs are therefore taken at
# TILE_INPUT_SLEW, and each input but the clock carries that figure as its
# max_transition, so that the top's repair keeps its nets to the tile within
# the slew at which the setup arcs still hold. Hold arcs taken so are up to
# one input buffer's slew delay (15 ps on rst_n at the fast corner) short for a
# faster edge, which the top's hold margin covers. The limit is written into
# the view here, since write_timing_model writes none.
set input_slew $::env(TILE_INPUT_SLEW)
set_input_transition $input_slew [delete_from_list [all_inputs] [get_ports clk]]

set view $::env(TILE_ABSTRACT_DIR)/mxu_tile_$corner.lib
write_timing_model -library_name mxu_tile_$corner $view

source [file join [file dirname [info script]] .. view_input_limit.tcl]
limit_view_inputs $view $input_slew {clk}

write_abstract_lef -bloat_occupied_layers $::env(TILE_ABSTRACT_DIR)/mxu_tile.lef
