# =============================================================================
# functional_vt.tcl  Flavour swaps on the routed functional ECO
# =============================================================================

# The stage's repair times its new nets on the placement estimate, and the
# route then made them slower: the first sign-off of run 028 read -5.8 ps at
# the report gate's enable, on a path from the core's copy of INJECT_BIT
# through the decode and the new XOR into the compare. The kit's flavours of
# one cell share one layout, so an RVT cell on such a path takes its LVT
# twin with no further route, as the released routed repair does
# (eco_vt.tcl). Only the stage's own cells are swapped, which its names
# show (the released repair's own cells are named eco_hold_ and eco_clock_).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_routed.odb 5_5_eco_routed.sdc

set results $::env(RESULTS_DIR)

foreach corner {slow fast} {
  read_spef -corner $corner $results/5_5_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Shift paths are timed at the tester's period in sign-off.
set_max_delay 9434 -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]

# A path is taken below this setup slack, which leaves room for the
# difference between this extraction's timing and sign-off's.
set setup_target 10

# A swap must leave this much hold slack on the paths through the cell, or
# at least not reduce it.
set hold_floor 5

proc slack_through {name delay} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]])}]
  }
  return $worst
}

proc report_state {label} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "functional_vt: %s %s %.2f ps at %s" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
  }
}

report_state routed

set swapped 0
foreach round {1 2 3} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[string match {eco_*_cell} $name] || [string match {eco_inject_hold_*} $name]
          || [string match {u_checker.inject_select*} $name] || [string match {u_ahb_regs.inject_bit*} $name]} {
        dict set cells $name [get_property $inst ref_name]
      }
    }
  }

  set changed 0
  dict for {name master} $cells {
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] || [get_lib_cells -quiet */$twin] eq ""} {
      continue
    }
    set hold_before [slack_through $name min]
    replace_cell $name $twin
    set hold_after [slack_through $name min]
    if {$hold_after < $hold_floor && $hold_after < $hold_before} {
      replace_cell $name $master
      puts [format "functional_vt: %s kept %s, hold would fall to %.2f ps" $name $master $hold_after]
      continue
    }
    puts "functional_vt: $name $master to $twin"
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "functional_vt: $swapped cells swapped"

report_state swapped

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
