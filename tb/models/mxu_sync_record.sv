// =============================================================================
// mxu_sync_record.sv  Record of the synchronizer simulation model
// =============================================================================

package mxu_sync_record;

  // A change of d less than this before a clock edge falls in the first
  // stage's setup window, where the model may take it one edge later.
  localparam realtime WINDOW_NS = 0.04;

  bit      present   = 1'b0;
  int      instances = 0;
  realtime late [$];

endpackage
