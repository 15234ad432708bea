# =============================================================================
# clock_trunk.tcl  Core clock trunk along the spine, tree builder for leaves
# =============================================================================

# The core clock enters above the middle of the array, and its root buffer
# stands on the spine's centre line there. The trunk branches as a binary tree
# along that line, so that the eight column taps (one between each north and
# south tile pair) are reached through equal wire and equal stages. Each tap
# drives three kinds of branch: a buffer at each of the two tiles' clock pins,
# a leaf net for the column's ungated registers, and one clock gate for each
# gated group that has registers in the column. The tree builder then builds
# only the leaf nets and the gated nets; the trunk and the tile nets are left
# as built here. The fabric clock gets a trunk of its own, from its pin to its
# registers. clock_balance.tcl evens the branches out once the leaves exist.

# ORFS sources hooks inside a procedure, so the names that the procedures
# below share are declared global.
global block db dbu trunk_master tap_master trunk_segment column_x spine_y taps by_column gate_master
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_master   [$db findMaster BUFx24_ASAP7_75t_L]
if {$trunk_master eq "NULL"} {
  error "clock_trunk: no BUFx24_ASAP7_75t_L"
}

# Longest trunk wire between two buffers, in um
set trunk_segment 94.0

proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "clock_trunk: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

# A trunk point that falls on an SRAM moves along the centre line to the
# nearest channel beside it, since no cell can stand under the SRAM.
proc free_x {x y} {
  set spans {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$y > [$box yMin] / double($::dbu) && $y < [$box yMax] / double($::dbu)} {
      lappend spans [list [expr {[$box xMin] / double($::dbu) - 1.0}] [expr {[$box xMax] / double($::dbu) + 1.0}]]
    }
  }

  # Abutting SRAMs form one span
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span low high
    if {$x > $low && $x < $high} {
      return [expr {$x - $low < $high - $x ? $low - 0.5 : $high + 0.5}]
    }
  }
  return $x
}

proc new_buffer {name master x y input} {
  set x [free_x $x $y]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "clock_trunk: instance $name exists"
  }
  set output [new_net ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers every trunk_segment um from (x0, y) towards x1, the last one at x1
proc run_trunk {name x0 x1 y input} {
  set length [expr {abs($x1 - $x0)}]
  set steps  [expr {max(1, int(ceil($length / $::trunk_segment - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [new_buffer ${name}_$step $::trunk_master $x $y $net]
  }
  return $net
}

# =============================================================================
# Sinks of the core clock
# =============================================================================

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

set tiles      {}
set registers  {}
set gates      {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "mxu_tile"} {
    lappend tiles $iterm
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst isPlaced] && ![$inst isBlock]} {
    lappend registers $iterm
  } else {
    error "clock_trunk: unexpected load [$inst getName]/[[$iterm getMTerm] getName] on clk"
  }
}
if {[llength $tiles] != 16} {
  error "clock_trunk: [llength $tiles] tile clock pins on clk, 16 expected"
}

# Columns from the tiles' clock pins, west to east
set column_x {}
foreach iterm $tiles {
  set x [lindex [iterm_center $iterm] 0]
  set known 0
  foreach column $column_x {
    if {abs($column - $x) < 1.0} {
      set known 1
    }
  }
  if {!$known} {
    lappend column_x $x
  }
}
set column_x [lsort -real $column_x]
if {[llength $column_x] != 8} {
  error "clock_trunk: tiles stand in [llength $column_x] columns, 8 expected"
}

# The spine's centre line lies halfway between the two rows' clock pins.
set pin_y [lsort -real -unique [lmap iterm $tiles {expr {round([lindex [iterm_center $iterm] 1] * 10) / 10.0}}]]
set spine_y [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2.0}]

proc column_of {x} {
  set best 0
  for {set column 1} {$column < 8} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} {
      set best $column
    }
  }
  return $best
}

# =============================================================================
# Trunk: the port to the middle, then a binary tree to the column taps
# =============================================================================

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# The port stands above the middle channel. Its wire down the channel ends on
# a buffer at the spine's north edge, which keeps the slew at the root within
# the clock limit, and the root stands on the centre line below.
set middle_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
lassign [iterm_center $clock_port] port_x port_y
set entry [expr {abs($port_x - $middle_x) + abs($port_y - $spine_y)}]
if {$entry > 130.0} {
  error [format "clock_trunk: clk is %.1f um from the middle of the spine" $entry]
}
set spine_north [expr {[lindex $pin_y end] - 4.0}]
set entry_net [new_buffer clk_trunk_entry $trunk_master $middle_x $spine_north $clock_net]
set root [new_buffer clk_trunk_root $trunk_master $middle_x $spine_y $entry_net]

