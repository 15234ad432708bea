# =============================================================================
# geometry.tcl  Tile rows, channels and spine of the top level
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set edge_margin   3.0
set channel_limit 8.0
set sram_band     15.0

# Tile origins step by 0.432 um, which is a whole number of sites (0.054 um)
# and of M5 tracks (0.048 um), so every copy keeps its pins on track. Rows
# step by 0.27 um.
set site        0.054
set row_grid    0.27
set column_grid 0.432

# =============================================================================
# Sizes from the abstracts
# =============================================================================

set tile_master [$db findMaster mxu_tile]
set sram_master [$db findMaster fakeram_256x128]
if {$tile_master == "NULL" || $sram_master == "NULL"} {
  error "the mxu_tile and fakeram_256x128 abstracts must be loaded"
}
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set column_pitch [expr {$column_grid * floor(($tile_width + $channel_limit) / $column_grid)}]
set tile_channel [expr {$column_pitch - $tile_width}]
set array_width  [expr {7 * $column_pitch + $tile_width}]
set spine_needed [expr {$sram_height + 2 * $sram_band}]

# =============================================================================
# Rows and spine in the die
# =============================================================================

set die [$block getDieArea]
if {[$die dx] > 0} {
  set die_width   [ord::dbu_to_microns [$die dx]]
  set die_height  [ord::dbu_to_microns [$die dy]]
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

  set array_x      [expr {$column_grid * round(($die_width - $array_width) / 2.0 / $column_grid)}]
  set south_row_y  [expr {$core_bottom + $row_grid * ceil(($edge_margin - $core_bottom) / $row_grid)}]
  set north_row_y  [expr {$core_bottom + $row_grid * floor(($die_height - $edge_margin - $tile_height - $core_bottom) / $row_grid)}]
  set spine_bottom [expr {$south_row_y + $tile_height}]
  set spine_top    $north_row_y
  set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
  set spine_height [expr {$spine_top - $spine_bottom}]

  if {$array_x < $edge_margin || $array_x + $array_width > $die_width - $edge_margin} {
    error [format "die is %.3f um wide, the tile array needs %.3f um" \
      $die_width [expr {$array_width + 2 * $edge_margin}]]
  }
  if {$spine_height < $spine_needed} {
    error [format "spine is %.3f um tall, the SRAM bay needs %.3f um" $spine_height $spine_needed]
  }
}

proc column_x {column} {
  upvar array_x array_x column_pitch column_pitch
  return [expr {$array_x + $column * $column_pitch}]
}
