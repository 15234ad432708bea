// =============================================================================
// ganymede_mxu.sv  INT8 convolution MAC array with sampled checking
// =============================================================================

module ganymede_mxu
  import mxu_pkg::ACC_WIDTH;
  import mxu_pkg::DRAIN_WIDTH;
  import mxu_pkg::LINE_BYTES;
  import mxu_pkg::WEIGHT_WIDTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        feat_valid,
  input  logic [8*LINE_BYTES-1:0]     feat_data,
  input  logic                        wgt_valid,
  input  logic [16*WEIGHT_WIDTH-1:0]  wgt_data,
  output logic                        res_valid,
  output logic [4*DRAIN_WIDTH-1:0]    res_data,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic                        hwrite,
  input  logic                        hmastlock,
  input  logic                        hready,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic [2:0]                  hsize,
  input  logic [2:0]                  hburst,
  input  logic [3:0]                  hprot,
  input  logic [31:0]                 hwdata,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic                        fault,
  input  logic                        scan_en,
  input  logic [9:0]                  scan_in,
  output logic [9:0]                  scan_out
);

  // Bursts are taken as single transfers. Chains 8 and 9 hold the top's own
  // flops, which the flow stitches after placement.
  logic unused_inputs;

  assign unused_inputs = ^{hmastlock, htrans[0], hburst, hprot, scan_in[9:8]};
  assign scan_out[9:8] = '0;

  // ===========================================================================
  // Fabric reset
  // ===========================================================================

  logic fabric_rst_n;

  // The fabric reset crosses from an hclk flop, because the port's input
  // delay alone would use up the crossing's one-period bound.
  logic fabric_reset_hold;

  always_ff @(posedge hclk) begin
    fabric_reset_hold <= hresetn;
  end

  mxu_sync u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_reset_hold),
    .q     (fabric_rst_n)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic                       apply_request;
  logic [4:0]                 staged_base;
  logic                       staged_stride2;
  logic                       staged_dilation2;
  logic [8:0]                 staged_loop_len;
  logic [7:0]                 staged_interval;
  logic                       apply_acknowledge;

  logic                       spine_rst_n;
  logic                       core_rst_n;
  logic                       tile_valid;
  logic                       tile_first;
  logic                       tile_last;
  logic [4:0]                 tile_base;
  logic                       tile_stride2;
  logic                       tile_dilation2;
  logic [8*LINE_BYTES-1:0]    tile_feat;
  logic [16*WEIGHT_WIDTH-1:0] tile_wgt;

  // Rank B by bank, 0 west (tiles 0 to 7) and 1 east (tiles 8 to 15)
  logic [1:0]                      bank_rst_n;
  logic [1:0]                      bank_valid;
  logic [1:0]                      bank_first;
  logic [1:0]                      bank_last;
  logic [1:0][4:0]                 bank_base;
  logic [1:0]                      bank_stride2;
  logic [1:0]                      bank_dilation2;
  logic [1:0][8*LINE_BYTES-1:0]    bank_feat;
  logic [1:0][8*WEIGHT_WIDTH-1:0]  bank_wgt;

  logic [3:0]                 drain_start;

  logic                       sample_due;
  logic [7:0]                 beat_index;
  logic                       idle_step;
  logic                       misaligned;

  mxu_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .scan_en           (scan_en),
    .feat_valid        (feat_valid),
    .feat_data         (feat_data),
    .wgt_valid         (wgt_valid),
    .wgt_data          (wgt_data),
    .apply_request     (apply_request),
    .staged_base       (staged_base),
    .staged_stride2    (staged_stride2),
    .staged_dilation2  (staged_dilation2),
    .staged_loop_len   (staged_loop_len),
    .staged_interval   (staged_interval),
    .apply_acknowledge (apply_acknowledge),
    .spine_rst_n       (spine_rst_n),
    .core_rst_n        (core_rst_n),
    .tile_valid        (tile_valid),
    .tile_first        (tile_first),
    .tile_last         (tile_last),
    .tile_base         (tile_base),
    .tile_stride2      (tile_stride2),
    .tile_dilation2    (tile_dilation2),
    .tile_feat         (tile_feat),
    .tile_wgt          (tile_wgt),
    .west_rst_n        (bank_rst_n[0]),
    .west_valid        (bank_valid[0]),
    .west_first        (bank_first[0]),
    .west_last         (bank_last[0]),
    .west_base         (bank_base[0]),
    .west_stride2      (bank_stride2[0]),
    .west_dilation2    (bank_dilation2[0]),
    .west_feat         (bank_feat[0]),
    .west_wgt          (bank_wgt[0]),
    .east_rst_n        (bank_rst_n[1]),
    .east_valid        (bank_valid[1]),
    .east_first        (bank_first[1]),
    .east_last         (bank_last[1]),
    .east_base         (bank_base[1]),
    .east_stride2      (bank_stride2[1]),
    .east_dilation2    (bank_dilation2[1]),
    .east_feat         (bank_feat[1]),
    .east_wgt          (bank_wgt[1]),
    .drain_start       (drain_start),
    .sample_due        (sample_due),
    .beat_index        (beat_index),
    .idle_step         (idle_step),
    .misaligned        (misaligned)
  );

  // ===========================================================================
  // Tiles
  // ===========================================================================

  logic [15:0]                  tile_out_valid;
  logic [15:0][DRAIN_WIDTH-1:0] tile_out_data;

  logic [15:0][1:0]             tile_scan_in;
  logic [15:0][1:0]             tile_scan_out;

  for (genvar tile = 0; tile < 16; tile++) begin : u_tile
    mxu_tile u_tile (
      .clk          (clk),
      .rst_n        (bank_rst_n[tile / 8]),
      .in_valid     (bank_valid[tile / 8]),
      .in_first     (bank_first[tile / 8]),
      .in_last      (bank_last[tile / 8]),
      .in_base      (bank_base[tile / 8]),
      .in_stride2   (bank_stride2[tile / 8]),
      .in_dilation2 (bank_dilation2[tile / 8]),
      .in_feat      (bank_feat[tile / 8]),
      .in_wgt       (bank_wgt[tile / 8][WEIGHT_WIDTH*(tile % 8) +: WEIGHT_WIDTH]),
      .drain_start  (drain_start[tile / 4]),
      .out_valid    (tile_out_valid[tile]),
      .out_data     (tile_out_data[tile]),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in[tile]),
      .scan_out     (tile_scan_out[tile])
    );
  end

  // ===========================================================================
  // Tile scan chains
  // ===========================================================================

  // Chain c passes both chains of the north tile 2c, then both of the south
  // tile 2c+1. A chain's last tile stands up to seven columns from its pin on
  // the east edge, far beyond the half-period budget of func, so its output
  // is gated by scan_en and holds at 0 outside shift.
  for (genvar column = 0; column < 8; column++) begin : scan_column
    assign tile_scan_in[2*column]     = {tile_scan_out[2*column][0], scan_in[column]};
    assign tile_scan_in[2*column + 1] = {tile_scan_out[2*column + 1][0], tile_scan_out[2*column][1]};
    assign scan_out[column]           = scan_en & tile_scan_out[2*column + 1][1];
  end

  // ===========================================================================
  // Result merge
  // ===========================================================================

  mxu_result_merge u_result_merge (
    .clk            (clk),
    .tile_rst_n     (spine_rst_n),
    .tile_out_valid (tile_out_valid),
    .tile_out_data  (tile_out_data),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  // ===========================================================================
  // Checker
  // ===========================================================================

  logic                 inject_request;
  logic [4:0]           inject_bit;
  logic                 inject_acknowledge;
  logic [3:0]           checks_gray;
  logic [3:0]           mismatches_gray;
  logic [3:0]           skipped_gray;
  logic [3:0]           misaligned_gray;
  logic                 report_valid;
  logic                 report_acknowledge;
  logic [31:0]          report_sample;
  logic [2:0]           report_lane;
  logic [ACC_WIDTH-1:0] report_drained;
  logic [ACC_WIDTH-1:0] report_replayed;

  mxu_checker u_checker (
    .clk                (clk),
    .rst_n              (spine_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (tile_valid),
    .beat_first         (tile_first),
    .beat_last          (tile_last),
    .beat_base          (tile_base),
    .beat_stride2       (tile_stride2),
    .beat_dilation2     (tile_dilation2),
    .beat_feat          (tile_feat),
    .beat_wgt           (tile_wgt),
    .beat_index         (beat_index),
    .sample_due         (sample_due),
    .idle_step          (idle_step),
    .misaligned         (misaligned),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .inject_request     (inject_request),
    .inject_bit         (inject_bit),
    .inject_acknowledge (inject_acknowledge),
    .checks_gray        (checks_gray),
    .mismatches_gray    (mismatches_gray),
    .skipped_gray       (skipped_gray),
    .misaligned_gray    (misaligned_gray),
    .report_valid       (report_valid),
    .report_acknowledge (report_acknowledge),
    .report_sample      (report_sample),
    .report_lane        (report_lane),
    .report_drained     (report_drained),
    .report_replayed    (report_replayed)
  );

  // ===========================================================================
  // Control registers
  // ===========================================================================

  mxu_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .hwrite             (hwrite),
    .hready             (hready),
    .haddr              (haddr),
    .htrans_active      (htrans[1]),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .fault              (fault),
    .core_rst_n         (core_rst_n),
    .apply_request      (apply_request),
    .staged_base        (staged_base),
    .staged_stride2     (staged_stride2),
    .staged_dilation2   (staged_dilation2),
    .staged_loop_len    (staged_loop_len),
    .staged_interval    (staged_interval),
    .apply_acknowledge  (apply_acknowledge),
    .inject_request     (inject_request),
    .inject_bit         (inject_bit),
    .inject_acknowledge (inject_acknowledge),
    .checks_gray        (checks_gray),
    .mismatches_gray    (mismatches_gray),
    .skipped_gray       (skipped_gray),
    .misaligned_gray    (misaligned_gray),
    .report_valid       (report_valid),
    .report_acknowledge (report_acknowledge),
    .report_sample      (report_sample),
    .report_lane        (report_lane),
    .report_drained     (report_drained),
    .report_replayed    (report_replayed)
  );

endmodule
