# =============================================================================
# drop_geometry.mk  Top place stage without the file its hooks source
# =============================================================================

TOP_PLACE_INPUTS := $(filter-out %/flow/ganymede_mxu/geometry.tcl,$(TOP_PLACE_INPUTS))
