# =============================================================================
# macro_placement.tcl  Tile array and SRAM bay of the top level
# =============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set sram_halo       2.0
set pin_channel    30.0
set output_channel 10.0

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# =============================================================================
# Tile array
# =============================================================================

set tiles [instances_of $block mxu_tile]
if {[llength $tiles] != 16} {
  error "expected 16 mxu_tile instances, found [llength $tiles]"
}

# Tile i stands in column i/2 and row i%2, where row 0 is north. The index
# is the last number in the instance name (the generate loop's index).
set placed_index {}
foreach tile $tiles {
  if {![regexp {(\d+)\D*$} [$tile getName] -> index]} {
    error "no tile index in [$tile getName]"
  }
  set index [scan $index %d]
  if {$index < 0 || $index > 15 || [lsearch $placed_index $index] >= 0} {
    error "tile index $index of [$tile getName] is out of range or repeated"
  }
  lappend placed_index $index

  set column [expr {$index / 2}]
  set x [column_x $column]
  if {$index % 2 == 0} {
    set y $north_row_y
    set orientation R0
  } else {
    set y $south_row_y
    set orientation MX
  }
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
}

# =============================================================================
# SRAM bay
# =============================================================================

# From west to east the bay holds the two 256x32 SRAMs stacked, a pin channel,
# two back-to-back 256x128 SRAMs, a pin channel, two more back-to-back, and the
# output channel at the east edge. Every SRAM faces its pins to a channel.
set wide   [instances_of $block fakeram_256x128]
set narrow [instances_of $block fakeram7_256x32]
if {[llength $wide] != 4 || [llength $narrow] != 2} {
  error "expected four fakeram_256x128 and two fakeram7_256x32, found [llength $wide] and [llength $narrow]"
}
set wide_width    [um [[[lindex $wide 0] getMaster] getWidth]]
set wide_height   [um [[[lindex $wide 0] getMaster] getHeight]]
set narrow_width  [um [[[lindex $narrow 0] getMaster] getWidth]]
set narrow_height [um [[[lindex $narrow 0] getMaster] getHeight]]
if {$wide_height + 2 * $sram_halo > $spine_height} {
  error "spine is [format %.2f $spine_height] um tall, a 256x128 SRAM needs [expr {$wide_height + 2 * $sram_halo}] um"
}

# SRAM signal pins are M4 stubs, so the origins sit on whole M4 tracks.
set sram_grid 0.048
set wide_y    [expr {$sram_grid * round(($spine_middle - $wide_height / 2.0) / $sram_grid)}]
set narrow_y  [expr {$wide_y + $wide_height - 2 * $narrow_height}]

proc on_sites {x} {
  upvar site site
  return [expr {$site * round($x / $site)}]
}

set core_right [um [[$block getCoreArea] xMax]]
set x [on_sites [expr {$core_right - $output_channel - 2 * $wide_width}]]
place_macro -macro_name [[lindex $wide 2] getName] -location [list $x $wide_y] -orientation R0
place_macro -macro_name [[lindex $wide 3] getName] -location [list [expr {$x + $wide_width}] $wide_y] -orientation MY

set x [on_sites [expr {$x - $pin_channel - 2 * $wide_width}]]
place_macro -macro_name [[lindex $wide 0] getName] -location [list $x $wide_y] -orientation R0
place_macro -macro_name [[lindex $wide 1] getName] -location [list [expr {$x + $wide_width}] $wide_y] -orientation MY

set x [on_sites [expr {$x - $pin_channel - $narrow_width}]]

# The 256x32 SRAMs are 8.36 um wide, under the 10.8 um pitch of each supply's
# M9 stripes (power_grid.tcl: VSS from x = 4.224 um, VDD 5.4 um after it, each
# 1.6 um wide), and the macro grid joins their M6 straps to M9 only where a
# stripe crosses them. At x = 599.824 um no VSS stripe did, and the final
# report's grid check failed on their VSS (PSM-0069). The pair moves west, by
# at most one half pitch, until a whole stripe of each supply lies over it;
# power_grid.tcl checks every SRAM once the grid is built.
set m9_first_stripe 4.224
set m9_half_pitch   5.4
set stripe_edge [expr {$m9_first_stripe + $m9_half_pitch * floor(($x - $m9_first_stripe) / $m9_half_pitch)}]
set x [on_sites [expr {$stripe_edge - 0.5}]]
place_macro -macro_name [[lindex $narrow 0] getName] -location [list $x [expr {$narrow_y + $narrow_height}]] -orientation MY
# The lower one stands 0.96 um (20 M4 tracks) below the upper: abutted, the
# upper one's lowest read pin came within M4 spacing of the lower one's
# obstruction, the one violation that the first detailed route left.
set narrow_gap 0.96
place_macro -macro_name [[lindex $narrow 1] getName] -location [list $x [expr {$narrow_y - $narrow_gap}]] -orientation MY

foreach inst [concat $tiles $wide $narrow] {
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Rows
# =============================================================================

# Standard cells belong in the spine only, so rows under and between the tile
# rows are removed before the taps go in.
set dbu_bottom [ord::microns_to_dbu $spine_bottom]
set dbu_top    [ord::microns_to_dbu $spine_top]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $dbu_bottom || [$box yMax] > $dbu_top} {
    odb::dbRow_destroy $row
  }
}

puts [format "tile array at x %.3f, rows at y %.3f and %.3f, spine %.3f um tall" \
  $array_x $south_row_y $north_row_y $spine_height]
