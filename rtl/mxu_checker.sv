// =============================================================================
// mxu_checker.sv  Sampled replay of one lane on a spare lane
// =============================================================================

module mxu_checker
  import mxu_pkg::ACC_WIDTH;
  import mxu_pkg::DRAIN_WIDTH;
  import mxu_pkg::LINE_BYTES;
  import mxu_pkg::TAPS;
  import mxu_pkg::WEIGHT_WIDTH;
#(
  parameter int LANES = mxu_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         fabric_rst_n,
  input  logic                         scan_en,

  input  logic                         beat_valid,
  input  logic                         beat_first,
  input  logic                         beat_last,
  input  logic [4:0]                   beat_base,
  input  logic                         beat_stride2,
  input  logic                         beat_dilation2,
  input  logic [8*LINE_BYTES-1:0]      beat_feat,
  input  logic [16*WEIGHT_WIDTH-1:0]   beat_wgt,
  input  logic [7:0]                   beat_index,
  input  logic                         sample_due,
  input  logic                         idle_step,
  input  logic                         misaligned,

  input  logic                         res_valid,
  input  logic [4*DRAIN_WIDTH-1:0]     res_data,

  input  logic                         inject_request,
  input  logic [4:0]                   inject_bit,
  output logic                         inject_acknowledge,

  output logic [3:0]                   checks_gray,
  output logic [3:0]                   mismatches_gray,
  output logic [3:0]                   skipped_gray,
  output logic [3:0]                   misaligned_gray,

  output logic                         report_valid,
  input  logic                         report_acknowledge,
  output logic [31:0]                  report_sample,
  output logic [2:0]                   report_lane,
  output logic [ACC_WIDTH-1:0]         report_drained,
  output logic [ACC_WIDTH-1:0]         report_replayed
);

  localparam int WORDS = (LANES + 1) / 2;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    CAPTURE = 2'd1,
    FULL    = 2'd2,
    REPLAY  = 2'd3
  } buffer_state_t;

  // ===========================================================================
  // Sample rotation
  // ===========================================================================

  logic        number_clk;
  logic [31:0] sample_number;
  logic [2:0]  sample_lane;
  logic [3:0]  sample_tile;
  logic        capture_done;

  assign sample_tile = sample_number[3:0];

  mxu_clock_gate number_gate (
    .clk         (clk),
    .enable      (capture_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (!rst_n) begin
      sample_number <= '0;
    end else begin
      sample_number <= sample_number + 32'd1;
    end
  end

  // The weight capture selects its tile by a one-hot copy of sample_tile,
  // which stands beside the select near rank A instead of at the checker.
  logic [15:0] capture_select;

  always_ff @(posedge number_clk) begin
    if (!rst_n) begin
      capture_select <= 16'd1;
    end else begin
      capture_select <= {capture_select[14:0], capture_select[15]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_lane <= 3'd0;
    end else if (capture_done && sample_tile == 4'd15) begin
      sample_lane <= (sample_lane == 3'(LANES - 1)) ? 3'd0 : sample_lane + 3'd1;
    end
  end

  // ===========================================================================
  // Buffer claim
  // ===========================================================================

  buffer_state_t state [2];
  logic          start;
  logic          claim;
  logic          claim_buffer;
  logic          skip;
  logic          capturing;
  logic          capture_buffer;
  logic          capture_beat;

  assign start        = beat_valid & beat_first & sample_due;
  assign claim        = start & (state[0] == FREE || state[1] == FREE);
  assign claim_buffer = state[0] != FREE;
  assign skip         = start & ~claim;
  assign capture_beat = claim | (capturing & beat_valid);
  assign capture_done = capturing & beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing      <= 1'b0;
      capture_buffer <= 1'b0;
    end else if (claim) begin
      capturing      <= 1'b1;
      capture_buffer <= claim_buffer;
    end else if (capture_done) begin
      capturing      <= 1'b0;
    end
  end

  // ===========================================================================
  // Capture register
  // ===========================================================================

  logic                    capture_clk;
  logic                    capture_write;
  logic                    capture_target;
  logic                    capture_last;
  logic [7:0]              capture_index;
  logic [8*LINE_BYTES-1:0] capture_line;
  logic [WEIGHT_WIDTH-1:0] capture_weights;
  logic [WEIGHT_WIDTH-1:0] selected_weights;

  always_comb begin
    selected_weights = '0;
    for (int tile = 0; tile < 16; tile++) begin
      selected_weights |= beat_wgt[WEIGHT_WIDTH*tile +: WEIGHT_WIDTH] & {WEIGHT_WIDTH{capture_select[tile]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= capture_beat;
    end
  end

  mxu_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_target  <= claim ? claim_buffer : capture_buffer;
    capture_last    <= beat_last;
    capture_index   <= beat_index;
    capture_line    <= beat_feat;
    capture_weights <= selected_weights;
  end

  always_ff @(posedge clk) begin
    if (rst_n && capture_beat) begin
      select_follows_tile: assert (capture_select == 16'd1 << sample_tile);
    end
  end

  // ===========================================================================
  // Replay buffers
  // ===========================================================================

  logic                         replay_active;
  logic                         replay_buffer;
  logic                         replay_start;
  logic                         replay_pick;
  logic                         read_issue;
  logic [7:0]                   read_address;
  logic                         compare;

  logic [31:0]                  buffer_number [2];
  logic [2:0]                   buffer_lane [2];
  logic [4:0]                   buffer_base [2];
  logic                         buffer_stride2 [2];
  logic                         buffer_dilation2 [2];
  logic [7:0]                   buffer_last [2];
  logic [8*LINE_BYTES-1:0]      buffer_line [2];
  logic [WEIGHT_WIDTH-1:0]      buffer_weights [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    buffer_state_t state_q;
    logic          writing;
    logic          reading;
    logic          enable;
    logic [7:0]    address;
    logic [7:0]    last_q;
    logic          sample_clk;
    logic [31:0]   number_q;
    logic [2:0]    lane_q;
    logic [4:0]    base_q;
    logic          stride2_q;
    logic          dilation2_q;

    assign writing = capture_write & (capture_target == 1'(buffer));
    assign reading = read_issue & (replay_buffer == 1'(buffer));
    assign enable  = writing | reading;
    assign address = writing ? capture_index : read_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= FREE;
      end else begin
        case (state_q)
          FREE:    if (claim && claim_buffer == 1'(buffer)) state_q <= CAPTURE;
          CAPTURE: if (writing && capture_last) state_q <= FULL;
          FULL:    if (replay_start && replay_pick == 1'(buffer)) state_q <= REPLAY;
          REPLAY:  if (compare && replay_buffer == 1'(buffer)) state_q <= FREE;
        endcase
      end

      if (writing && capture_last) begin
        last_q <= capture_index;
      end
    end

    // Sample record
    mxu_clock_gate sample_gate (
      .clk         (clk),
      .enable      ((claim & claim_buffer == 1'(buffer)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      number_q    <= sample_number;
      lane_q      <= sample_lane;
      base_q      <= beat_base;
      stride2_q   <= beat_stride2;
      dilation2_q <= beat_dilation2;
    end

    assign state[buffer]            = state_q;
    assign buffer_last[buffer]      = last_q;
    assign buffer_number[buffer]    = number_q;
    assign buffer_lane[buffer]      = lane_q;
    assign buffer_base[buffer]      = base_q;
    assign buffer_stride2[buffer]   = stride2_q;
    assign buffer_dilation2[buffer] = dilation2_q;

    mxu_sram_256x128 line_low (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (writing),
      .addr_in (address),
      .wd_in   (capture_line[127:0]),
      .rd_out  (buffer_line[buffer][127:0])
    );

    mxu_sram_256x128 line_high (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (writing),
      .addr_in (address),
      .wd_in   (capture_line[255:128]),
      .rd_out  (buffer_line[buffer][255:128])
    );

    mxu_sram_256x32 weight (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (writing),
      .addr_in (address),
      .wd_in   (capture_weights),
      .rd_out  (buffer_weights[buffer])
    );
  end

  // ===========================================================================
  // Drained result pickup
  // ===========================================================================

  // Beat k of a drain leaves the output rank a fixed 9 + k cycles after the
  // loop's last beat passes this stage, so the word is taken by count. Each
  // buffer counts on its own, because the next loop's capture can end before
  // the word of the last one has come out.
  logic [ACC_WIDTH-1:0] drained [2];
  logic [1:0]           drained_valid;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_drained
    logic                 start_count;
    logic                 counting;
    logic [4:0]           count;
    logic [2:0]           slot;
    logic                 pickup;
    logic                 valid_q;
    logic                 drained_clk;
    logic [ACC_WIDTH-1:0] word_q;

    assign start_count = capture_done & (capture_buffer == 1'(buffer));
    assign pickup      = counting & (count == 5'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counting <= 1'b0;
        valid_q  <= 1'b0;
      end else begin
        if (start_count) begin
          counting <= 1'b1;
        end else if (pickup) begin
          counting <= 1'b0;
        end

        if (pickup) begin
          valid_q <= 1'b1;
        end else if (compare && replay_buffer == 1'(buffer)) begin
          valid_q <= 1'b0;
        end
      end

      if (start_count) begin
        count <= 5'(8 + WORDS * sample_tile[3:2] + sample_lane[2:1]);
        slot  <= {sample_tile[1:0], sample_lane[0]};
      end else if (counting) begin
        count <= count - 5'd1;
      end

      pickup_on_result: assert (!pickup || res_valid);
    end

    mxu_clock_gate drained_gate (
      .clk         (clk),
      .enable      (pickup | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (drained_clk)
    );

    always_ff @(posedge drained_clk) begin
      word_q <= res_data[ACC_WIDTH*slot +: ACC_WIDTH];
    end

    assign drained_valid[buffer] = valid_q;
    assign drained[buffer]       = word_q;
  end

  // ===========================================================================
  // Replay reads
  // ===========================================================================

  logic       read_finished;
  logic       read_pending;
  logic [1:0] entry_count;
  logic       step_grant;
  logic       consume;

  assign replay_start = ~replay_active & (state[0] == FULL || state[1] == FULL);
  assign replay_pick  = state[0] != FULL;
  assign consume      = replay_active & step_grant & (entry_count != 2'd0);

  // A read is issued only when the entry it will land in is free by then, as
  // the SRAM output holds for one cycle and cannot wait.
  assign read_issue = replay_active & ~read_finished & ((entry_count + 2'(read_pending) != 2'd2) | consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_buffer <= 1'b0;
      read_finished <= 1'b0;
      read_pending  <= 1'b0;
      read_address  <= 8'd0;
      step_grant    <= 1'b0;
    end else begin
      step_grant   <= idle_step;
      read_pending <= read_issue;

      if (replay_start) begin
        replay_active <= 1'b1;
        replay_buffer <= replay_pick;
        read_finished <= 1'b0;
        read_address  <= 8'd0;
      end else begin
        if (compare) begin
          replay_active <= 1'b0;
        end
        if (read_issue) begin
          read_address  <= read_address + 8'd1;
          read_finished <= read_address == buffer_last[replay_buffer];
        end
      end
    end
  end

  // ===========================================================================
  // Window select
  // ===========================================================================

  logic [WEIGHT_WIDTH-1:0]    read_weights;
  logic [2:0]                 replay_lane;
  logic [5:0]                 lane_offset;
  logic [TAPS-1:0][7:0]       read_taps;

  assign read_weights = buffer_weights[replay_buffer];
  assign replay_lane  = buffer_lane[replay_buffer];
  assign lane_offset  = 6'(buffer_base[replay_buffer]) + (buffer_stride2[replay_buffer] ? {2'b0, replay_lane, 1'b0} : {3'b0, replay_lane});

  // The positions follow the replayed buffer's record, which holds still
  // through a replay, and are registered so that the SRAM data passes only
  // the byte select. A read's data arrives two cycles after replay_buffer
  // changes, and the positions are ready one cycle after it. The buffer that
  // is not replayed gets position 32, which selects zero, so the two buffers'
  // bytes are simply ORed.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [5:0]      position;
    logic [1:0][7:0] buffer_byte;

    assign position = lane_offset + (buffer_dilation2[replay_buffer] ? 6'(2 * tap) : 6'(tap));

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_byte
      logic [LINE_BYTES-1:0][7:0] line;
      logic [5:0]                 position_q;

      always_ff @(posedge clk) begin
        position_q <= (replay_buffer == 1'(buffer)) ? position : 6'd32;
        position_ready: assert (!rst_n || !read_pending || replay_buffer != 1'(buffer) || position_q == position);
      end

      assign line                = buffer_line[buffer];
      assign buffer_byte[buffer] = position_q[5] ? 8'd0 : line[position_q[4:0]];
    end

    assign read_taps[tap] = buffer_byte[0] | buffer_byte[1];
  end

  // ===========================================================================
  // Step buffer
  // ===========================================================================

  // Two entries in order. The spare lane reads the head register directly,
  // so the select between entries stands ahead of the head, not ahead of the
  // multipliers.
  logic                    head_full;
  logic                    tail_full;
  logic                    head_load;
  logic                    head_from_tail;
  logic                    tail_load;
  logic [TAPS-1:0][7:0]    head_taps;
  logic [WEIGHT_WIDTH-1:0] head_weights;
  logic [TAPS-1:0][7:0]    tail_taps;
  logic [WEIGHT_WIDTH-1:0] tail_weights;

  assign entry_count    = 2'(head_full) + 2'(tail_full);
  assign head_from_tail = consume & tail_full;
  assign head_load      = head_from_tail | (read_pending & (~head_full | consume));
  assign tail_load      = read_pending & head_full & (~consume | tail_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else begin
      head_full <= head_load | (head_full & ~consume);
      tail_full <= tail_load | (tail_full & ~consume);
    end
  end

  logic head_clk;
  logic tail_clk;

  mxu_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mxu_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_taps    <= head_from_tail ? tail_taps : read_taps;
    head_weights <= head_from_tail ? tail_weights : read_weights;
  end

  always_ff @(posedge tail_clk) begin
    tail_taps    <= read_taps;
    tail_weights <= read_weights;
  end

  // ===========================================================================
  // Spare lane
  // ===========================================================================

  logic [7:0]           step_index;
  logic                 step_first;
  logic                 step_last;
  logic [1:0]           finish_pipe;
  logic                 replay_done;
  logic [ACC_WIDTH-1:0] replayed;

  assign step_first = step_index == 8'd0;
  assign step_last  = step_index == buffer_last[replay_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_index  <= 8'd0;
      finish_pipe <= 2'b00;
      replay_done <= 1'b0;
    end else begin
      if (replay_start) begin
        step_index <= 8'd0;
      end else if (consume) begin
        step_index <= step_index + 8'd1;
      end

      finish_pipe <= {finish_pipe[0], consume & step_last};

      if (finish_pipe[1]) begin
        replay_done <= 1'b1;
      end else if (compare) begin
        replay_done <= 1'b0;
      end
    end
  end

  mxu_lane spare_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tap_valid (consume),
    .tap_first (step_first),
    .tap_last  (step_last),
    .features  (head_taps),
    .weights   (head_weights),
    .drain     (replayed)
  );

  // ===========================================================================
  // Compare
  // ===========================================================================

  logic                 inject_armed;
  logic [4:0]           inject_select;
  logic [ACC_WIDTH-1:0] replayed_final;
  logic                 match;

  assign compare        = replay_done & drained_valid[replay_buffer];
  assign replayed_final = replayed ^ (ACC_WIDTH'(inject_armed) << inject_select);
  assign match          = replayed_final == drained[replay_buffer];

  // ===========================================================================
  // Inject handshake
  // ===========================================================================

  logic inject_synced;
  logic inject_arm;

  mxu_sync inject_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (inject_request),
    .q     (inject_synced)
  );

  assign inject_arm = inject_synced & ~inject_acknowledge;

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      inject_acknowledge <= 1'b0;
    end else if (inject_arm) begin
      inject_acknowledge <= 1'b1;
    end else if (!inject_synced) begin
      inject_acknowledge <= 1'b0;
    end

    if (!rst_n || !fabric_rst_n) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (compare) begin
      inject_armed <= 1'b0;
    end

    // An arming on a compare's edge applies to the next compare, so it
    // brings its own bit. A second arming before any compare keeps the bit.
    if (!rst_n || !fabric_rst_n) begin
      inject_select <= 5'd0;
    end else if (inject_arm && (!inject_armed || compare)) begin
      inject_select <= inject_bit;
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary = gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      checks_gray     <= 4'd0;
      mismatches_gray <= 4'd0;
      skipped_gray    <= 4'd0;
      misaligned_gray <= 4'd0;
    end else begin
      if (compare && match) begin
        checks_gray <= gray_increment(checks_gray);
      end
      if (compare && !match) begin
        mismatches_gray <= gray_increment(mismatches_gray);
      end
      if (skip) begin
        skipped_gray <= gray_increment(skipped_gray);
      end
      if (misaligned) begin
        misaligned_gray <= gray_increment(misaligned_gray);
      end
    end
  end

  // ===========================================================================
  // First-fault holder
  // ===========================================================================

  logic report_synced;
  logic report_busy;
  logic report_load;
  logic report_clk;

  mxu_sync report_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (report_acknowledge),
    .q     (report_synced)
  );

  assign report_load = compare & ~match & ~report_busy;

  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      report_valid <= 1'b0;
      report_busy  <= 1'b0;
    end else if (report_load) begin
      report_valid <= 1'b1;
      report_busy  <= 1'b1;
    end else if (report_valid) begin
      report_valid <= ~report_synced;
    end else if (!report_synced) begin
      report_busy  <= 1'b0;
    end
  end

  mxu_clock_gate report_gate (
    .clk         (clk),
    .enable      (report_load | ~fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_sample   <= buffer_number[replay_buffer];
    report_lane     <= buffer_lane[replay_buffer];
    report_drained  <= drained[replay_buffer];
    report_replayed <= replayed_final;
  end

endmodule
