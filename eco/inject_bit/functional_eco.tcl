# =============================================================================
# functional_eco.tcl  Functional change applied to the released routed top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dbu     [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

set stage_start [clock seconds]
proc step_time {label} {
  global stage_start
  puts [format "functional_eco: %s at %d s" $label [expr {[clock seconds] - $stage_start}]]
}

# =============================================================================
# Released margins
# =============================================================================

# The same margins as the released routed repair (eco.tcl), so the changed
# layout is held to what the released one met.
set setup_margin        20
set hold_margin         10
set changed_hold_margin 35
set slew_margin         20
set cap_margin          10

# =============================================================================
# Parasitics and constraints
# =============================================================================

# Nets that the stage changes fall back to the placement estimate; every
# other net keeps the released extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_5_eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

proc report_state {label} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "functional_eco: %s %s %.2f ps at %s" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
  report_tns -digits 1
  puts "functional_eco: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

report_state released

# =============================================================================
# Layout before the edit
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

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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
# Edit list procedures
# =============================================================================

# Names as the database holds them, with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
  global block
  set pattern "[string map {\\ \\\\ * \\* ? \\? [ \\\\\\[ ] \\\\\\]} $name]\$_*"
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "functional_eco: register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "functional_eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc q_n {name}            { return [tap [pin_net [register $name] QN]] }
proc d_net {name}          { return [pin_net [register $name] D] }
proc scan_enable_of {name} { return [tap [pin_net [register $name] SE]] }

proc named_net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "functional_eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "functional_eco: net [$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net behind an input port's own buffer
proc input_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set loads [loads_of $net]
  if {[llength $loads] != 1} {
    error "functional_eco: input $port has [llength $loads] loads, not one buffer"
  }
  return [tap [pin_net [[lindex $loads 0] getInst] Y]]
}

# The net into an output port's own buffer
proc output_buffer {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  return [[driver_of $net] getInst]
}
proc output_net {port} { return [pin_net [output_buffer $port] A] }

# Nets that lose a load are where the sweep of dead cells starts.
set released_nets {}
proc connect {inst pin net} {
  global released_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "functional_eco: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend released_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# A net given by name is the stage's own, made on first use
proc net_of {net} {
  global block
  if {[string match "*_p_odb__dbNet" $net]} {
    return $net
  }
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    set found [odb::dbNet_create $block $net]
  }
  return $found
}

set new_cells {}
proc new_cell {name master pins} {
  global block new_cells
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "functional_eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_master [db_name $name]]
  foreach {pin net} $pins {
    connect $inst $pin [net_of $net]
  }
  lappend new_cells $inst
  return $inst
}

# A gate's instance takes its name with _cell appended, since a netlist may
# not hold a cell and a net of one name.
proc gate {name master args} {
  return [new_cell ${name}_cell $master $args]
}

# A released net that the new logic reads gains one buffer beside its
# driver, and the new loads hang on that buffer's net. The released net then
# keeps its wire and its driver's size, and every long new wire is on a net
# of the stage's own, which the repair may buffer.
set taps [dict create]
proc tap {net} {
  global taps
  set name [$net getName]
  if {![dict exists $taps $name]} {
    set tap_name eco_tap_[dict size $taps]
    gate $tap_name BUFx2_ASAP7_75t_R A $net Y $tap_name
    dict set taps $name [net_of $tap_name]
  }
  return [dict get $taps $name]
}

# Scan flops of the flops' own type and flavour, named as synthesis names
# the registers of the changed RTL
proc flop {name args} {
  return [new_cell $name SDFHx1_ASAP7_75t_L $args]
}

proc rewire {name pin net} {
  connect [register $name] $pin [net_of $net]
}

