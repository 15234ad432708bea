# =============================================================================
# eco_vt.tcl  Flavour swaps on the routed repair
# =============================================================================

# The kit's flavours of one cell share one layout, so a swap between them
# leaves every wire valid and needs no further route. This step takes the
# setup misses that the route leaves on RVT cells, the clock gates above all,
# and then the hold misses, by slower flavours on their paths.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_4_eco_routed.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)

foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_max_delay 9434 -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]

# A swap must leave this much hold slack on the paths through the cell, or
# at least not reduce it.
set hold_floor 5

proc hold_through {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc lvt_twin {master} {
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# report_worst_slack read -1192 ps after a swap and its undo, where every
# path search read +2 ps, so the figures come from the path search.
proc report_state {label} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "eco_vt: %s %s %.2f ps at %s" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
}

report_state before

# =============================================================================
# Swaps on failing setup paths
# =============================================================================

set swapped 0
foreach round {1 2 3} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      set inst [get_cells -of_objects $endpoint]
      dict set cells [get_full_name $inst] [get_property $inst ref_name]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        dict set cells [get_full_name $inst] [get_property $inst ref_name]
      }
    }
  }

  set changed 0
  dict for {name master} $cells {
    set twin [lvt_twin $master]
    if {$twin eq ""} {
      continue
    }
    set worst_before [hold_through $name]
    replace_cell $name $twin
    set worst_after [hold_through $name]
    if {$worst_after < $hold_floor && $worst_after < $worst_before} {
      replace_cell $name $master
      puts [format "eco_vt: %s kept %s, hold would fall to %.2f ps" $name $master $worst_after]
      continue
    }
    puts "eco_vt: $name $master to $twin"
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "eco_vt: $swapped cells swapped"

# =============================================================================
# Later capture clock for the setup misses left
# =============================================================================

# A miss whose data path is all LVT has no faster flavour to take. Its
# capture register then takes its clock later: one buffer of its own branch,
# from the leaf up to the clock gate, takes the slower flavour. The swap is
# kept only where the worst setup slack of the whole design rises and the
# worst hold slack stays above the floor or does not fall.
proc slower_twin {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]
      || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    if {[get_lib_cells -quiet */$twin] ne ""} {
      return $twin
    }
  }
  return ""
}

proc worst_slack {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  return [get_property $path slack]
}

proc capture_buffers {register} {
  set found {}
  set pin [get_pins -of_objects $register -filter "name == CLK"]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend found $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}

set delayed 0
foreach round {1 2 3 4} {
  set path [lindex [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack] 0]
  if {$path eq ""} {
    break
  }
  set endpoint [get_property $path endpoint]
  if {[$endpoint is_top_level_port]} {
    break
  }

  set changed 0
  foreach cell [capture_buffers [get_cells -of_objects $endpoint]] {
    set master [get_property $cell ref_name]
    set twin [slower_twin $master]
    if {$twin eq ""} {
      continue
    }
    set setup_before [worst_slack max]
    set hold_before  [worst_slack min]
    replace_cell [get_full_name $cell] $twin
    set setup_after [worst_slack max]
    set hold_after  [worst_slack min]
    if {$setup_after <= $setup_before || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
      replace_cell [get_full_name $cell] $master
      continue
    }
    puts [format "eco_vt: %s %s to %s for %s, setup %.2f to %.2f ps" [get_full_name $cell] $master $twin \
            [get_full_name $endpoint] $setup_before $setup_after]
    incr changed
    break
  }
  incr delayed $changed
  if {$changed == 0} {
    break
  }
}
puts "eco_vt: $delayed capture clock buffers slowed"

# =============================================================================
# Tile clock pins at the fast corner
# =============================================================================

# The routed rebalance (clock_rebalance.tcl) evens the branches at the slow
# corner, partly by the RVT flavour, which slows a link less at the fast
# corner, and the route after it moves the tap nets whose loads it changes.
# The tiles' clock pins can therefore spread wider at the fast corner than
# the register window there allows. One cell at a time, the latest tile takes
# the LVT flavour on a buffer of its own branch (one whose output drives that
# branch alone), or else the earliest tile takes the slower flavour on one.
# A swap is kept only where it moves that tile towards the others at the fast
# corner, the pins' spread grows at neither corner, and the worst setup and
# hold slack, of the design and at the tile's own pins, stay at or above
# setup_keep and the hold floor or do not fall. Arrivals carry the SDC's late
# derate.
set setup_keep 2

