# =============================================================================
# ganymede_mxu.func.sdc  Functional-mode constraints of the top level
# =============================================================================

# Times in ps, capacitances in fF.

# =============================================================================
# Clocks
# =============================================================================

# Core clock
create_clock -name clk -period 943.4 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

# The timing view is written with no driving cell, because write_timing_model
# would count the clock port's driver into every arc of the view.
if {![info exists ::top_abstract] || !$::top_abstract} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

# Fabric to core: configuration words are held while their four-phase request
# is synchronized, and every single bit passes two flops, so the path needs
# only a latency bound of one clk period.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Fabric to core: the two clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric: Gray event counts and the held first-fault record cross
# through two-flop synchronizers, so the path needs only a latency bound of
# one clk period.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Core to fabric: the two clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core reset
set_input_delay {*}$core -max 471.7 [get_ports rst_n]
set_input_delay {*}$core -min   0   [get_ports rst_n]

# Feature stream
set_input_delay {*}$core -max 377 [get_ports {feat_valid feat_data[*]}]
set_input_delay {*}$core -min   0 [get_ports {feat_valid feat_data[*]}]

# Weight stream
set_input_delay {*}$core -max 424 [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$core -min   0 [get_ports {wgt_valid wgt_data[*]}]

# Result stream
set_output_delay {*}$core -max 472 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min   0 [get_ports {res_valid res_data[*]}]

# AHB-Lite slave
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min    0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min    0 $ahb_outputs

# Safety output
set_output_delay {*}$fabric -max 1380 [get_ports fault]
set_output_delay {*}$fabric -min    0 [get_ports fault]

# Scan, chains 0 to 8 on clk and chain 9 on hclk
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core   -max 471.7 $core_scan_inputs
set_input_delay  {*}$core   -min   0   $core_scan_inputs
set_output_delay {*}$core   -max 471.7 $core_scan_outputs
set_output_delay {*}$core   -min   0   $core_scan_outputs
set_input_delay  {*}$fabric -max 1250  [get_ports scan_in[9]]
set_input_delay  {*}$fabric -min    0  [get_ports scan_in[9]]
set_output_delay {*}$fabric -max 1250  [get_ports scan_out[9]]
set_output_delay {*}$fabric -min    0  [get_ports scan_out[9]]

# The scan enable's budget against clk, which the case analysis below leaves
# untimed in this mode.
set_input_delay {*}$core -max 471.7 [get_ports scan_en]
set_input_delay {*}$core -min   0   [get_ports scan_en]

# Functional operation is the mode with the scan enable low: every flop takes
# its D input and every clock gate follows its enable. The enable reaches
# 30,610 flops across the die and never switches in this mode, so it is held
# here rather than timed at the core period (the first whole sign-off run
# read -1.96 ns on it). Shift times it as data at the tester's period, against
# both clocks. The flow's own SDC frees it again, so that its hold is repaired.
set_case_analysis 0 [get_ports scan_en]

# With the enable low no flop takes its scan input, so the scan inputs are
# held as well: the chains are stitched by location, and a chain's first flop
# can stand across the die from its pin (-205 ps at the core period from
# scan_in[7] in the first whole run). Shift times these ports at the tester's
# period.
set_case_analysis 0 [get_ports {scan_in[*]}]
