# =============================================================================
# probe_branches.tcl  Clock arrivals per branch and the register window
# =============================================================================
# An investigation probe, not a check and not a flow stage (make
# top-probe-clock). For each branch of the clock trees (tile clock buffer,
# leaf driver or clock gate) it prints the branch's input arrival and the
# minimum, mean and maximum arrival of the sinks below it, then the nominal
# arrivals of the top's clk registers and of the tiles' clock pins, from
# which the window is counted as the clock-targets check counts it. One
# corner a session. PROBE_STAGE: cts (tree with the placement estimate), grt
# (global route), pre (routed, extraction before repair), rb (the rebalance
# trial's database of probe_rebalance.tcl), final (finished database).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PROBE_STAGE)
if {$stage eq "cts"} {
  load_design 4_cts.odb 4_cts.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage eq "rb"} {
  load_design probe_rebalance.odb 5_route.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
} elseif {$stage eq "pre"} {
  load_design 5_3_fillcell.odb 5_route.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
} elseif {$stage eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
  load_design 6_final.odb 6_final.sdc
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC_FILE)
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  error "probe_branches: PROBE_STAGE $stage is none of cts grt pre rb final"
}
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
proc clock_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]; set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        } elseif {$master eq "mxu_tile"} {
          lappend sinks "[$inst getName]/clk"
        }
      }
    }
    set front $next
  }
  return $sinks
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]; set master [[$inst getMaster] getName]
  if {[regexp {^(clk_tile_[0-9]+_[ns]|clk_leaf_[0-9]+_[0-9]+|hclk_leaf_[0-9]+)$} $name]} {
    set input [$inst findITerm A]; set output [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master]} {
    set input [$inst findITerm CLK]; set output [[$inst findITerm GCLK] getNet]
  } else { continue }
  set arr {}
  foreach s [clock_sinks $output] { lappend arr [get_property [get_pins $s] arrival_max_rise] }
  if {[llength $arr] == 0} continue
  set a [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]
  set loc [$inst getLocation]
  puts [format "branch: %-50s %4d in %7.1f min %7.1f mean %7.1f max %7.1f at %.1f %.1f" $name [llength $arr] $a \
     [tcl::mathfunc::min {*}$arr] [expr {[tcl::mathop::+ {*}$arr]/[llength $arr]}] [tcl::mathfunc::max {*}$arr] [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]]
}

# window as clock_targets counts it: top registers and tile pins, nominal
unset_timing_derate
set regs {}
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {$m eq "mxu_tile"} { lappend tiles [get_property [get_pins [$inst getName]/clk] arrival_max_rise] }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} continue
  set it [$inst findITerm CLK]
  if {$it eq "NULL"} { puts "probe: [$inst getName] has no CLK"; continue }
  set pin [get_pins [$inst getName]/CLK]
  set net [$it getNet]
  if {[clock_root_of $net] ne "clk"} continue
  lappend regs [get_property $pin arrival_max_rise]
}
puts [format "window: regs %d %.1f..%.1f tiles %d %.1f..%.1f" [llength $regs] [tcl::mathfunc::min {*}$regs] [tcl::mathfunc::max {*}$regs] [llength $tiles] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
