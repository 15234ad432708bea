# =============================================================================
# spine_blockages.tcl  Hard placement blockages over the tile bands
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The global placer does not keep to the rows, so the tile bands get hard
# blockages as well. Port buffers would otherwise land at the north pins,
# 60 um from the nearest row. They go in after the macro placer, whose area
# check counts blockages against the cells.
set core       [$block getCoreArea]
set dbu_bottom [ord::microns_to_dbu $spine_bottom]
set dbu_top    [ord::microns_to_dbu $spine_top]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $dbu_bottom
odb::dbBlockage_create $block [$core xMin] $dbu_top [$core xMax] [$core yMax]
puts [format "placement blocked outside the spine, y %.3f to %.3f" $spine_bottom $spine_top]
