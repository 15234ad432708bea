# =============================================================================
# post_pdn.tcl  Every SRAM under both supplies' M9 stripes
# =============================================================================

# The SRAM grid joins an SRAM's M6 straps to M9 only where an M9 stripe lies
# over it, so an SRAM with no whole stripe of a supply over it is left
# unconnected on that supply. The flow's own grid check comes only in the
# final report, after routing.
set stripes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend stripes $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set over 0
    foreach stripe [dict get $stripes $net_name] {
      lassign $stripe low high
      if {$low >= [$box xMin] && $high <= [$box xMax]} {
        incr over
      }
    }
    if {$over == 0} {
      error [format "post_pdn: no whole %s M9 stripe over %s (x %.3f to %.3f um)" $net_name \
        [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}
puts "post_pdn: every SRAM lies under whole M9 stripes of VDD and VSS"
