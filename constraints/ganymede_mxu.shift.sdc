# =============================================================================
# ganymede_mxu.shift.sdc  Scan-shift constraints of the top level
# =============================================================================

# Times in ps, capacitances in fF.

# =============================================================================
# Clocks
# =============================================================================

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# The bounds start at the registers. The tester drives both clocks in phase
# at its period, so the scan enable, a clk port, is timed at that period
# against the hclk flops and clock gates that it reaches, with setup and hold.

# Fabric to core: configuration words are held while their four-phase request
# is synchronized, and every single bit passes two flops, so the path needs
# only a latency bound of one clk period.
set_max_delay 943.4 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]

# Fabric to core: these are functional paths into the core's D pins and clock
# gate enables, which a shift does not use (the scan inputs and the test
# enables take over), so their hold is not checked.
set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]

# Core to fabric: Gray event counts and the held first-fault record cross
# through two-flop synchronizers, so the path needs only a latency bound of
# one clk period.
set_max_delay 943.4 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]

# Core to fabric: these are functional paths into the fabric's D pins and
# clock gate enables, which a shift does not use, so their hold is not
# checked.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks hclk]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports. The scan enable is timed as data here, into every scan flop,
# clock gate and tile of both domains.
set core_inputs  [get_ports {rst_n feat_valid feat_data[*] wgt_valid wgt_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs

# Fabric ports
set fabric_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[9]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp fault scan_out[9]}]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min    0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min    0 $fabric_outputs
