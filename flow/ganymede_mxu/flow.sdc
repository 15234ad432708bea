# =============================================================================
# flow.sdc  Functional constraints for placement, tree and repair
# =============================================================================

source $::env(TOP_CONSTRAINTS_DIR)/ganymede_mxu.func.sdc

# Scan enable
# The enable is static in functional operation. Sign-off's functional SDC
# holds it and the scan inputs at 0, and its shift SDC times them at the 10 ns
# tester period. Here they are freed, and the enable is bound by that period,
# so that its tree spreads over the whole die without steering the functional
# repair, and the hold checks of both stay in.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set_max_delay 9434 -from [get_ports scan_en]
