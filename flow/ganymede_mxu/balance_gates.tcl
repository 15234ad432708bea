# =============================================================================
# balance_gates.tcl  Delay ahead of early clock gates
# =============================================================================

# The tree builder hangs each clock gate on the macro tree and builds the gated
# branch below it, so gated registers were clocked up to 240 ps before the
# ungated ones, which are balanced against the tiles' inner registers. Each
# early gate gets a chain of buffers ahead of its clock pin, sized from the
# measured arrivals, so that its registers come within reach of the median of
# the ungated registers on the same clock.
set block      [ord::get_db_block]
set db         [ord::get_db]
set gate_delay_master [$db findMaster BUFx4_ASAP7_75t_R]
set gate_tolerance 15.0

proc clock_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          # The tree builder's dummy loads drive nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc clock_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    error "balance_gates: no timing pin [$inst getName]/$pin"
  }
  return [get_property $sta_pin arrival_max_rise]
}

# Clock port that a clock pin's net comes from, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "balance_gates: clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "balance_gates: clock trace too deep"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# =============================================================================
# Gates and their registers
# =============================================================================

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

proc gate_state {gates} {
  set gated {}
  set state {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks [clock_sinks $gated_net]
    foreach sink $sinks {
      dict set gated [$sink getName] 1
    }
    if {[llength $sinks] == 0} {
      continue
    }
    lappend state [list $gate [mean [lmap sink $sinks {clock_arrival $sink CLK}]] [llength $sinks]]
  }

  # Ungated registers of each clock
  set ungated {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $gated [$inst getName]]} {
      continue
    }
    dict lappend ungated [clock_port [[$inst findITerm CLK] getNet]] [clock_arrival $inst CLK]
  }
  return [list $state $ungated]
}

# =============================================================================
# Tiles
# =============================================================================

# A tile's registers stand behind its own tree, whose depth its slow view
# gives as the clock tree path. The tree builder leaves the tiles' pins early
# by more than that, so each tile's clock pin gets a chain as well.
set tile_depth ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *mxu_tile_slow.lib $library]} {
    set text [read [set handle [open $library]]]
    close $handle
    set depths {}
    foreach kind {min max} {
      if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "balance_gates: no ${kind}_clock_tree_path in $library"
      }
      lappend depths $value
    }
    set tile_depth [mean $depths]
  }
}
if {$tile_depth eq ""} {
  error "balance_gates: the tile's slow view is not among SLOW_LIB_FILES"
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    lappend tiles $inst
  }
}

# =============================================================================
# Two passes: a first estimate of the chain, then a correction
# =============================================================================

set inserted 0
foreach pass {1 2} {
  estimate_parasitics -placement
  lassign [gate_state $gates] state ungated
  set targets {}
  dict for {clock arrivals} $ungated {
    dict set targets $clock [median $arrivals]
  }

  foreach tile $tiles {
    lappend state [list $tile [expr {[clock_arrival $tile clk] + $tile_depth}] 1]
  }

  foreach entry $state {
    lassign $entry gate arrival count
    set clock_name [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "clk"}]
    set clock [clock_port [[$gate findITerm $clock_name] getNet]]
    set deficit [expr {[dict get $targets $clock] - $arrival}]
    if {$deficit <= $gate_tolerance} {
      continue
    }

    # About 25 ps a buffer on a short wire at the slow corner
    set links [expr {max(1, int(round($deficit / 25.0)))}]
    set clock_pin [$gate findITerm $clock_name]
    set feed      [$clock_pin getNet]
    $clock_pin disconnect
    set location  [$gate getLocation]
    for {set link 0} {$link < $links} {incr link} {
      set name   "gate_delay_${pass}_${inserted}"
      set buffer [odb::dbInst_create $block $gate_delay_master $name]
      set net    [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set feed $net
      incr inserted
    }
    $clock_pin connect $feed
    puts [format "balance_gates: pass %d %-48s %4d registers %6.1f ps early, %d buffers" \
            $pass [$gate getName] $count $deficit $links]
  }
}
puts "balance_gates: $inserted buffers ahead of clock gates and tiles"
