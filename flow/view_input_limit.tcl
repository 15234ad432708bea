# =============================================================================
# view_input_limit.tcl  Input transition limit in a written timing view
# =============================================================================

# write_timing_model writes no max_transition, so each input group but the
# clocks gets one here, in the view's own time unit.
proc limit_view_inputs {view limit clocks} {
  set handle [open $view]
  set lines [split [read $handle] "\n"]
  close $handle

  set edited {}
  set group ""
  set limited 0
  foreach line $lines {
    regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind group
    lappend edited $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $group ni $clocks} {
      lappend edited "${indent}max_transition : $limit;"
      incr limited
    }
  }
  if {$limited == 0} {
    error "view_input_limit: no input pin found in $view"
  }

  set handle [open $view w]
  puts -nonewline $handle [join $edited "\n"]
  close $handle
  puts "view_input_limit: max_transition $limit on $limited input pins and buses of $view"
}
