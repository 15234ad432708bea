// =============================================================================
// detection_time_tb.sv  Detection time of a stuck lane at check rate
// =============================================================================

module detection_time_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int  LOOP_BEATS     = 64;
  localparam int  IDLE_EVERY     = 8;
  localparam int  FAULT_TILE     = 15;
  localparam int  FAULT_LANE     = 5;
  localparam int  MAX_SAMPLES    = 256;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS  = 0.3719;

  localparam logic [11:0] REG_LOOP_LEN    = 12'h004;
  localparam logic [11:0] REG_INTERVAL    = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_CHECKS      = 12'h020;
  localparam logic [11:0] REG_MISMATCHES  = 12'h024;
  localparam logic [11:0] REG_SKIPPED     = 12'h028;
  localparam logic [11:0] REG_FF_SAMPLE   = 12'h030;
  localparam logic [11:0] REG_FF_LOCATION = 12'h034;

  localparam logic [31:0] CORE_RESET = 32'h01;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         feat_valid = 1'b0;
  logic [255:0] feat_data  = '0;
  logic         wgt_valid  = 1'b0;
  logic [511:0] wgt_data   = '0;
  logic         res_valid;
  logic [255:0] res_data;
  logic         hclk       = 1'b0;
  logic         hresetn    = 1'b0;
  logic         hsel       = 1'b0;
  logic         hwrite     = 1'b0;
  logic         hmastlock  = 1'b0;
  logic         hready;
  logic [11:0]  haddr      = '0;
  logic [1:0]   htrans     = TRANS_IDLE;
  logic [2:0]   hsize      = SIZE_WORD;
  logic [2:0]   hburst     = '0;
  logic [3:0]   hprot      = '0;
  logic [31:0]  hwdata     = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         fault;
  logic         scan_en    = 1'b0;
  logic [9:0]   scan_in    = '0;
  logic [9:0]   scan_out;

  assign hready = hreadyout;

  ganymede_mxu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .feat_valid (feat_valid),
    .feat_data  (feat_data),
    .wgt_valid  (wgt_valid),
    .wgt_data   (wgt_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .hwrite     (hwrite),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .haddr      (haddr),
    .htrans     (htrans),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .fault      (fault),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Permanent fault
  // ===========================================================================

  // Bit 0 of the last pair's drain register is stuck at 1. Every weight byte
  // is even, so each true result of that lane is even and the fault shows in
  // every loop.
  initial force dut.u_tile[15].u_tile.g_lane[5].lane_unit.drain[0] = 1'b1;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real clk_period_ns = 0.9434;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  bit      streaming       = 1'b0;
  bit      risen           = 1'b0;
  int      limit_loops     = 1000;
  int      stream_phase    = 0;
  int      beats           = 0;
  int      cycle           = 0;
  int      first_cycle     = -1;
  realtime first_time      = 0.0;
  int      captured        = 0;
  int      skipped         = 0;
  int      matched         = 0;
  int      mismatched      = 0;
  int      capture_loop [MAX_SAMPLES];
  int      skipped_before [MAX_SAMPLES];
  real     compare_loop [MAX_SAMPLES];
  int      rise_cycle      = 0;
  real     rise_loop       = 0.0;
  realtime rise_time       = 0.0;

  // ===========================================================================
  // Streams and monitor
  // ===========================================================================

  // One process samples the design at the falling edge and then drives the
  // next cycle, so the checker's strobes are read when they are stable.
  always @(negedge clk) begin
    int sample;

    // beat taken on the last rising edge
    cycle++;
    if (rst_n && feat_valid && wgt_valid) begin
      if (first_cycle < 0) begin
        first_cycle = cycle - 1;
        first_time  = $realtime - clk_period_ns / 2.0;
      end
      beats++;
    end

    // checker strobes for the coming edge
    if (rst_n && dut.u_checker.claim) begin
      sample = int'(dut.u_checker.sample_number);
      if (sample != captured) begin
        $display("BENCH FAIL capture of sample %0d, expected %0d", sample, captured);
        $fatal(1, "sample order");
      end
      if (sample < MAX_SAMPLES) begin
        capture_loop[sample]   = beats / LOOP_BEATS;
        skipped_before[sample] = skipped;
      end
      captured++;
    end
    if (rst_n && dut.u_checker.skip) skipped++;
    if (rst_n && dut.u_checker.compare) begin
      sample = int'(dut.u_checker.buffer_number[dut.u_checker.replay_buffer]);
      if (sample < MAX_SAMPLES) compare_loop[sample] = real'(beats) / real'(LOOP_BEATS);
      if (dut.u_checker.match) matched++;
      else                     mismatched++;
    end

    // fault output
    if (fault && !risen) begin
      risen      = 1'b1;
      rise_cycle = cycle - first_cycle;
      rise_loop  = real'(beats) / real'(LOOP_BEATS);
      rise_time  = $realtime;
    end

    // next cycle: seven beats, then one idle cycle
    feat_valid = 1'b0;
    wgt_valid  = 1'b0;
    if (streaming) begin
      if (stream_phase % IDLE_EVERY != IDLE_EVERY - 1) begin
        for (int word = 0; word < 8; word++) feat_data[32*word +: 32] = $urandom;
        for (int word = 0; word < 16; word++) wgt_data[32*word +: 32] = $urandom & 32'hFEFE_FEFE;
        feat_valid = 1'b1;
        wgt_valid  = 1'b1;
      end
      stream_phase++;
    end
  end

  // ===========================================================================
  // Bus
  // ===========================================================================

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    haddr  = address;
    @(posedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    if (!hreadyout || hresp) begin
      $display("BENCH FAIL read of 0x%03h: hreadyout %0d hresp %0d", address, hreadyout, hresp);
      $fatal(1, "bus");
    end
    data = hrdata;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    int          seed;
    logic [31:0] status;
    logic [31:0] interval;
    logic [31:0] loop_length;
    logic [31:0] checks;
    logic [31:0] mismatches;
    logic [31:0] skipped_count;
    logic [31:0] record_sample;
    logic [31:0] record_location;
    int          detecting;
    int          limit_cycles;

    seed = 1;
    for (int sample = 0; sample < MAX_SAMPLES; sample++) begin
      capture_loop[sample] = -1;
      compare_loop[sample] = -1.0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_loops=%d", limit_loops));
    void'($urandom(seed));

    // both resets, then the registers at their reset values
    fork
      begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (18) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    for (int poll = 0; poll < 20; poll++) begin
      bus_read(REG_STATUS, status);
      if ((status & CORE_RESET) == 0) break;
    end
    if ((status & CORE_RESET) != 0) begin
      $display("BENCH FAIL STATUS.CORE_RESET stays high");
      $fatal(1, "reset");
    end
    bus_read(REG_INTERVAL, interval);
    bus_read(REG_LOOP_LEN, loop_length);
    if (loop_length != LOOP_BEATS) begin
      $display("BENCH FAIL LOOP_LEN resets to %0d, expected %0d", loop_length, LOOP_BEATS);
      $fatal(1, "reset");
    end

    // stream until fault rises
    @(negedge clk);
    streaming    = 1'b1;
    limit_cycles = limit_loops * (LOOP_BEATS + LOOP_BEATS / (IDLE_EVERY - 1));
    wait (risen || (first_cycle >= 0 && cycle - first_cycle > limit_cycles));
    if (!risen) begin
      $display("BENCH FAIL fault still low after %0d loops (%0d samples captured, %0d skipped)", limit_loops,
               captured, skipped);
      $fatal(1, "limit");
    end
    streaming = 1'b0;

    // counters and first-fault record
    bus_read(REG_CHECKS,      checks);
    bus_read(REG_MISMATCHES,  mismatches);
    bus_read(REG_SKIPPED,     skipped_count);
    bus_read(REG_FF_SAMPLE,   record_sample);
    bus_read(REG_FF_LOCATION, record_location);
    detecting = int'(record_sample);
    $display("first-fault record: sample %0d, tile %0d, lane %0d; CHECKS %0d, MISMATCHES %0d, SKIPPED %0d",
             detecting, record_location[3:0], record_location[10:8], checks, mismatches, skipped_count);
    if (record_location[3:0] != 4'(FAULT_TILE) || record_location[10:8] != 3'(FAULT_LANE)) begin
      $display("BENCH FAIL fault reported at tile %0d lane %0d, forced at tile %0d lane %0d",
               record_location[3:0], record_location[10:8], FAULT_TILE, FAULT_LANE);
      $fatal(1, "record");
    end
    if (mismatches != 1 || mismatched != 1) begin
      $display("BENCH FAIL MISMATCHES %0d, mismatching compares %0d, expected 1", mismatches, mismatched);
      $fatal(1, "record");
    end
    if (detecting >= captured || detecting >= MAX_SAMPLES) begin
      $display("BENCH FAIL sample %0d was never captured", detecting);
      $fatal(1, "record");
    end
    if (int'(checks) != matched) begin
      $display("BENCH FAIL CHECKS reads %0d, the checker matched %0d compares", checks, matched);
      $fatal(1, "record");
    end
    if (int'(skipped_count) != skipped) begin
      $display("BENCH FAIL SKIPPED reads %0d, the checker skipped %0d", skipped_count, skipped);
      $fatal(1, "record");
    end

    // figures
    $display("fault rose at loop %.3f, clk cycle %0d after the first beat", rise_loop, rise_cycle);
    $display("FIGURE interval %0d", interval);
    $display("FIGURE rise_loops %.3f", rise_loop);
    $display("FIGURE rise_cycles %0d", rise_cycle);
    $display("FIGURE rise_us %.4f", (rise_time - first_time) / 1000.0);
    $display("FIGURE detecting_sample %0d", detecting);
    $display("FIGURE captured_samples %0d", detecting + 1);
    $display("FIGURE captured_by_rise %0d", captured);
    $display("FIGURE skipped %0d", skipped_before[detecting]);
    $display("FIGURE capture_loop %0d", capture_loop[detecting]);
    $display("FIGURE capture_to_compare_loops %.3f", compare_loop[detecting] - real'(capture_loop[detecting]));
    $display("FIGURE capture_to_rise_loops %.3f", rise_loop - real'(capture_loop[detecting]));
    for (int sample = 0; sample < detecting; sample++) begin
      if (compare_loop[sample] < 0.0) begin
        $display("BENCH FAIL sample %0d was captured but not compared before the detecting sample", sample);
        $fatal(1, "order");
      end
      $display("CHECK sample %0d captured %0d compared %.3f", sample, capture_loop[sample], compare_loop[sample]);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