# The input of the named net's driver that reads the register's output
# takes new_net
proc rewire_from {name register new_net} {
  set old_net [pin_net [register $register] QN]
  set inst [[driver_of [named_net $name]] getInst]
  set moved 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $old_net && [$iterm getIoType] eq "INPUT"} {
      connect $inst [[$iterm getMTerm] getName] [net_of $new_net]
      incr moved
    }
  }
  if {$moved != 1} {
    error "functional_eco: $name's driver reads [$old_net getName] on $moved pins"
  }
}

proc drive_output {port net} {
  connect [output_buffer $port] A [net_of $net]
}

# Every load of the named net moves behind a new gate that reads it
proc insert_on_loads {name new_net master in_pin other_pin other_net out_pin} {
  set net [named_net $name]
  set moved [net_of $new_net]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    $iterm connect $moved
  }
  gate $new_net $master $in_pin $net $other_pin $other_net $out_pin $moved
}

# The clock leaf of a register, which must reach its root through buffers
# and inverters only, so that new flops on it are not gated
proc clock_of {name} {
  set net [pin_net [register $name] CLK]
  set walk $net
  while {[llength [$walk getBTerms]] == 0} {
    set driver [[driver_of $walk] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "functional_eco: clock of $name passes $master ([$driver getName])"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        set walk [$iterm getNet]
      }
    }
  }
  return $net
}

# New flops join the chain just ahead of the named register
set scan_inserts {}
proc scan_insert {name flops} {
  global block scan_inserts
  set target [register $name]
  set feed [pin_net $target SI]
  foreach flop_name $flops {
    set flop [$block findInst [db_name $flop_name]]
    connect $flop SI $feed
    set feed [pin_net $flop QN]
  }
  connect $target SI $feed
  lappend scan_inserts [list [$target getName] [lmap flop_name $flops {db_name $flop_name}]]
}

# =============================================================================
# Edit list
# =============================================================================

source $::env(ECO_EDIT_LIST)
step_time "edit list applied, [llength $new_cells] cells"

# Cells left without loads by the edit are removed, back to the first net
# that still has a load. Only the drivers of nets that lost a load are
# candidates, so the tree builder's dummy loads stay.
set removed {}
set candidates [lsort -unique $released_nets]
while {[llength $candidates] > 0} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if {[$inst isBlock] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $other ne "NULL" && $other ne $net
            && ([llength [loads_of $other]] > 0 || [llength [$other getBTerms]] > 0)} {
          set used 1
        }
      }
      if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        error "functional_eco: the sweep reached register [$inst getName]"
      }
      if {$used} {
        continue
      }
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          lappend next [$other getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
    }
  }
  set candidates [lsort -unique $next]
}
puts "functional_eco: removed [llength $removed] cells without loads: $removed"
global_connect

