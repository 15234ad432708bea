# =============================================================================
# flow.sdc  Functional constraints for placement, tree and repair
# =============================================================================

source $::env(TOP_CONSTRAINTS_DIR)/ganymede_mxu.func.sdc

# Scan enable
# The enable is static in functional operation, and sign-off holds it at 0 in
# that mode and times it at the 10 ns shift period in the other. Its bound here
# is the shift period, so the enable's tree spreads over the whole die without
# steering the functional repair, and its hold checks stay in.
set_max_delay 9434 -from [get_ports scan_en]
