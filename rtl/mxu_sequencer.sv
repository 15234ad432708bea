// =============================================================================
// mxu_sequencer.sv  Beat pairing, loop control and broadcast ranks
// =============================================================================

module mxu_sequencer
  import mxu_pkg::LINE_BYTES;
  import mxu_pkg::WEIGHT_WIDTH;
#(
  parameter int LANES = mxu_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         fabric_rst_n,
  input  logic                         scan_en,

  input  logic                         feat_valid,
  input  logic [8*LINE_BYTES-1:0]      feat_data,
  input  logic                         wgt_valid,
  input  logic [16*WEIGHT_WIDTH-1:0]   wgt_data,

  input  logic                         apply_request,
  input  logic [4:0]                   staged_base,
  input  logic                         staged_stride2,
  input  logic                         staged_dilation2,
  input  logic [8:0]                   staged_loop_len,
  input  logic [7:0]                   staged_interval,
  output logic                         apply_acknowledge,

  output logic                         spine_rst_n,
  output logic                         core_rst_n,
  output logic                         tile_valid,
  output logic                         tile_first,
  output logic                         tile_last,
  output logic [4:0]                   tile_base,
  output logic                         tile_stride2,
  output logic                         tile_dilation2,
  output logic [8*LINE_BYTES-1:0]      tile_feat,
  output logic [16*WEIGHT_WIDTH-1:0]   tile_wgt,

  output logic                         west_rst_n,
  output logic                         west_valid,
  output logic                         west_first,
  output logic                         west_last,
  output logic [4:0]                   west_base,
  output logic                         west_stride2,
  output logic                         west_dilation2,
  output logic [8*LINE_BYTES-1:0]      west_feat,
  output logic [8*WEIGHT_WIDTH-1:0]    west_wgt,

  output logic                         east_rst_n,
  output logic                         east_valid,
  output logic                         east_first,
  output logic                         east_last,
  output logic [4:0]                   east_base,
  output logic                         east_stride2,
  output logic                         east_dilation2,
  output logic [8*LINE_BYTES-1:0]      east_feat,
  output logic [8*WEIGHT_WIDTH-1:0]    east_wgt,

  output logic [3:0]                   drain_start,

  output logic                         sample_due,
  output logic [7:0]                   beat_index,
  output logic                         idle_step,
  output logic                         misaligned
);

  localparam int WORDS       = (LANES + 1) / 2;
  localparam int DRAIN_DEPTH = 4 + 3 * WORDS;

  // ===========================================================================
  // Port rank
  // ===========================================================================

  logic                       port_rst_n;
  logic                       port_feat_valid;
  logic                       port_wgt_valid;
  logic [8*LINE_BYTES-1:0]    port_feat;
  logic [16*WEIGHT_WIDTH-1:0] port_wgt;

  always_ff @(posedge clk) begin
    port_rst_n      <= rst_n;
    port_feat_valid <= feat_valid;
    port_wgt_valid  <= wgt_valid;
    port_feat       <= feat_data;
    port_wgt        <= wgt_data;
  end

  // The fabric's STATUS.CORE_RESET samples the port rank's copy, so the
  // crossing starts at a flip-flop and not at the port.
  assign core_rst_n = port_rst_n;

  logic beat;

  assign beat = port_rst_n & port_feat_valid & port_wgt_valid;

  // ===========================================================================
  // Configuration handshake
  // ===========================================================================

  logic request;

  mxu_sync request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apply_request),
    .q     (request)
  );

  logic       copy_held;
  logic [1:0] copy_settle;
  logic       copy_load;
  logic       boundary;
  logic       commit;

  assign copy_load = request & ~copy_held & ~apply_acknowledge;
  assign commit    = copy_held & (request | apply_acknowledge) & port_rst_n & (copy_settle == 2'd0) & boundary;

  // The handshake and the copy follow the fabric reset alone, so a core reset
  // neither ends an APPLY nor loses its copy. A request that falls before the
  // first commit aborts the copy, so a fabric reset in the middle of an APPLY
  // never commits half-written staging values.
  //
  // A core reset empties the shadow. A copy whose request is still high at
  // the reset is held for a commit after the reset, committed or not before
  // it, and the acknowledge stays high until then. A copy whose request has
  // already fallen is dropped on the edge after its acknowledge falls, since
  // its handshake has ended. The settle restarts at 3 in reset, which keeps
  // loops whose first beat is in the four cycles from the release on the
  // reset configuration.
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      copy_held         <= 1'b0;
      copy_settle       <= 2'd0;
      apply_acknowledge <= 1'b0;
    end else begin
      if (copy_load) begin
        copy_held   <= 1'b1;
        copy_settle <= port_rst_n ? 2'd2 : 2'd3;
      end else if (!request && !apply_acknowledge) begin
        copy_held <= 1'b0;
      end else if (!port_rst_n) begin
        copy_held   <= copy_held | apply_acknowledge;
        copy_settle <= 2'd3;
      end else if (commit) begin
        copy_held <= 1'b0;
      end else if (copy_settle != 2'd0) begin
        copy_settle <= copy_settle - 2'd1;
      end

      if (commit) begin
        apply_acknowledge <= 1'b1;
      end else if (!request && !copy_held) begin
        apply_acknowledge <= 1'b0;
      end
    end
  end

  // Copy of the staging words
  logic       copy_clk;
  logic [4:0] copy_base;
  logic       copy_stride2;
  logic       copy_dilation2;
  logic [8:0] copy_loop_len;
  logic [7:0] copy_interval;

  mxu_clock_gate copy_gate (
    .clk         (clk),
    .enable      (copy_load | ~fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // Constants are loaded in reset, so the staging words are only ever sampled
  // behind the synchronized request.
  always_ff @(posedge copy_clk) begin
    if (!fabric_rst_n) begin
      copy_base      <= 5'd0;
      copy_stride2   <= 1'b0;
      copy_dilation2 <= 1'b0;
      copy_loop_len  <= 9'd64;
      copy_interval  <= 8'd8;
    end else begin
      copy_base      <= staged_base;
      copy_stride2   <= staged_stride2;
      copy_dilation2 <= staged_dilation2;
      copy_loop_len  <= staged_loop_len;
      copy_interval  <= staged_interval;
    end
  end

  // Shadow configuration
  logic       shadow_clk;
  logic [4:0] shadow_base;
  logic       shadow_stride2;
  logic       shadow_dilation2;
  logic [7:0] shadow_last;
  logic [7:0] shadow_interval;

  mxu_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (commit | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!port_rst_n) begin
      shadow_base      <= 5'd0;
      shadow_stride2   <= 1'b0;
      shadow_dilation2 <= 1'b0;
      shadow_last      <= 8'd63;
      shadow_interval  <= 8'd8;
    end else begin
      shadow_base      <= copy_base;
      shadow_stride2   <= copy_stride2;
      shadow_dilation2 <= copy_dilation2;
      shadow_last      <= 8'(copy_loop_len - 9'd1);
      shadow_interval  <= copy_interval;
    end
  end

  // ===========================================================================
  // Loop counter
  // ===========================================================================

  logic [7:0] beat_count;
  logic [7:0] loop_last;
  logic [7:0] interval_phase;
  logic       first;
  logic       last;
  logic       due;

  assign first    = beat & (beat_count == 8'd0);
  assign last     = beat & (beat_count == loop_last);
  assign boundary = last | (~beat & (beat_count == 8'd0));
  assign due      = (shadow_interval != 8'd0) & (interval_phase == 8'd0);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beat_count     <= 8'd0;
      loop_last      <= 8'd63;
      interval_phase <= 8'd0;
    end else begin
      if (last) begin
        beat_count <= 8'd0;
      end else if (beat) begin
        beat_count <= beat_count + 8'd1;
      end

      if (first) begin
        loop_last <= shadow_last;
      end

      if (commit) begin
        interval_phase <= 8'd0;
      end else if (first) begin
        interval_phase <= (interval_phase + 8'd1 == shadow_interval) ? 8'd0 : interval_phase + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Rank A
  // ===========================================================================

  // The spine's units take their reset from a copy of their own, held with
  // the opposite sense so that synthesis keeps it apart from the tiles' copy.
  // The tiles' copy then drives only the two banks of rank B.
  logic spine_reset;
  logic tile_rst_n;

  always_ff @(posedge clk) begin
    spine_reset <= ~port_rst_n;
  end

  assign spine_rst_n = ~spine_reset;

  always_ff @(posedge clk) begin
    tile_rst_n <= port_rst_n;
    tile_valid <= beat;
    tile_first <= first;
    tile_last  <= last;
    sample_due <= first & due;
    idle_step  <= port_rst_n & ~port_feat_valid & ~port_wgt_valid;
    misaligned <= port_rst_n & (port_feat_valid ^ port_wgt_valid);

    if (first) begin
      tile_base      <= shadow_base;
      tile_stride2   <= shadow_stride2;
      tile_dilation2 <= shadow_dilation2;
    end
  end

  logic rank_clk;

  mxu_clock_gate rank_gate (
    .clk         (clk),
    .enable      (beat | ~port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    tile_feat  <= port_feat;
    tile_wgt   <= port_wgt;
    beat_index <= beat_count;
  end

  // ===========================================================================
  // Rank B
  // ===========================================================================

  // Drain starts of the schedule below, one cycle ahead of the tile ports
  logic [3:0] drain_issue;

  // West bank, tiles 0 to 7
  logic west_clk;

  mxu_clock_gate west_gate (
    .clk         (clk),
    .enable      (tile_valid | ~tile_rst_n),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  logic [1:0] west_drain;

  always_ff @(posedge clk) begin
    west_rst_n <= tile_rst_n;
    west_valid <= tile_valid;
    west_drain <= drain_issue[1:0];
  end

  always_ff @(posedge west_clk) begin
    west_first     <= tile_first;
    west_last      <= tile_last;
    west_base      <= tile_base;
    west_stride2   <= tile_stride2;
    west_dilation2 <= tile_dilation2;
    west_feat      <= tile_feat;
    west_wgt       <= tile_wgt[8*WEIGHT_WIDTH-1:0];
  end

  // East bank, tiles 8 to 15. Every bit is held inverted and restored at the
  // output, because synthesis would otherwise merge the two banks' copies of
  // the same rank A bit.
  logic                      east_clk;
  logic                      east_reset;
  logic                      east_valid_n;
  logic                      east_first_n;
  logic                      east_last_n;
  logic [4:0]                east_base_n;
  logic                      east_stride2_n;
  logic                      east_dilation2_n;
  logic [8*LINE_BYTES-1:0]   east_feat_n;
  logic [8*WEIGHT_WIDTH-1:0] east_wgt_n;

  mxu_clock_gate east_gate (
    .clk         (clk),
    .enable      (tile_valid | ~tile_rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  logic [1:0] east_drain_n;

  always_ff @(posedge clk) begin
    east_reset   <= ~tile_rst_n;
    east_valid_n <= ~tile_valid;
    east_drain_n <= ~drain_issue[3:2];
  end

  always_ff @(posedge east_clk) begin
    east_first_n     <= ~tile_first;
    east_last_n      <= ~tile_last;
    east_base_n      <= ~tile_base;
    east_stride2_n   <= ~tile_stride2;
    east_dilation2_n <= ~tile_dilation2;
    east_feat_n      <= ~tile_feat;
    east_wgt_n       <= ~tile_wgt[16*WEIGHT_WIDTH-1:8*WEIGHT_WIDTH];
  end

  assign east_rst_n     = ~east_reset;
  assign east_valid     = ~east_valid_n;
  assign east_first     = ~east_first_n;
  assign east_last      = ~east_last_n;
  assign east_base      = ~east_base_n;
  assign east_stride2   = ~east_stride2_n;
  assign east_dilation2 = ~east_dilation2_n;
  assign east_feat      = ~east_feat_n;
  assign east_wgt       = ~east_wgt_n;

  // Both banks are checked, because the east bank's inversion is a path of
  // its own.
  always_ff @(posedge clk) begin
    port_to_tile: assert (!$past(rst_n, 3) || (west_valid == $past(feat_valid & wgt_valid, 3)
                                              && east_valid == $past(feat_valid & wgt_valid, 3)));
  end

  // ===========================================================================
  // Drain schedule
  // ===========================================================================

  logic [DRAIN_DEPTH:1] drain_pipe;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      drain_pipe <= '0;
    end else begin
      drain_pipe <= {drain_pipe[DRAIN_DEPTH-1:1], tile_valid & tile_last};
    end
  end

  // Each group's drain_start passes its half's bank of rank B
  for (genvar group = 0; group < 4; group++) begin : g_drain
    assign drain_issue[group] = drain_pipe[4 + WORDS * group];
  end

  assign drain_start = {~east_drain_n, west_drain};

endmodule
