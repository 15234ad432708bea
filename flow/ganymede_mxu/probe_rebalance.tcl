# =============================================================================
# probe_rebalance.tcl  Routed clock rebalance, tried without a route
# =============================================================================
# An investigation probe, not a flow stage (make top-probe-rebalance). Reads
# the routed database before repair with its extraction, as eco.tcl does,
# runs the rebalance of clock_rebalance.tcl, prints worst setup and hold
# before and after, and writes the result to probe_rebalance.odb, which
# probe_branches.tcl reads at stage rb. The new links have no wires, so they
# are timed on the placement estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set results $::env(RESULTS_DIR)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
proc state {label} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    puts [format "probe: %s %s %.2f ps at %s" $label $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_tns -digits 1
}
state before
source [file join [file dirname [info script]] clock_rebalance.tcl]
rebalance_clock
state after
foreach delay {max min} label {setup hold} {
  set n 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] { incr n }
  puts "probe: $label endpoints under 0: $n"
}
write_db $results/probe_rebalance.odb
