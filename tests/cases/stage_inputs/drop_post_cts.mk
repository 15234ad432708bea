# =============================================================================
# drop_post_cts.mk  Tile tree stage without its POST_CTS_TCL hook
# =============================================================================

TILE_CTS_INPUTS := $(filter-out flow/mxu_tile/post_cts.tcl,$(TILE_CTS_INPUTS))
