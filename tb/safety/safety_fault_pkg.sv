// =============================================================================
// safety_fault_pkg.sv  Run-time selection of the active fault
// =============================================================================

package safety_fault_pkg;

  int unsigned fault_id   = 0;   // 0: no fault active
  int          fault_tile = -1;  // tile instance index (0..15) for tile faults

endpackage