# A released net whose pins the edit changed has new loads or a new driver,
# often far from its old wire, so its released parasitics no longer hold: in
# the first run of this stage a port buffer's net kept its short extraction
# and reached 928 ps of slew once routed. Such nets are left out of the
# released extraction and fall back to the placement estimate.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
proc tapped_only {net} {
  global pins_before
  set before [dict get $pins_before [$net getName]]
  foreach pin [net_pins $net] {
    if {[lsearch -exact -sorted $before $pin] < 0 && ![string match {eco_tap_*_cell/A} $pin]} {
      return 0
    }
  }
  foreach pin $before {
    if {[lsearch -exact [net_pins $net] $pin] < 0} {
      return 0
    }
  }
  return 1
}
set stale [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net] && ![tapped_only $net]} {
    dict set stale [plain_name $name] 1
  }
}
foreach name [lsort -unique $released_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set stale [plain_name $name] 1
  }
}
set spef_in  [open $results/5_5_eco_start.spef]
set spef_out [open $results/5_5_eco_kept.spef w]
set in_map  0
set skipping 0
set dropped [dict create]
while {[gets $spef_in line] >= 0} {
  if {$skipping} {
    if {[string match {\*END*} $line]} {
      set skipping 0
    }
    continue
  }
  if {$line eq "*NAME_MAP"} {
    set in_map 1
  } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    if {[dict exists $stale [plain_name $name]]} {
      dict set dropped "*$index" 1
    }
  } elseif {[string match {\*D_NET *} $line]} {
    set in_map 0
    if {[dict exists $dropped [lindex $line 1]]} {
      set skipping 1
      continue
    }
  }
  puts $spef_out $line
}
close $spef_in
close $spef_out
puts "functional_eco: [dict size $dropped] changed released nets left to the placement estimate"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean place of the cells that it connects to,
# over nets of fewer than 20 pins, and then legalizes with every released
# cell locked where it stands.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New flops stand at the centre of their clock leaf's other sinks, so that
# the leaf keeps its limits, and the gates then gather round them.
set placed [dict create]
set gates {}
foreach inst $new_cells {
  if {[string match {eco_tap_*_cell} [$inst getName]]} {
    set driver [[driver_of [[$inst findITerm A] getNet]] getInst]
    lassign [cell_centre $driver] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    dict set placed [$inst getName] 0
    lappend gates $inst
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach other [[$clock_pin getNet] getITerms] {
    if {[$other getIoType] ne "OUTPUT" && [dict exists $cells_before [[$other getInst] getName]]} {
      lassign [cell_centre [$other getInst]] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] 1
}
# A gate that drives released cells stands beside them, so that any long
# wire is on its inputs, which the repair may buffer; the released cells'
# pins are held.
set free_gates {}
foreach inst $gates {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [loads_of [$iterm getNet]] {
      if {[dict exists $cells_before [[$other getInst] getName]]} {
        lassign [cell_centre [$other getInst]] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  } else {
    lappend free_gates $inst
  }
}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $free_gates {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] >= 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set name [$other_inst getName]
        if {[dict exists $placed $name] && ![dict get $placed $name]} {
          continue
        }
        lassign [cell_centre $other_inst] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict get $placed [$inst getName]]} {
    error "functional_eco: [$inst getName] has no placed neighbour"
  }
}

proc lock_released {} {
  global block cells_before
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_released {} {
  global block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

lock_released
detailed_placement
unlock_released
step_time "new cells placed"

# Leaf limits of the clock tree (clock_leaves.tcl): pins within 40 um along
# either axis, and the driver within 10 um of their load-weighted centre.
foreach leaf [lsort -unique [list [clock_of u_ahb_regs.inject_request] [clock_of u_checker.inject_armed]]] {
  set xs {}
  set ys {}
  foreach iterm [loads_of $leaf] {
    lassign [cell_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set span_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lassign [cell_centre [[driver_of $leaf] getInst]] driver_x driver_y
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set reach [expr {hypot($driver_x - $mean_x, $driver_y - $mean_y) / $dbu}]
  puts [format "functional_eco: leaf %s, %d sinks, span %.1f x %.1f um, driver %.1f um from their centre" \
          [$leaf getName] [llength $xs] $span_x $span_y $reach]
  if {$span_x > 40.0 || $span_y > 40.0 || $reach > 10.0} {
    error "functional_eco: leaf [$leaf getName] breaks the leaf limits"
  }
}

# =============================================================================
# Repair
# =============================================================================

# Released nets that the edit left alone are held, and so are the released
# cells that sit only on such nets, so the repair buffers and sizes at the
# edit alone. Without that, the repair's slew margin buffers nets across the
# die that the released layout met without it. A released cell on a changed
# net stays free, since a held pin stops the repair (RSZ-3006 in the trials).
set held_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $pins_before $name]
      && ([dict get $pins_before $name] eq [net_pins $net] || [tapped_only $net])} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "functional_eco: $held_cells released cells held"
puts "functional_eco: $held_nets released nets held"

estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_5_eco_kept.spef
}
report_state edited

set_dont_use $::env(DONT_USE_CELLS)

repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_state drive

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Endpoints behind a changed net get the larger hold margin, as in the
# released repair (eco.tcl): the router moves those nets most.
proc changed_nets {} {
  global block cells_before pins_before
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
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
    set behind_change 0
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
  puts "functional_eco: round $round, [llength $ends] endpoints under their hold margin"
  if {[llength $ends] == 0} {
    break
  }
  set added 0
  foreach end $ends {
    lassign $end pin_name hold
    set pin [get_pins $pin_name]
    set setup [get_property $pin slack_max]
    if {$setup < 40} {
      puts "functional_eco: $pin_name hold $hold setup $setup, left"
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getNet] isDoNotTouch]} {
      puts "functional_eco: $pin_name hold $hold on a held net, left"
      continue
    }

    # A released endpoint keeps its cell and place; only its pin moves to
    # the hold buffer's net, so the hold on it is lifted for the insertion.
    set endpoint [$db_pin getInst]
    set released [$endpoint isDoNotTouch]
    $endpoint setDoNotTouch 0
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_inject_hold_$hold_buffer -net_name eco_inject_hold_net_$hold_buffer
    $endpoint setDoNotTouch $released
    incr hold_buffer
    incr added
  }
  if {$added == 0} {
    break
  }
}
puts "functional_eco: $hold_buffer hold buffers at endpoints"
report_state repaired
step_time "repaired"

