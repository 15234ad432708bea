# =============================================================================
# drop_bumps.mk  Top finish stage without the bump map that ir_drop.tcl reads
# =============================================================================

TOP_FINISH_INPUTS := $(filter-out signoff/ganymede_mxu.bumps.toml,$(TOP_FINISH_INPUTS))
