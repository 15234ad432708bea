# =============================================================================
# pre_final_report.tcl  Resistance of the top mesh layers
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. These are the extraction rules' values, per um in the
# Liberty's kilohm.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