# A drive miss left here would only grow on the routed wires.
set drive_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$drive_misses > 0} {
  error "functional_eco: $drive_misses slew or capacitance misses left after the repair"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# A released cell that the repair resized is legalized with the new cells.
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
}
lock_released
foreach name $resized_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
unlock_released
check_placement -verbose

# =============================================================================
# Figures of the edit
# =============================================================================

set added   0
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "functional_eco: moved [$inst getName]"
  }
}
puts "functional_eco: cells added $added, removed [llength $removed], resized $resized, moved $moved"

# =============================================================================
# Guides of changed nets
# =============================================================================

set dirty [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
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
puts "functional_eco: nets rerouted globally [dict size $dirty]"

global_route -end_incremental -allow_congestion -resistance_aware -verbose
write_db $results/5_5_eco_placed.odb
step_time "global route"

# A trial of the edit stops here, before the detailed route.
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  exit
}

# =============================================================================
# Scan chain order
# =============================================================================

# The chain file of the released layout, with the new flops ahead of the
# register that the edit list names
set chains_in  [open $::env(ECO_BASE_DIR)/scan_chains.txt]
set chains_out [open $results/scan_chains.txt w]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set inserted 0
foreach line $lines {
  if {$line eq "# scan_chains.txt  Scan chain order of ganymede_mxu, written by scan_stitch.tcl"} {
    set line "# scan_chains.txt  Scan chain order of ganymede_mxu, written by scan_stitch.tcl and functional_eco.tcl"
  }
  foreach insert $scan_inserts {
    lassign $insert target flops
    if {$line eq "flop $target"} {
      foreach flop $flops {
        puts $chains_out "flop $flop"
        incr inserted
      }
    }
  }
  puts $chains_out $line
}
close $chains_out
puts "functional_eco: $inserted flops added to the chain file"

# =============================================================================
# Detailed route
# =============================================================================

# As in the released repair (eco.tcl), the router assigns tracks to every
# net's guides whether or not the net kept its wire, so every signal wire is
# cleared and every net is routed from its guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "functional_eco: $cleared more nets cleared, every net routed from its guides"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set drc_file $reports/5_5_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1 {*}$route_args
set violations [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
puts "functional_eco: $violations router violations"
step_time "detailed route"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/5_5_eco_routed.odb
write_sdc -no_timestamp $results/5_5_eco_routed.sdc

check_antennas
set antennas [ant::antenna_violation_count]
step_time "filled"

if {$violations > 0 || $antennas > 0} {
  error "functional_eco: the route did not converge: $violations router violations, $antennas antenna nets"
}
