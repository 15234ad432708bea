# =============================================================================
# post_global_place.tcl  Held registers freed, then scan stitching
# =============================================================================

# The registers that pre_global_place.tcl held go back to the detailed
# placer, which makes their places legal.
global held_registers
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
puts "post_global_place: [llength $held_registers] held registers freed"

source $::env(SCAN_STITCH_TCL)
