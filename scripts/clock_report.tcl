# =============================================================================
# clock_report.tcl  Clock insertion delay and skew of a routed level
# =============================================================================

# openroad -exit -no_init -no_splash scripts/clock_report.tcl, settings in CLOCK_REPORT_*

proc setting {name {default ""}} {
  if {[info exists ::env(CLOCK_REPORT_$name)] && $::env(CLOCK_REPORT_$name) ne ""} {
    return $::env(CLOCK_REPORT_$name)
  }
  if {$default eq ""} {
    error "CLOCK_REPORT_$name is not set"
  }
  return $default
}

proc problem {message} {
  lappend ::problems $message
  puts "clock_report: FAIL $message"
}

set problems {}
set failed [catch {

  # ===========================================================================
  # Design at one corner
  # ===========================================================================

  set level   [setting LEVEL]
  set corner  [setting CORNER]
  set clocks  [setting CLOCKS]
  set out     [setting OUT]
  set layout  [setting ODB]
  set spef    [setting SPEF]
  set sdc     [setting SDC]
  set extra   [setting LIBS none]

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
  lappend libraries [file join $library_dir fakeram_256x128.lib] [file join $library_dir fakeram7_256x32.lib]
  if {$extra ne "none"} {
    lappend libraries {*}$extra
  }

  foreach file [list {*}$libraries $layout $spef $sdc] {
    if {![file readable $file]} {
      error "no file $file"
    }
  }
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach library $libraries {
    read_liberty $library
  }
  read_db $layout

  # A net that the parasitics cannot place is a fault of the inputs.
  sta::redirect_string_begin
  set code [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text] {
    problem "parasitics: $line"
  }
  if {$code} {
    error $message
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # Latencies are nominal, so the SDC's derates come off again.
  unset_timing_derate
  sta::find_timing_cmd 1

  set block [ord::get_db_block]
  file mkdir $out
  set report [open $out/$level.$corner.rpt w]
  set table  [open $out/$level.$corner.csv w]
  puts $table "level,corner,clock,sinks,count,min_ps,mean_ps,max_ps,spread_ps"

  # ===========================================================================
  # Tree of each clock
  # ===========================================================================

  # Buffers, inverters and clock gates are the tree. Every other pin on it is
  # a sink, kept with its inversion and the number of tree cells above it.
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      problem "$level has no $clock port"
      continue
    }

    set buffers 0
    set gates   0
    set depth   0
    set fanout  0
    set sinks   {}
    set front   [list [list [$port getNet] 0 0]]
    set seen    [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach item $front {
        lassign $item net inverted cells
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          incr loads
          set inst   [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
            set output ""
            foreach term [$inst getITerms] {
              if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set output [$term getNet]
              }
            }
            if {[string match ICG* $master]} {
              incr gates
            } else {
              incr buffers
            }
            if {$output ne ""} {
              set flip [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
              lappend next [list $output $flip [expr {$cells + 1}]]
            }
          } else {
            lappend sinks [list $iterm $inverted $cells]
            set depth [expr {max($depth, $cells)}]
          }
        }
        set fanout [expr {max($fanout, $loads)}]
      }
      set front $next
    }

    puts $report [format "%-8s tree of %s: %d buffers and inverters, %d clock gates, depth %d, largest fanout %d" \
                    $clock $level $buffers $gates $depth $fanout]
    if {$buffers == 0} {
      problem "$clock has no clock tree (no buffer on its nets)"
    }

    # =========================================================================
    # Latency of each sink
    # =========================================================================

    # An inverted sink is clocked by the source's falling edge, so its own
    # falling arrival is the one timed from the source's rising edge.
    set groups [dict create]
    set unknown 0
    foreach sink $sinks {
      lassign $sink iterm inverted cells
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set group [$master getName]
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
        set group registers
      } else {
        set group other
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set edge [expr {$inverted ? "fall" : "rise"}]
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unknown
        continue
      }
      dict lappend groups $group $arrival
    }
    if {$unknown > 0} {
      problem "$unknown sinks of $clock have no clock arrival"
    }
    if {![dict exists $groups registers]} {
      problem "$clock reaches no register"
    }

    dict for {group arrivals} $groups {
      set count [llength $arrivals]
      set low   [tcl::mathfunc::min {*}$arrivals]
      set high  [tcl::mathfunc::max {*}$arrivals]
      set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
      puts $report [format "%-8s %-18s %6d pins  latency min %7.1f  mean %7.1f  max %7.1f ps  spread %6.1f ps" \
                      $clock $group $count $low $mean $high [expr {$high - $low}]]
      puts $table [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" \
                     $level $corner $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
  }

  # ===========================================================================
  # Skew between related registers
  # ===========================================================================

  puts $report [format "largest skew on a timed path, clock gating checks included: setup %.1f ps, hold %.1f ps" \
                  [worst_clock_skew -setup] [worst_clock_skew -hold]]
  close $report
  close $table
  report_clock_skew -digits 1 > $out/$level.$corner.skew.rpt

} message]

if {$failed} {
  problem $message
}
if {[info exists out] && [file exists $out/$level.$corner.rpt]} {
  puts [read [set file [open $out/$level.$corner.rpt]]]
  close $file
}
if {[llength $problems] > 0} {
  puts "clock_report: FAIL [llength $problems] problems"
  exit 1
}
puts "clock_report: PASS"
exit 0
