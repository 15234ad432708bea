// =============================================================================
// mxu_ahb_regs.sv  AHB-Lite control registers and fabric-side crossings
// =============================================================================

module mxu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic        htrans_active,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        fault,

  input  logic        core_rst_n,

  output logic        apply_request,
  output logic [4:0]  staged_base,
  output logic        staged_stride2,
  output logic        staged_dilation2,
  output logic [8:0]  staged_loop_len,
  output logic [7:0]  staged_interval,
  input  logic        apply_acknowledge,

  output logic        inject_request,
  output logic [4:0]  inject_bit,
  input  logic        inject_acknowledge,

  input  logic [3:0]  checks_gray,
  input  logic [3:0]  mismatches_gray,
  input  logic [3:0]  skipped_gray,
  input  logic [3:0]  misaligned_gray,

  input  logic        report_valid,
  output logic        report_acknowledge,
  input  logic [31:0] report_sample,
  input  logic [2:0]  report_lane,
  input  logic [31:0] report_drained,
  input  logic [31:0] report_replayed
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [3:0] PATTERN     = 4'h0;
  localparam logic [3:0] LOOP_LEN    = 4'h1;
  localparam logic [3:0] INTERVAL    = 4'h2;
  localparam logic [3:0] APPLY       = 4'h3;
  localparam logic [3:0] CLEAR       = 4'h4;
  localparam logic [3:0] INJECT      = 4'h5;
  localparam logic [3:0] STATUS      = 4'h6;
  localparam logic [3:0] INJECT_BIT  = 4'h7;
  localparam logic [3:0] CHECKS      = 4'h8;
  localparam logic [3:0] MISMATCHES  = 4'h9;
  localparam logic [3:0] SKIPPED     = 4'hA;
  localparam logic [3:0] MISALIGNED  = 4'hB;
  localparam logic [3:0] FF_SAMPLE   = 4'hC;
  localparam logic [3:0] FF_LOCATION = 4'hD;
  localparam logic [3:0] FF_DRAINED  = 4'hE;
  localparam logic [3:0] FF_REPLAYED = 4'hF;

  // ===========================================================================
  // Crossings from clk
  // ===========================================================================

  logic core_running;
  logic apply_synced;
  logic inject_synced;
  logic report_synced;

  // Reads as core reset while hresetn is low.
  mxu_sync core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running)
  );

  mxu_sync #(
    .WIDTH (3)
  ) handshake_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({apply_acknowledge, inject_acknowledge, report_valid}),
    .q     ({apply_synced, inject_synced, report_synced})
  );

  logic [3:0][3:0] event_gray;

  mxu_sync #(
    .WIDTH (16)
  ) event_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     ({misaligned_gray, skipped_gray, mismatches_gray, checks_gray}),
    .q     (event_gray)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  logic       phase_active;
  logic       phase_write;
  logic       phase_legal;
  logic [3:0] phase_index;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_active <= 1'b0;
    end else begin
      phase_active <= hsel & hready & htrans_active;
    end

    phase_write <= hwrite;
    phase_index <= haddr[5:2];
    phase_legal <= (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (haddr[11:6] == 6'd0);
  end

  // ===========================================================================
  // Response
  // ===========================================================================

  logic core_reset;
  logic config_invalid;
  logic apply_pending;
  logic inject_pending;
  logic read_only;
  logic staging;
  logic write_refused;
  logic error;
  logic error_tail;
  logic write_accept;

  logic [31:0] loop_len;
  logic [31:0] interval;

  assign core_reset     = ~core_running;
  assign config_invalid = (loop_len < 32'd12) || (loop_len > 32'd256) || (interval > 32'd255);
  assign apply_pending  = apply_request | apply_synced;
  assign inject_pending = inject_request | inject_synced;

  assign read_only     = (phase_index == STATUS) || phase_index[3];
  assign staging       = (phase_index == PATTERN) || (phase_index == LOOP_LEN) || (phase_index == INTERVAL);
  assign write_refused = read_only
                       | (staging & apply_pending)
                       | ((phase_index == APPLY) & (core_reset | apply_pending | config_invalid))
                       | ((phase_index == INJECT) & (core_reset | inject_pending))
                       | ((phase_index == INJECT_BIT) & inject_pending);

  assign error        = phase_active & (~phase_legal | (phase_write & write_refused));
  assign write_accept = phase_active & phase_write & ~error;

  // ERROR takes two cycles, the first one with hreadyout low.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_tail <= 1'b0;
    end else begin
      error_tail <= error;
    end
  end

  assign hreadyout = ~error;
  assign hresp     = error | error_tail;

  // ===========================================================================
  // Staging registers
  // ===========================================================================

  logic [6:0] pattern;
  logic       loop_len_clk;
  logic       interval_clk;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pattern <= 7'd0;
    end else if (write_accept && phase_index == PATTERN) begin
      pattern <= {hwdata[9:8], hwdata[4:0]};
    end
  end

  mxu_clock_gate loop_len_gate (
    .clk         (hclk),
    .enable      ((write_accept & phase_index == LOOP_LEN) | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (loop_len_clk)
  );

  always_ff @(posedge loop_len_clk) begin
    if (!hresetn) begin
      loop_len <= 32'd64;
    end else begin
      loop_len <= hwdata;
    end
  end

  mxu_clock_gate interval_gate (
    .clk         (hclk),
    .enable      ((write_accept & phase_index == INTERVAL) | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk) begin
    if (!hresetn) begin
      interval <= 32'd8;
    end else begin
      interval <= hwdata;
    end
  end

  assign staged_base      = pattern[4:0];
  assign staged_stride2   = pattern[5];
  assign staged_dilation2 = pattern[6];
  assign staged_loop_len  = loop_len[8:0];
  assign staged_interval  = interval[7:0];

  // ===========================================================================
  // Command handshakes
  // ===========================================================================

  logic clear;

  assign clear = write_accept & (phase_index == CLEAR);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_request  <= 1'b0;
      inject_request <= 1'b0;
    end else begin
      if (write_accept && phase_index == APPLY) begin
        apply_request <= 1'b1;
      end else if (apply_synced) begin
        apply_request <= 1'b0;
      end

      if (write_accept && phase_index == INJECT) begin
        inject_request <= 1'b1;
      end else if (inject_synced) begin
        inject_request <= 1'b0;
      end
    end
  end

  // The bit crosses as held data with the INJECT request, since writes are
  // refused while the request or its acknowledge is high.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      inject_bit <= 5'd0;
    end else if (write_accept && phase_index == INJECT_BIT) begin
      inject_bit <= hwdata[4:0];
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================

  // The last sample follows the synchronizer while hresetn is low and for three
  // cycles after, so counts that the fabric reset cleared are never added.
  logic [1:0]       settle;
  logic             counting;
  logic [3:0][31:0] count;
  logic [3:0][3:0]  event_delta;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign counting = settle == 2'd3;

  for (genvar kind = 0; kind < 4; kind++) begin : g_event
    logic [3:0] binary;
    logic [3:0] last_sample;
    logic       count_clk;

    assign binary = event_gray[kind] ^ (event_gray[kind] >> 1) ^ (event_gray[kind] >> 2) ^ (event_gray[kind] >> 3);

    always_ff @(posedge hclk) begin
      last_sample <= binary;
    end

    assign event_delta[kind] = binary - last_sample;

    mxu_clock_gate count_gate (
      .clk         (hclk),
      .enable      ((counting & event_delta[kind] != 4'd0) | ~hresetn),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!hresetn) begin
        count[kind] <= 32'd0;
      end else begin
        count[kind] <= count[kind] + 32'(event_delta[kind]);
      end
    end
  end

  // ===========================================================================
  // Fault and first-fault record
  // ===========================================================================

  logic        report_arrive;
  logic        record_load;
  logic        record_valid;
  logic        record_clk;
  logic [31:0] record_sample;
  logic [2:0]  record_lane;
  logic [31:0] record_drained;
  logic [31:0] record_replayed;

  assign report_arrive = report_synced & ~report_acknowledge;
  assign record_load   = report_arrive & (~record_valid | clear);

  // A mismatch arriving with CLEAR wins, so fault and the record stay filled.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fault              <= 1'b0;
      report_acknowledge <= 1'b0;
      record_valid       <= 1'b0;
    end else begin
      if (counting && event_delta[1] != 4'd0) begin
        fault <= 1'b1;
      end else if (clear) begin
        fault <= 1'b0;
      end

      if (report_arrive) begin
        report_acknowledge <= 1'b1;
      end else if (!report_synced) begin
        report_acknowledge <= 1'b0;
      end

      if (record_load) begin
        record_valid <= 1'b1;
      end else if (clear) begin
        record_valid <= 1'b0;
      end
    end
  end

  mxu_clock_gate record_gate (
    .clk         (hclk),
    .enable      (record_load | clear | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!hresetn || !record_load) begin
      record_sample   <= 32'd0;
      record_lane     <= 3'd0;
      record_drained  <= 32'd0;
      record_replayed <= 32'd0;
    end else begin
      record_sample   <= report_sample;
      record_lane     <= report_lane;
      record_drained  <= report_drained;
      record_replayed <= report_replayed;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [31:0] read_word;

  always_comb begin
    case (phase_index)
      PATTERN:     read_word = {22'd0, pattern[6:5], 3'd0, pattern[4:0]};
      LOOP_LEN:    read_word = loop_len;
      INTERVAL:    read_word = interval;
      STATUS:      read_word = {26'd0, record_valid, fault, inject_pending, apply_pending, config_invalid, core_reset};
      INJECT_BIT:  read_word = {27'd0, inject_bit};
      CHECKS:      read_word = count[0];
      MISMATCHES:  read_word = count[1];
      SKIPPED:     read_word = count[2];
      MISALIGNED:  read_word = count[3];
      FF_SAMPLE:   read_word = record_sample;
      FF_LOCATION: read_word = {21'd0, record_lane, 4'd0, record_sample[3:0]};
      FF_DRAINED:  read_word = record_drained;
      FF_REPLAYED: read_word = record_replayed;
      default:     read_word = 32'd0;
    endcase
  end

  assign hrdata = (phase_active & ~phase_write & phase_legal) ? read_word : 32'd0;

endmodule
