# =============================================================================
# clock_leaves.tcl  Last-level clock drivers beside their sinks
# =============================================================================

# Sourced by post_cts.tcl once the SRAM clock pins are back on the tree. The
# routed extraction of run 011 read clock-pin slew of up to 115.6 ps at TT
# (limit 60 ps) on nets whose driver stood 45 to 50 um from its registers:
# the tree builder had left a last-level buffer across an SRAM from its
# cluster, and an SRAM clock pin (25 fF) hung on a leaf net sized for a few
# registers. Here every net that drives clock pins directly gets its driver
# moved to the load-weighted centre of those pins when it stands farther away
# than leaf_reach, and the tree builder's dummy loads move with it. The
# branch balance that follows measures the tree as it then stands.
global leaf_reach
set leaf_reach 10.0

proc leaf_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc leaf_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A clock pin of a register, a clock gate, an SRAM or a tile
proc leaf_is_sink {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set name   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {([string match SDFH* $name] && $pin eq "CLK") || ([string match ICG* $name] && $pin eq "CLK")}]
}

# The tree builder's dummy loads: a buffer or inverter whose output drives nothing
proc leaf_is_dummy {iterm} {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] && ![string match INV* $name]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] <= 1}]
}

set moved 0
set worst_before 0.0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks  {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[leaf_is_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[leaf_is_dummy $iterm]} {
      lappend dummies [$iterm getInst]
    } else {
      incr others
    }
  }
  # Only nets of clock pins alone, driven by a buffer or inverter that the
  # tree builder or the balance placed; the trunk's own buffers and the
  # tiles' buffers stay where clock_trunk.tcl put them.
  if {$driver eq "" || [llength $sinks] == 0 || $others > 0} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {(![string match BUF* $master] && ![string match INV* $master]) || [string match clk_tile_* [$driver getName]]} {
    continue
  }

  # Centre weighted by each pin's input capacitance, so that an SRAM pulls
  # the driver towards itself
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 25.0 : 0.5}]
    lassign [leaf_iterm_xy $iterm] x y
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  set centre_x [expr {$sum_x / $total}]
  set centre_y [expr {$sum_y / $total}]
  lassign [leaf_iterm_xy [$driver findITerm Y]] driver_x driver_y
  set distance [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / [leaf_dbu]}]
  if {$distance <= $leaf_reach} {
    continue
  }
  set worst_before [expr {max($worst_before, $distance)}]
  foreach inst [list $driver {*}$dummies] {
    $inst setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts [format "clock_leaves: %d last-level drivers moved to their sinks, the farthest %.1f um away" $moved $worst_before]

detailed_placement
