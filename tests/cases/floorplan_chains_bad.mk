# =============================================================================
# floorplan_chains_bad.mk  Tile settings for the broken chain layout
# =============================================================================

export PLATFORM          = asap7
export DESIGN_NAME       = mxu_tile
export MAX_ROUTING_LAYER = M6