# Each node drives two halves of its span; the leaves are the columns
proc branch {name net first last from_x} {
  if {$first == $last} {
    return [list $first $net]
  }
  set split [expr {($first + $last + 1) / 2}]
  set taps {}
  foreach {low high label} [list $first [expr {$split - 1}] w $split $last e] {
    set node_x [expr {([lindex $::column_x $low] + [lindex $::column_x $high]) / 2.0}]
    set node_net [run_trunk ${name}$label $from_x $node_x $::spine_y $net]
    lappend taps {*}[branch ${name}$label $node_net $low $high $node_x]
  }
  return $taps
}

# Leaves of the binary tree: the same buffer count from the middle to each tap
set taps {}
foreach {column net} [branch clk_trunk_ $root 0 7 $middle_x] {
  dict set taps $column $net
}

# =============================================================================
# Branches at each tap
# =============================================================================

# Tiles: one buffer for each tile's clock pin, standing beside the pin on the
# spine's side, so that the pin's own wire is a few micrometres long. A
# buffer at the tap driving both pins left 57 um of wire on each, which the
# routed extraction read as 64 to 80 ps of slew at TT against the 60 ps limit
# (runs/011). The tap's wire to the two buffers carries no clock pin.
set tile_offset 3.0
foreach iterm $tiles {
  lassign [iterm_center $iterm] pin_x pin_y
  set column [column_of $pin_x]
  if {$pin_y > $spine_y} {
    set side n
    set buffer_y [expr {$pin_y - $tile_offset}]
  } else {
    set side s
    set buffer_y [expr {$pin_y + $tile_offset}]
  }
  set net [new_buffer clk_tile_${column}_$side $tap_master $pin_x $buffer_y [dict get $taps $column]]
  $iterm connect $net
}

# A leaf net takes at most this many registers, so that the tree builder's
# tree below it stays within a few picoseconds; the taps balance the rest.
set leaf_registers 64

# Registers in groups of at most leaf_registers, in order of one coordinate
proc chunks {pins axis limit} {
  set keyed [lmap iterm $pins {list [lindex [iterm_center $iterm] $axis] $iterm}]
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set count [expr {int(ceil([llength $sorted] / double($limit)))}]
  set groups {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last  [expr {($part + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# Ungated registers
foreach iterm $registers {
  dict lappend column_registers [column_of [lindex [iterm_center $iterm] 0]] $iterm
}
set tree_nets {}
dict for {column pins} $column_registers {
  set part 0
  foreach group [chunks $pins 1 $leaf_registers] {
    set net [new_buffer clk_leaf_${column}_$part $tap_master [lindex $column_x $column] $spine_y [dict get $taps $column]]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
    incr part
  }
  puts [format "clock_trunk: column %d  %4d ungated registers on %d leaves" $column [llength $pins] $part]
}

# Gated groups: one gate for each column that holds the group's registers, so
# that every gate stands beside its registers and takes the column's tap.
proc clean_name {name} {
  return [string map {\\ "" [ _ ] _ . _} $name]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc hang_gate {gate column pins gated_name} {
  set old_net [[$gate findITerm GCLK] getNet]
  set net [new_net $gated_name]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$gate findITerm CLK] connect [dict get $::taps $column]
  lassign [centroid $pins] x y
  $gate setLocation [um $x] [um $y]
  $gate setPlacementStatus PLACED
  return $net
}

# A gated group is split into clusters of at most this many registers, each
# with its own gate beside it, so that the gate's clock leads its registers by
# a short tree and the enable keeps most of the cycle.
set gate_registers 64

# Gates take the LVT cell, whose enable setup is 41 ps against the RVT cell's
# 57 ps at the slow corner.
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_column {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      error "clock_trunk: [$gated_net getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend by_column [column_of [lindex [iterm_center $iterm] 0]] $iterm
  }
  if {[dict size $by_column] == 0} {
    error "clock_trunk: gate [$gate getName] drives no register"
  }

  # Clusters by position along the column, south to north
  set clusters {}
  dict for {column pins} $by_column {
    set part 0
    foreach group [chunks $pins 1 $gate_registers] {
      dict set clusters "$column $part" $group
      incr part
    }
  }
  set by_column $clusters
  $gate swapMaster $gate_master

  # The original gate keeps the column with most registers
  set columns [lsort -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::by_column $a]] - [llength [dict get $::by_column $b]]}
  }}} [dict keys $by_column]]
  set base [clean_name [$gate getName]]
  set first [lindex $columns 0]
  set old_net $gated_net
  lappend tree_nets [[hang_gate $gate [lindex $first 0] [dict get $by_column $first] ${base}_[join $first _]] getName]
  foreach column [lrange $columns 1 end] {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_[join $column _]"]
    foreach iterm [$gate getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in {CLK GCLK} || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      [$clone findITerm $name] connect [$iterm getNet]
    }
    lappend tree_nets [[hang_gate $clone [lindex $column 0] [dict get $by_column $column] ${base}_[join $column _]] getName]
    incr clones
  }
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  puts [format "clock_trunk: %-44s %2d gates in columns %s" [$gate getName] [llength $columns] \
          [lsort -unique -integer [lmap column $columns {lindex $column 0}]]]
}
puts "clock_trunk: [llength $gates] core clock gates, $clones clones, [dict size $taps] taps"

