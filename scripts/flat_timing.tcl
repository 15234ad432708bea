# =============================================================================
# flat_timing.tcl  Flat setup and hold of one mode and corner
# =============================================================================

# sta -no_init -no_splash -exit scripts/flat_timing.tcl, settings in FLAT_*
# (scripts/flat_timing.py sets them and runs one session per mode and corner)

proc setting {name {default ""}} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} {
    return $::env(FLAT_$name)
  }
  if {$default eq ""} {
    error "FLAT_$name is not set"
  }
  return $default
}

set out [setting OUT]
file mkdir $out
set result [open $out/result.txt w]
set problems {}

proc record {key value} {
  puts $::result [format "%-22s %s" $key $value]
  puts [format "flat_timing: %-22s %s" $key $value]
}

proc problem {message} {
  lappend ::problems $message
  puts "flat_timing: FAIL $message"
}

# Runs a step with its messages captured and returns them, so that a warning
# from a reader counts as a fault rather than scrolling past.
proc step {name script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set log [open $::out/$name.log w]
  puts -nonewline $log $text
  close $log
  puts -nonewline $text
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  foreach warning [lrange $warnings 0 4] {
    problem "$name: $warning"
  }
  if {[llength $warnings] > 5} {
    problem "$name: [expr {[llength $warnings] - 5}] more warnings in $name.log"
  }
  if {$code == 1} {
    error "$name: $message"
  }
  return $text
}

proc finish {} {
  if {[llength $::problems] == 0} {
    record status PASS
  } else {
    record status FAIL
    foreach message $::problems {
      puts $::result "problem                $message"
    }
  }
  close $::result
  exit [expr {[llength $::problems] > 0}]
}

set failed [catch {

  # ===========================================================================
  # Settings
  # ===========================================================================

  set mode        [setting MODE]
  set corner      [setting CORNER]
  set top         [setting TOP]
  set tile        [setting TILE]
  set tile_count  [setting TILE_COUNT]
  set parasitics  [setting PARASITICS spef]
  set clocks      [setting CLOCKS propagated]
  set sdc         [setting SDC]
  set limit       [setting UNANNOTATED_LIMIT 0]
  set threads     [setting THREADS 4]

  record mode       $mode
  record corner     $corner
  record parasitics $parasitics
  record clocks     $clocks
  sta::set_thread_count $threads
  suppress_msg 1212

  # Inputs are looked for before the libraries take their time to read.
  set netlists [list [setting TOP_NETLIST]]
  if {$tile_count > 0} {
    lappend netlists [setting TILE_NETLIST]
  }
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      error "no netlist $netlist"
    }
  }
  if {![file readable $sdc]} {
    error "no constraints $sdc"
  }

  # ===========================================================================
  # Libraries
  # ===========================================================================

  # Slow is SS for both early and late, fast is FF. Every threshold voltage is
  # read, so that any cell of the kit resolves.
  set process [dict get {slow SS fast FF} $corner]
  set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libraries {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz \
                       INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
                       OA_${vt}VT_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${process}_nldm_220123.lib \
                       SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
      lappend libraries [file join $library_dir asap7sc7p5t_$name]
    }
  }

  # The SRAMs have a typical view only, which serves both corners.
  lappend libraries [file join $library_dir fakeram_256x128.lib] [file join $library_dir fakeram7_256x32.lib]

  foreach library $libraries {
    if {![file readable $library]} {
      error "no library $library"
    }
    read_liberty $library
  }

  # ===========================================================================
  # Netlists
  # ===========================================================================

  # The tile netlist is read last, so that its module replaces any empty
  # stub that the top netlist may carry.
  step link {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    if {![link_design -no_black_boxes $top]} {
      error "$top does not link"
    }
  }

  set tiles [get_cells -quiet -filter "ref_name == $tile" *]
  record tiles [llength $tiles]
  if {[llength $tiles] != $tile_count} {
    problem "found [llength $tiles] $tile instances, expected $tile_count"
  }
  foreach instance $tiles {
    set children [$instance child_iterator]
    set empty [expr {![$children has_next]}]
    $children finish
    if {$empty} {
      problem "[get_full_name $instance] is not linked to the $tile netlist"
    }
  }

  set unresolved 0
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    if {[[$leaves next] liberty_cell] eq "NULL"} {
      incr unresolved
    }
  }
  $leaves finish
  record cells [sta::network_leaf_instance_count]
  if {$unresolved > 0} {
    problem "$unresolved cells have no Liberty view"
  }

  # ===========================================================================
  # Parasitics
  # ===========================================================================

  if {$parasitics eq "spef"} {
    set top_spef  [setting TOP_SPEF]
    set spefs     [list $top_spef]
    if {$tile_count > 0} {
      set tile_spef [setting TILE_SPEF]
      lappend spefs $tile_spef
    }
    foreach spef $spefs {
      if {![file readable $spef]} {
        error "no parasitics $spef"
      }
    }

    step parasitics {
      read_spef $top_spef
      foreach instance $tiles {
        read_spef -path [get_full_name $instance] $tile_spef
      }
    }

    set text [step annotation {
      report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "annotation report not understood"
    }
    # A driver whose net has no load (the tree builder's dummy loads, unread
    # inputs) has nothing to annotate, so only drivers with loads count.
    set listed [regexp -all -inline -line {^ (\S+)$} $text]
    set loadless 0
    foreach {line name} $listed {
      set object [get_pins -quiet $name]
      if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
      } elseif {[get_ports -quiet $name] ne ""} {
        # A port's net carries the port's name
        set net [get_nets -quiet $name]
      } else {
        error "annotation report names $name, which is neither a pin nor a port"
      }
      set loads {}
      if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      if {[llength $loads] == 0} {
        incr loadless
      }
    }
    if {[llength $listed] / 2 != $unannotated} {
      error "annotation report lists [expr {[llength $listed] / 2}] drivers, its count says $unannotated"
    }
    set unannotated [expr {$unannotated - $loadless}]
    record unannotated_drivers $unannotated
    record loadless_drivers    $loadless
    record partial_drivers     $partial
    if {$unannotated + $partial > $limit} {
      problem "[expr {$unannotated + $partial}] drivers with loads lack parasitics, limit $limit (annotation.log)"
    }
  } elseif {$parasitics ne "none"} {
    error "FLAT_PARASITICS is $parasitics, expected spef or none"
  }

  # ===========================================================================
  # Constraints
  # ===========================================================================

  set ::clock_tree_built [dict get {propagated 1 ideal 0} $clocks]
  step constraints {
    read_sdc $sdc
  }

  # Functional mode holds the scan enable at 0, as sign-off does, since the
  # stitched chains are timed in shift.
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  if {[llength [all_clocks]] == 0} {
    problem "$sdc defines no clock"
  }

  set text [step check_setup {
    check_setup -verbose
  }]
  set unconstrained 0
  regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
  record unconstrained_endpoints $unconstrained

  # ===========================================================================
  # Setup and hold
  # ===========================================================================

  foreach {check delay} {setup max hold min} {
    set worst   [worst_slack -$delay]
    set total   [total_negative_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    record ${check}_wns_ps     [format %.1f $worst]
    record ${check}_tns_ps     [format %.1f $total]
    record ${check}_failing    $failing
    if {$worst < 0} {
      problem "$check slack [format %.1f $worst] ps on $failing endpoints"
    }

    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set report [open $out/$check.rpt w]
    puts $report [format "%-10s %s" slack endpoint]
    foreach end [lrange $ends 0 9] {
      puts $report [format "%10.1f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    close $report
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/$check.rpt
  }

} message]

if {$failed} {
  problem $message
}
finish
