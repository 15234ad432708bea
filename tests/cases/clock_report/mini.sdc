# =============================================================================
# mini.sdc  Clock of the clock report cases
# =============================================================================

create_clock -name clk -period 500 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -late 1.05 -cell_delay