proc tile_clock_arrival {inst scene} {
  sta::redirect_string_begin
  set failed [catch {report_arrival "[get_full_name $inst]/clk" -scene $scene -digits 3} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "eco_vt: report_arrival at [get_full_name $inst]/clk in the $scene scene: $message"
  }
  if {![regexp {\(clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
    error "eco_vt: no rising clk arrival at [get_full_name $inst]/clk in the $scene scene: $text"
  }
  return $late
}

proc tile_clock_spread {tiles scene} {
  set arrivals [lmap tile $tiles {tile_clock_arrival $tile $scene}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Worst slack at the tile's pins, of the paths that its clock moves
proc tile_slack {tile delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects $tile] {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < 1e8} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Buffers that drive the tile's branch alone, from the tile up
proc tile_branch_buffers {tile} {
  set found {}
  set pin [get_pins -of_objects $tile -filter "name == clk"]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set cell [get_cells -of_objects $driver]
    if {[llength $loads] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend found $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}

set tiles [get_cells -filter "ref_name == mxu_tile"]
if {[llength $tiles] == 0} {
  error "eco_vt: no mxu_tile instance"
}
set fast_spread [tile_clock_spread $tiles fast]
set slow_spread [tile_clock_spread $tiles slow]
puts [format "eco_vt: tile clock pins spread %.2f ps fast, %.2f ps slow" $fast_spread $slow_spread]
set evened 0
set tried [dict create]
set setup_now [worst_slack max]
set hold_now  [worst_slack min]
while {$evened < 48} {
  set order [lsort -real -index 1 [lmap tile $tiles {list $tile [tile_clock_arrival $tile fast]}]]
  set kept 0
  # The latest tile takes a faster flavour on its branch, the earliest a
  # slower one.
  foreach {entry flavour} [list [lindex $order end] faster [lindex $order 0] slower] {
    lassign $entry tile arrival
    foreach cell [tile_branch_buffers $tile] {
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      set twin   [expr {$flavour eq "faster" ? [lvt_twin $master] : [slower_twin $master]}]
      if {$twin eq "" || [dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set tile_setup_before [tile_slack $tile max]
      set tile_hold_before  [tile_slack $tile min]
      replace_cell $name $twin
      set moved       [tile_clock_arrival $tile fast]
      set fast_after  [tile_clock_spread $tiles fast]
      set slow_after  [tile_clock_spread $tiles slow]
      set setup_after [worst_slack max]
      set hold_after  [worst_slack min]
      set tile_setup  [tile_slack $tile max]
      set tile_hold   [tile_slack $tile min]
      set toward [expr {$flavour eq "faster" ? $moved < $arrival : $moved > $arrival}]
      if {!$toward || $fast_after > $fast_spread || $slow_after > $slow_spread
          || ($setup_after < $setup_keep && $setup_after < $setup_now)
          || ($hold_after < $hold_floor && $hold_after < $hold_now)
          || ($tile_setup < $setup_keep && $tile_setup < $tile_setup_before)
          || ($tile_hold < $hold_floor && $tile_hold < $tile_hold_before)} {
        replace_cell $name $master
        continue
      }
      puts [format "eco_vt: %s %s to %s for %s, %.2f to %.2f ps fast, tile pins %.2f to %.2f ps fast, %.2f to %.2f ps slow, setup %.2f ps, hold %.2f ps" \
              $name $master $twin [get_full_name $tile] $arrival $moved $fast_spread $fast_after \
              $slow_spread $slow_after $setup_after $hold_after]
      set fast_spread $fast_after
      set slow_spread $slow_after
      set setup_now   $setup_after
      set hold_now    $hold_after
      set kept 1
      incr evened
      break
    }
    if {$kept} {
      break
    }
  }
  if {!$kept} {
    break
  }
}
puts [format "eco_vt: %d tile branch buffers swapped, tile clock pins spread %.2f ps fast, %.2f ps slow" \
        $evened $fast_spread $slow_spread]

# =============================================================================
# Swaps on hold paths under the floor
# =============================================================================

# The routed repair keeps a 10 ps hold margin on endpoints whose nets it does
# not change, and the route from guides then moved some of them by up to
# 11 ps (run 016). A cell on such a path takes its slower flavour where the
# setup slack through it stays above the floor. The capture register keeps
# its own flavour, since that sets its hold time.
set setup_floor 10

proc setup_through {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# A slower register also holds its own inputs longer.
proc hold_at {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set slowed 0
foreach round {1 2 3 4} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        dict set cells [get_full_name $inst] [get_property $inst ref_name]
      }
    }
  }

  set changed 0
  dict for {name master} $cells {
    set twin [slower_twin $master]
    if {$twin eq ""} {
      continue
    }
    set hold_before [hold_at $name]
    replace_cell $name $twin
    set setup_after [setup_through $name]
    set hold_after  [hold_at $name]
    if {$setup_after < $setup_floor || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
      replace_cell $name $master
      puts [format "eco_vt: %s kept %s, setup would fall to %.2f ps, hold at its pins to %.2f ps" \
              $name $master $setup_after $hold_after]
      continue
    }
    puts "eco_vt: $name $master to $twin"
    incr changed
  }
  incr slowed $changed
  if {$changed == 0} {
    break
  }
}
puts "eco_vt: $slowed cells slowed for hold"

report_state after

write_db $results/5_4_eco.odb
write_sdc -no_timestamp $results/5_4_eco.sdc
