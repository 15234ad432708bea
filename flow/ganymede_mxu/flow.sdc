# =============================================================================
# flow.sdc  Functional constraints for placement, tree and repair
# =============================================================================

source $::env(TOP_CONSTRAINTS_DIR)/ganymede_mxu.func.sdc

# Scan enable
# The enable is static in functional operation. Sign-off's functional SDC
# holds it and the scan inputs at 0, and its shift SDC times them at the 10 ns
# tester period. Here they are freed, and the enable is bound by that period,
# so that its tree spreads over the whole die without steering the functional
# repair, and the hold checks of both stay in. The functional constraints'
# false hold from clk to hclk stays too, so the enable's hold at the hclk
# flops and clock gates is judged by sign-off's shift mode alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_max_delay 9434 -from [get_ports scan_en]

# The tiles' chains run from scan_in[7:0] straight to a tile up to seven
# columns away, and out to scan_out[7:0] through a gate that scan_en holds
# low in func. They carry data only in shift, so they get its period here.
set_max_delay 9434 -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_max_delay 9434 -to   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
