# =============================================================================
# mxu_tile.shift.sdc  Scan-shift constraints of the hardened tile
# =============================================================================

# Times in ps, capacitances in fF.

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift holds the scan enable high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Beat, pattern, drain and reset come from rank A in shift as in func, so
# their earliest arrival is the same 20 ps.
set beat_inputs [get_ports {in_* drain_start rst_n}]
set_input_delay {*}$outside -max 3000 $beat_inputs
set_input_delay {*}$outside -min   20 $beat_inputs

# Scan enable, and the chain's neighbours at the top
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min    0 $scan_inputs

set shift_outputs [get_ports {out_* scan_out[*]}]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min    0 $shift_outputs
