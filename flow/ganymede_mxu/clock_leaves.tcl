# =============================================================================
# clock_leaves.tcl  Last-level clock drivers beside their sinks
# =============================================================================

# Sourced by post_cts.tcl once the SRAM clock pins are back on the tree. The
# routed extraction of run 011 read clock-pin slew of up to 115.6 ps at TT
# (limit 60 ps) on nets whose driver stood 45 to 50 um from its registers,
# and the tree builder also leaves clusters 90 um wide. Every net that drives
# only clock pins (and the tree builder's dummy loads) is therefore split
# where its pins spread wider than leaf_span along either axis, each part on a
# twin of the driver from the same feed, and each driver that stands farther
# than leaf_reach from the load-weighted centre of its pins is moved there
# with its dummy loads. The branch balance that follows measures the tree as
# it then stands.
global leaf_reach leaf_span
set leaf_reach 10.0
set leaf_span  40.0

proc leaf_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A clock pin of a register, a clock gate or a hardened block
proc leaf_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name   [$master getName]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {([string match SDFH* $name] || [string match ICG* $name]) && $pin eq "CLK"}]
}

# The tree builder's dummy loads: a cell whose outputs drive nothing
proc leaf_is_dummy {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "clock_leaves: [$inst getName] has no signal input"
}

proc leaf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "clock_leaves: [$inst getName] has no output"
}

# Groups of pins no wider than leaf_span, cut at the widest gap of the wider axis
proc leaf_groups {pins} {
  set span [expr {$::leaf_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set done {}
  set open [list $pins]
  while {[llength $open] > 0} {
    set group [lindex $open 0]
    set open [lrange $open 1 end]
    set widest_axis -1
    set widest 0
    foreach axis {0 1} {
      set values [lsort -real [lmap iterm $group {lindex [leaf_xy $iterm] $axis}]]
      set width [expr {[lindex $values end] - [lindex $values 0]}]
      if {$width > $span && $width > $widest} {
        set widest $width
        set widest_axis $axis
      }
    }
    if {$widest_axis < 0 || [llength $group] < 2} {
      lappend done $group
      continue
    }
    set keyed [lsort -real -index 0 [lmap iterm $group {list [lindex [leaf_xy $iterm] $widest_axis] $iterm}]]
    set cut 1
    set gap -1
    for {set index 1} {$index < [llength $keyed]} {incr index} {
      set step [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
      if {$step > $gap} {
        set gap $step
        set cut $index
      }
    }
    lappend open [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 1}]
    lappend open [lmap entry [lrange $keyed $cut end] {lindex $entry 1}]
  }
  return $done
}

# Centre of a group, weighted by pin capacitance, so that an SRAM pulls its
# driver towards itself
proc leaf_centre {pins} {
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? 25.0 : 0.5}]
    lassign [leaf_xy $iterm] x y
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  return [list [expr {int($sum_x / $total)}] [expr {int($sum_y / $total)}]]
}

# Nets of clock pins alone, driven by a buffer or inverter that the tree
# builder, the SRAM step or the balance placed; the trunk's buffers and the
# tiles' buffers stay where clock_trunk.tcl put them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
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
  if {$driver eq "" || [llength $sinks] == 0 || $others > 0} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master] || [string match clk_tile_* [$driver getName]] || [string match clk_trunk_* [$driver getName]]} {
    continue
  }
  lappend leaf_nets [list $net $driver $sinks $dummies]
}

set moved 0
set split 0
set worst 0.0
foreach entry $leaf_nets {
  lassign $entry net driver sinks dummies
  set feed [[leaf_input $driver] getNet]
  set first 1
  foreach group [leaf_groups $sinks] {
    if {$first} {
      set owner $driver
      set carried $dummies
      set first 0
    } else {
      set name  clk_split_[incr split]
      set owner [odb::dbInst_create $block [$driver getMaster] $name]
      set part  [odb::dbNet_create $block ${name}_out]
      $part setSigType CLOCK
      [leaf_input $owner] connect $feed
      [leaf_output $owner] connect $part
      foreach iterm $group {
        $iterm connect $part
      }
      set carried {}
    }
    lassign [leaf_centre $group] centre_x centre_y
    lassign [leaf_xy [leaf_output $owner]] owner_x owner_y
    set distance [expr {(abs($owner_x - $centre_x) + abs($owner_y - $centre_y)) / $dbu}]
    if {$owner ne $driver || $distance > $leaf_reach} {
      if {$owner eq $driver} {
        set worst [expr {max($worst, $distance)}]
      }
      foreach inst [list $owner {*}$carried] {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
      }
      incr moved
    }
  }
}
puts [format "clock_leaves: %d leaf nets, %d parts split off, %d drivers placed at their pins' centre (a moved one up to %.1f um away)" \
        [llength $leaf_nets] $split $moved $worst]

detailed_placement
