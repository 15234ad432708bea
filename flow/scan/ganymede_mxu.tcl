# =============================================================================
# ganymede_mxu.tcl  Scan chains of the top level
# =============================================================================

# Tiles and their chains
set ::scan_block_master mxu_tile
set ::scan_block_pins   {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# Synchronizer first stages
set ::scan_first_stage  {*sync*stage1*}

# Every clk chain ends on 8 of the easternmost flip-flops, beside the scan
# outputs on the east edge.
set ::scan_tail 8

# Chain k takes its share of the top's clk flops, then both chains of the
# north tile 2k and of the south tile 2k+1 in column k.
set ::scan_chains {}
for {set column 0} {$column < 8} {incr column} {
  lappend ::scan_chains [list clk scan_in\[$column\] scan_out\[$column\] \
                              [list [expr {2 * $column}] [expr {2 * $column + 1}]]]
}
lappend ::scan_chains {hclk scan_in[8] scan_out[8] {}}
