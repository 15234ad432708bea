# =============================================================================
# top_floorplan_chains_bad.mk  Top settings for the broken chain layout
# =============================================================================

export PLATFORM          = asap7
export DESIGN_NAME       = ganymede_mxu
export MAX_ROUTING_LAYER = M7
