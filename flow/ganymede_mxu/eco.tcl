# =============================================================================
# eco.tcl  Repair on the routed top against its own extraction
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# =============================================================================
# Margins
# =============================================================================

# The repair sees placement estimates on the nets that it changes, and the
# router then takes them round the wires that stay. On run 009 hold fell by
# 30 ps and setup by 10 ps from repaired to routed on such endpoints, which
# the stage prints as the change from "repaired" to "routed". An endpoint
# whose nets all keep their wires changes only by its neighbours' coupling,
# so it gets the small margin. A 35 ps margin on every endpoint put 6,290
# hold buffers into run 015's route.
set setup_margin        20
set hold_margin         10
set changed_hold_margin 35
set slew_margin         20
set cap_margin          10

# =============================================================================
# Parasitics and constraints
# =============================================================================

# Nets that the repair changes fall back to the placement estimate, so it is
# made first and the extraction read over it for every other net. The
# extraction comes from a session of its own (eco_extract.tcl).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_before.spef
}

# The port budgets count from the mean clock arrival as the SDC finds it, so
# the flow's constraints are read again once the extraction is in. Sign-off's
# func mode times the scan inputs at the core period (their setup check has no
# condition on the enable), so this last repair keeps them at that period.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# The figures come from the path search, since report_worst_slack can keep
# a stale figure after cells are swapped.
proc report_state {label} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "eco: %s %s %.2f ps at %s" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
  report_tns -digits 1
  puts "eco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

report_state before

# =============================================================================
# Layout before repair
# =============================================================================

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A flavour swap keeps the cell's layout: the kit's L, R and SL cells of one
# name differ only in their implant layers. A cell is therefore compared by
# its footprint, the master's name without the flavour.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [footprint $inst]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# =============================================================================
# Clock branches on the extraction
# =============================================================================

# The branches of the core clock are evened out on the extraction before any
# repair, so that the repair times the data against the clock that stays.
source [file join [file dirname [info script]] clock_rebalance.tcl]
rebalance_clock

# The rebalance edits the database directly, which leaves the estimator's
# parasitics stale, and the repair then stops on EST-0104. The estimate and
# the extraction are therefore read again.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_before.spef
}
report_state rebalanced

# =============================================================================
# Clock nets over the slew limit
# =============================================================================

# Clock nets are outside repair_design. A tree net whose far loads come
# within 5% of the limit gets a buffer of its driver's size at the middle of
# its loads, which takes the long wire off them.
set slew_limit 320
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set worst 0
  set x 0
  set y 0
  set load_pins {}
  foreach iterm $loads {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set worst [expr {max($worst, [get_property [get_pins $pin_name] slew_max])}]
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend load_pins $pin_name
  }
  if {$worst > 0.95 * $slew_limit} {
    set count [llength $loads]
    lappend clock_nets [list [$net getName] [[$driver getMaster] getName] $load_pins $worst \
                          [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
  }
}

set clock_buffer 0
foreach entry $clock_nets {
  lassign $entry net_name master load_pins worst x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $load_pins] -location [list $x $y] \
    -buffer_name eco_clock_$clock_buffer -net_name eco_clock_net_$clock_buffer
  puts [format "eco: %s, %d loads at %.0f ps, buffered at (%.1f, %.1f)" $net_name [llength $load_pins] $worst $x $y]
  incr clock_buffer
}

# =============================================================================
# Repair
# =============================================================================

set_dont_use $::env(DONT_USE_CELLS)

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_state drive

# Buffer removal would take out the flow's hold buffers. Setup is repaired
# again after hold, since hold buffers load the same drivers.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# =============================================================================
# Hold margin behind changed nets
# =============================================================================

# A net is changed when one of its cells is new or resized or its pins
# differ from the routed database. An endpoint whose shortest path runs
# through such a net gets delay buffers ahead of its pin until it reaches
# the larger margin, where setup leaves room. This also mends endpoints that
# the hold repair leaves (RSZ-0064). The endpoints are listed before any
# edit, because the next path search frees the paths of the last one.
proc changed_nets {} {
  global block cells_before pins_before
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [footprint $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && [dict exists $pins_before $name]
        && [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

set hold_cell   BUFx2_ASAP7_75t_R
set hold_buffer 0
foreach round {1 2 3 4 5} {
  set changed [changed_nets]
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $changed_hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set slack [get_property $path slack]
    set behind_change [expr {$slack < $hold_margin}]
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [dict exists $changed [$db_net getName]]} {
          set behind_change 1
        }
      }
    }
    if {$behind_change} {
      lappend ends [list [get_full_name $pin] $slack]
    }
  }
  puts "eco: round $round, [llength $ends] endpoints under their hold margin"
  if {[llength $ends] == 0} {
    break
  }
  set added 0
  foreach end $ends {
    lassign $end pin_name hold
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {$setup < 40} {
      puts "eco: $pin_name hold $hold setup $setup, left"
      continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_$hold_buffer -net_name eco_hold_net_$hold_buffer
    incr hold_buffer
    incr added
  }
  if {$added == 0} {
    break
  }
}
puts "eco: $hold_buffer hold buffers at endpoints"

report_state repaired

# =============================================================================
# Placement of new and resized cells
# =============================================================================

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 1] eq [footprint $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $moved] cells new or resized, flavour swaps not counted"

# =============================================================================
# Guides of changed nets
# =============================================================================

# A net is routed again globally when one of its cells is new, resized or
# moved, or its pins changed. Every other net keeps its guide, also at a
# flavour swap. In run 014 the repair changed 8,959 cells, most of them by
# flavour alone, and all their 16,239 nets were given new guides.
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name]
      eq [list [$inst getLocation] [footprint $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $dirty] nets with new guides"

# Without -allow_congestion an overflow after the incremental route makes the
# global router destroy the wires of every net through the overflowed gcells
# and route them again, so the detailed router would face them as well.
global_route -end_incremental -allow_congestion -resistance_aware -verbose

write_db $results/5_4_eco_placed.odb

# =============================================================================
# Detailed route
# =============================================================================

# The detailed router assigns tracks to every net's guides and routes them
# all, whether or not a net kept its wire. On run 015's repair, with 1,369
# nets to route, its first pass took as long and left as many violations
# (13,208) as the route stage's own (12,853), and a kept wire stopped it
# once on a pin without an access point (DRT-1231). Every signal wire is
# therefore cleared, and the nets are routed from their guides with the
# route stage's arguments.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $cleared more nets cleared, every net routed from its guides"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set drc_file $reports/5_4_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1 {*}$route_args

set violations [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
puts "eco: $violations router violations"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/5_4_eco_routed.odb
write_sdc -no_timestamp $results/5_4_eco_routed.sdc

# With -report_file the antenna check stopped this session once, after the
# route, so it reports to the log only.
check_antennas
set antennas [ant::antenna_violation_count]

if {$violations > 0 || $antennas > 0} {
  error "eco: the route did not converge: $violations router violations, $antennas antenna nets"
}