# =============================================================================
# Fabric clock: a trunk from its pin to its sinks, one tap
# =============================================================================

# Buffers every trunk_segment um along a path of corner points, the last one
# at the path's end
proc run_path {name points input} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set steps [expr {max(1, int(ceil($length / $::trunk_segment - 1e-6)))}]
  set net $input
  set nodes {}
  for {set step 1} {$step <= $steps} {incr step} {
    set goal [expr {$length * $step / double($steps)}]
    set walked 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$walked + $leg >= $goal - 1e-6 || $leg == 0} {
        set share [expr {$leg > 0 ? ($goal - $walked) / $leg : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set walked [expr {$walked + $leg}]
    }
    set net [new_buffer ${name}_$step $::trunk_master $x $y $net]
    lappend nodes [list $net $x $y]
  }
  return $nodes
}

# Trunk node nearest to a group of sinks
proc nearest_node {nodes pins} {
  lassign [centroid $pins] x y
  set best ""
  foreach node $nodes {
    lassign $node net node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

set fabric_port [$block findBTerm hclk]
set fabric_net  [$fabric_port getNet]
set fabric_registers {}
set fabric_gates {}
foreach iterm [$fabric_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend fabric_gates $inst
  } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]} {
    lappend fabric_registers $iterm
  } else {
    error "clock_trunk: unexpected load [$inst getName]/[[$iterm getMTerm] getName] on hclk"
  }
}
foreach iterm [$fabric_net getITerms] {
  $iterm disconnect
}

# The trunk runs from the pin down the channel below it, then along the spine
# to the centre of the fabric registers, gated ones included. Each group of
# registers and each gate takes the trunk node nearest to it.
set fabric_sinks $fabric_registers
foreach gate $fabric_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend fabric_sinks $iterm
    }
  }
}
lassign [centroid $fabric_sinks] tap_x tap_y
lassign [iterm_center $fabric_port] pin_x pin_y
set fabric_nodes [run_path hclk_trunk [list $pin_x $pin_y $pin_x $tap_y $tap_x $tap_y] $fabric_net]

# Groups split where the registers along the spine are more than 40 um apart
set keyed [lmap iterm $fabric_registers {list [lindex [iterm_center $iterm] 0] $iterm}]
set groups {}
set group {}
set last_x ""
foreach entry [lsort -real -index 0 $keyed] {
  lassign $entry x iterm
  if {[llength $group] > 0 && ($x - $last_x > 40.0 || [llength $group] >= $leaf_registers)} {
    lappend groups $group
    set group {}
  }
  lappend group $iterm
  set last_x $x
}
lappend groups $group

set part 0
foreach group $groups {
  lassign [nearest_node $fabric_nodes $group] node node_x node_y
  set leaf [new_buffer hclk_leaf_$part $tap_master $node_x $node_y $node]
  foreach iterm $group {
    $iterm connect $leaf
  }
  lappend tree_nets [$leaf getName]
  incr part
}

foreach gate $fabric_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  $gate swapMaster $gate_master
  set name [clean_name [$gated_net getName]]
  if {$name ne [$gated_net getName]} {
    $gated_net rename $name
  }
  [$gate findITerm CLK] connect [lindex [nearest_node $fabric_nodes $pins] 0]
  lassign [centroid $pins] x y
  $gate setLocation [um $x] [um $y]
  lappend tree_nets $name
}
puts [format "clock_trunk: hclk trunk to (%.1f, %.1f), %d ungated registers on %d leaves, %d gates" \
        $tap_x $tap_y [llength $fabric_registers] $part [llength $fabric_gates]]

# =============================================================================
# Tree builder on the leaves only
# =============================================================================

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
                          -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
                          -clk_nets $tree_nets]
puts "clock_trunk: tree builder on [llength $tree_nets] nets"
