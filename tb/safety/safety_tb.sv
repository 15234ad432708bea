// =============================================================================
// safety_tb.sv  Permanent-fault campaign bench of the MAC array
// =============================================================================

`timescale 1ns/1ps

module safety_tb;

  // ===========================================================================
  // Workload
  // ===========================================================================

  localparam int LANES          = 6;
  localparam int PAIRS          = 16 * LANES;
  localparam int LAYERS         = 4;
  localparam int LOOP_BEATS     = 12;
  localparam int IDLE_CYCLES    = 16;
  localparam int LAYER_LOOPS    = 32;
  localparam int WARMUP_SAMPLES = 16;
  localparam int LOOPS          = WARMUP_SAMPLES + (LAYERS + 1) * PAIRS + 8;
  localparam int DRAIN_CYCLES   = 64;
  localparam int MAX_BEATS      = LOOPS * 2 * LANES;
  localparam logic [63:0] DATA_SEED = 64'h5DEE_CE66_D1CE_4E5B;

  // Layer patterns as PATTERN words: base, stride 2 at bit 8, dilation 2 at bit 9
  localparam logic [31:0] LAYER_PATTERN [LAYERS] = '{
    32'h0000_0013,   // base 19, stride 1, dilation 1
    32'h0000_0109,   // base 9, stride 2, dilation 1
    32'h0000_0216,   // base 22, stride 1, dilation 2, two taps past the line
    32'h0000_0304    // base 4, stride 2, dilation 2
  };

  // ===========================================================================
  // Limits and clocks
  // ===========================================================================

  localparam int READY_LIMIT   = 32;
  localparam int POLL_LIMIT    = 64;
  localparam int EVENT_SETTLE  = 40;
  localparam int BIT_POLLS     = 16;
  localparam int STEP_LOOPS    = 8;
  localparam int STEP_SETTLE   = 16;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_PHASE   = 0.3719;
  localparam real CLK_PERIOD   = 0.9434;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_PATTERN     = 12'h000;
  localparam logic [11:0] REG_LOOP_LEN    = 12'h004;
  localparam logic [11:0] REG_INTERVAL    = 12'h008;
  localparam logic [11:0] REG_APPLY       = 12'h00C;
  localparam logic [11:0] REG_CLEAR       = 12'h010;
  localparam logic [11:0] REG_INJECT      = 12'h014;
  localparam logic [11:0] REG_STATUS      = 12'h018;
  localparam logic [11:0] REG_INJECT_BIT  = 12'h01C;
  localparam logic [11:0] REG_CHECKS      = 12'h020;
  localparam logic [11:0] REG_MISMATCHES  = 12'h024;
  localparam logic [11:0] REG_SKIPPED     = 12'h028;
  localparam logic [11:0] REG_FF_DRAINED  = 12'h038;
  localparam logic [11:0] REG_FF_REPLAYED = 12'h03C;

  localparam logic [31:0] APPLY_PENDING   = 32'h04;
  localparam logic [31:0] INJECT_PENDING  = 32'h08;
  localparam logic [31:0] STATUS_FAULT    = 32'h10;
  localparam logic [31:0] RECORD_VALID    = 32'h20;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_HUNG  = 2;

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
  logic [11:0]  haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic [31:0]  hwdata     = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         fault;
  logic [9:0]   scan_out;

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
    .hmastlock  (1'b0),
    .hready     (hreadyout),
    .haddr      (haddr),
    .htrans     (htrans),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .fault      (fault),
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // Checker probes and, for the tile model, the faulted tile netlist
  `include "safety_probe.svh"

  // ===========================================================================
  // Run settings
  // ===========================================================================

  string       mode        = "golden";
  string       reference   = ".";
  int unsigned fault_id    = 0;
  int          fault_tile  = -1;
  longint      apply_cycle = 0;
  longint      cycle_limit = 40000;

  task automatic read_settings();
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("reference=%s", reference));
    void'($value$plusargs("fault_id=%d", fault_id));
    void'($value$plusargs("fault_tile=%d", fault_tile));
    void'($value$plusargs("apply_cycle=%d", apply_cycle));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if (mode != "golden" && mode != "fault") $fatal(1, "SAFETY ERROR unknown mode %s", mode);
    if (mode == "fault" && fault_id != 0 && apply_cycle <= 0) $fatal(1, "SAFETY ERROR no apply_cycle given");
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  longint      core_cycle      = 0;
  bit          monitor_beats   = 1'b0;
  bit          fault_active    = 1'b0;
  bit          window_open     = 1'b0;

  // stream position
  int          stream_loop     = -1;
  int          loop_sample [LOOPS];
  int          loop_layer  [LOOPS];
  longint      loop_cycle  [LOOPS];
  logic [63:0] data_state      = DATA_SEED;

  // result beats
  logic [255:0] golden_beat [MAX_BEATS];
  int          golden_beats    = 0;
  int          beat_count      = 0;
  int          wrong_beats     = 0;
  int          first_wrong     = -1;
  int          beat_file;

  // compares
  logic [31:0] golden_drained  [int];
  int          compare_file;
  int          compares        = 0;
  int          wrong_compares  = 0;
  int          wrong_matched   = 0;
  int          blind_compares  = 0;
  int          unknown_samples = 0;
  int          mismatch_sample = -1;

  // samples, fault and excitation
  int          apply_sample    = -1;
  int          end_sample      = -1;
  int          warmup_cycle    = -1;
  int          rotation_cycle  = -1;
  bit          excited         = 1'b0;
  bit          fault_rose      = 1'b0;
  int          rise_sample     = -1;

  // bus results
  bit          hung            = 1'b0;
  string       hang_point      = "none";
  int          bus_errors      = 0;
  int          checks          = -1;
  int          mismatches      = -1;
  int          skipped         = -1;

  // injection walk
  string       walk            = "none";
  logic [31:0] walk_misses     = '0;

  // compare-bit test
  int          applied_layer   = 0;
  string       bit_test        = "none";
  logic [31:0] count_misses    = '0;
  logic [31:0] fault_misses    = '0;
  int          bit_off_target  = 0;
  int          forced_bit      = 0;
  int          forced_sample   = -1;
  bit          bit_testing     = 1'b0;
  bit          bit_excited     = 1'b0;

  // ===========================================================================
  // Feature and weight data
  // ===========================================================================

  function automatic logic [63:0] next_word();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state;
  endfunction

  // ===========================================================================
  // Stream driver
  // ===========================================================================

  task automatic set_inputs(input bit beat);
    for (int word = 0; word < 4; word++) feat_data[64*word +: 64] = next_word();
    for (int word = 0; word < 8; word++) wgt_data[64*word +: 64] = next_word();
    feat_valid = beat;
    wgt_valid  = beat;
  endtask

  task automatic drive_cycle(input bit beat);
    set_inputs(beat);
    @(negedge clk);
  endtask

  task automatic stream_loops(input int first, input int count, input bit record);
    for (int loop = first; loop < first + count; loop++) begin
      if (record) begin
        loop_sample[loop] = int'(probe_sample_number);
        loop_cycle[loop]  = core_cycle;
        loop_layer[loop]  = (loop / LAYER_LOOPS) % LAYERS;
        stream_loop       = loop;
      end
      repeat (LOOP_BEATS) drive_cycle(1'b1);
      repeat (IDLE_CYCLES) drive_cycle(1'b0);
    end
  endtask

  task automatic stream_idle(input int cycles);
    repeat (cycles) drive_cycle(1'b0);
  endtask

  // ===========================================================================
  // Bus master
  // ===========================================================================

  // One transfer at a time. A slave that holds hreadyout low past the limit
  // hangs the bus, and the bench makes no further transfer.
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output int response, output logic [31:0] read_data);
    int waited;

    response  = RESP_HUNG;
    read_data = '0;
    if (hung) return;

    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < READY_LIMIT);
    if (!hreadyout) begin
      declare_hang($sformatf("address_phase_0x%03h", address));
      return;
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < READY_LIMIT);
    if (!hreadyout) begin
      declare_hang($sformatf("data_phase_0x%03h", address));
      return;
    end

    response  = hresp ? RESP_ERROR : RESP_OKAY;
    read_data = hrdata;
    if (response != RESP_OKAY) bus_errors++;
  endtask

  function automatic void declare_hang(input string point);
    if (!hung) begin
      hung       = 1'b1;
      hang_point = point;
      $display("SAFETY HANG %s at clk cycle %0d", point, core_cycle);
    end
  endfunction

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    int          response;
    logic [31:0] unused;
    bus_transfer(1'b1, address, data, response, unused);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    bus_transfer(1'b0, address, '0, response, data);
  endtask

  // A handshake that does not finish within the poll limit is a hang.
  task automatic wait_status_clear(input logic [31:0] mask, input string point);
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT && !hung; poll++) begin
      bus_read(REG_STATUS, status);
      if (!hung && (status & mask) == 0) return;
    end
    declare_hang(point);
  endtask

  task automatic apply_layer(input int layer);
    bus_write(REG_PATTERN, LAYER_PATTERN[layer]);
    bus_write(REG_APPLY, 32'd1);
    wait_status_clear(APPLY_PENDING, "apply_handshake");
    applied_layer = layer;
  endtask

  // The next layer is staged one loop ahead and applied on the first beat
  // of the loop before the change, so the commit falls in that loop's idle
  // tail in every run.
  task automatic layer_schedule();
    for (int change = 1; change * LAYER_LOOPS < LOOPS && !hung; change++) begin
      wait (stream_loop >= change * LAYER_LOOPS - 2);
      bus_write(REG_PATTERN, LAYER_PATTERN[change % LAYERS]);
      wait (stream_loop >= change * LAYER_LOOPS - 1);
      bus_write(REG_APPLY, 32'd1);
      wait_status_clear(APPLY_PENDING, "apply_handshake");
      applied_layer = change % LAYERS;
    end
  endtask

  // ===========================================================================
  // Reference files
  // ===========================================================================

  task automatic open_reference();
    logic [255:0] beat;
    int           file;
    int           sample;
    int           lane;
    int           pattern;
    logic [31:0]  drained;
    logic [31:0]  replayed;

    if (mode == "golden") begin
      beat_file    = $fopen({reference, "/beats.hex"}, "w");
      compare_file = $fopen({reference, "/compares.txt"}, "w");
      if (beat_file == 0 || compare_file == 0) $fatal(1, "SAFETY ERROR cannot write into %s", reference);
      return;
    end

    file = $fopen({reference, "/beats.hex"}, "r");
    if (file == 0) $fatal(1, "SAFETY ERROR no %s/beats.hex", reference);
    while (!$feof(file) && golden_beats < MAX_BEATS) begin
      if ($fscanf(file, "%h\n", beat) == 1) begin
        golden_beat[golden_beats] = beat;
        golden_beats++;
      end
    end
    $fclose(file);

    file = $fopen({reference, "/compares.txt"}, "r");
    if (file == 0) $fatal(1, "SAFETY ERROR no %s/compares.txt", reference);
    while (!$feof(file)) begin
      if ($fscanf(file, "%d %d %h %h %h\n", sample, lane, pattern, drained, replayed) == 5) begin
        golden_drained[sample] = drained;
      end
    end
    $fclose(file);
    if (golden_beats == 0 || golden_drained.num() == 0) $fatal(1, "SAFETY ERROR empty reference in %s", reference);
  endtask

  // ===========================================================================
  // Core monitor
  // ===========================================================================

  logic [3:0]       last_checks_gray;
  logic [3:0]       last_mismatches_gray;
  logic             last_buffer;
  logic [1:0][31:0] last_number;
  logic [1:0][2:0]  last_lane;
  logic [1:0][6:0]  last_pattern;
  logic [1:0][31:0] last_word;
  logic [31:0]      last_replayed;
  logic             last_armed;
  logic [4:0]       last_select;

  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle > cycle_limit) begin
      $display("SAFETY LIMIT clk cycle %0d reached", core_cycle);
      $finish;
    end

    note_excited();

    if (monitor_beats && res_valid) check_beat();
    if (monitor_beats) check_compare();
    if (forced_bit > 0) check_forced_compare();

    last_checks_gray     = probe_checks_gray;
    last_mismatches_gray = probe_mismatches_gray;
    last_buffer          = probe_replay_buffer;
    last_number          = probe_number;
    last_lane            = probe_lane;
    last_pattern         = probe_pattern;
    last_word            = probe_word;
    last_replayed        = probe_replayed;
    last_armed           = probe_inject_armed;
    last_select          = probe_inject_select;
  end

  function automatic logic [31:0] injected(input logic armed, input logic [4:0] select);
    return 32'(armed) << select;
  endfunction

  function automatic void check_beat();
    bit wrong;
    if (mode == "golden") begin
      $fdisplay(beat_file, "%h", res_data);
    end else begin
      wrong = beat_count >= golden_beats || res_data != golden_beat[beat_count];
      if (wrong) begin
        wrong_beats++;
        if (first_wrong < 0) first_wrong = beat_count;
      end
    end
    beat_count++;
  endfunction

  // A compare shows as one step of the CHECKS or MISMATCHES Gray counter,
  // and the values it compared are those sampled on the edge before.
  function automatic void check_compare();
    bit          matched;
    bit          mismatched;
    int          sample;
    logic [31:0] drained;
    logic [31:0] replayed;
    bit          drained_wrong;

    matched    = probe_checks_gray != last_checks_gray;
    mismatched = probe_mismatches_gray != last_mismatches_gray;
    if (!matched && !mismatched) return;

    sample   = int'(last_number[last_buffer]);
    drained  = last_word[last_buffer];
    replayed = last_replayed ^ injected(last_armed, last_select);

    if (mode == "golden") begin
      $fdisplay(compare_file, "%0d %0d %02h %08h %08h", sample, last_lane[last_buffer],
                last_pattern[last_buffer], drained, replayed);
      compares++;
      return;
    end

    if (!window_open) return;
    compares++;
    if (mismatched && mismatch_sample < 0) mismatch_sample = sample;

    if (!golden_drained.exists(sample)) begin
      unknown_samples++;
      drained_wrong = 1'b1;
    end else begin
      drained_wrong = drained != golden_drained[sample];
    end
    if (drained_wrong) wrong_compares++;
    if (drained_wrong && matched) wrong_matched++;
    if (matched && drained != replayed) blind_compares++;
  endfunction

  // Excitation in the compare-bit test is kept apart, so that the split of
  // faults without effect rests on the workload and the INJECT test alone.
  function automatic void note_excited();
    if (!fault_active || !probe_excited) return;
    if (bit_testing) bit_excited = 1'b1;
    else excited = 1'b1;
  endfunction

  // The forced compare must see the drained and replayed results of its own
  // sample differ in the forced bit alone, or the bit test proves nothing.
  function automatic void check_forced_compare();
    logic [31:0] difference;
    if (probe_checks_gray == last_checks_gray && probe_mismatches_gray == last_mismatches_gray) return;
    difference = last_word[last_buffer] ^ last_replayed ^ injected(last_armed, last_select);
    if (int'(last_number[last_buffer]) != forced_sample || difference != 32'd1 << forced_bit) bit_off_target++;
  endfunction

  // ===========================================================================
  // Fault output monitor
  // ===========================================================================

  always @(posedge hclk) begin
    note_excited();
    if (window_open && fault && !fault_rose) begin
      fault_rose  = 1'b1;
      rise_sample = int'(probe_sample_number);
    end
  end

  // ===========================================================================
  // Fault application
  // ===========================================================================

  initial begin
    @(negedge clk);
    if (mode == "fault" && fault_id != 0) begin
      wait (core_cycle >= apply_cycle);
      @(negedge clk);
      safety_fault_pkg::fault_tile = fault_tile;
      safety_fault_pkg::fault_id   = fault_id;
      fault_active = 1'b1;
      apply_sample = int'(probe_sample_number);
      window_open  = 1'b1;
    end
  end

  // Warm-up and first rotation, in clk cycles, from which campaign.py draws
  // the application cycle
  always @(posedge clk) begin
    if (warmup_cycle < 0 && monitor_beats && probe_sample_number == WARMUP_SAMPLES)
      warmup_cycle = int'(core_cycle);
    if (rotation_cycle < 0 && monitor_beats && probe_sample_number == WARMUP_SAMPLES + PAIRS)
      rotation_cycle = int'(core_cycle);
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic reset_both();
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
  endtask

  task automatic read_counters();
    logic [31:0] value;
    bus_read(REG_CHECKS, value);
    if (!hung) checks = int'(value);
    bus_read(REG_MISMATCHES, value);
    if (!hung) mismatches = int'(value);
    bus_read(REG_SKIPPED, value);
    if (!hung) skipped = int'(value);
  endtask

  // Software self-test of every compare bit. Each step arms an inversion of
  // bit k, streams loops until MISMATCHES moves, and then needs fault, a
  // count of exactly one more and a record whose results differ in bit k
  // alone. Loops stream one at a time, so a step ends soon after its compare.
  task automatic injection_walk();
    logic [31:0] initial_count;
    logic [31:0] final_count;
    logic [31:0] status;
    logic [31:0] drained;
    logic [31:0] replayed;

    for (int index = 0; index < 32 && !hung; index++) begin
      bus_write(REG_CLEAR, 32'd1);
      bus_read(REG_MISMATCHES, initial_count);
      bus_write(REG_INJECT_BIT, 32'(index));
      bus_write(REG_INJECT, 32'd1);
      wait_status_clear(INJECT_PENDING, "inject_handshake");
      if (hung) return;

      final_count = initial_count;
      for (int loop = 0; loop < STEP_LOOPS && !hung && final_count == initial_count; loop++) begin
        @(negedge clk);
        stream_loops(0, 1, 1'b0);
        bus_read(REG_MISMATCHES, final_count);
      end
      repeat (STEP_SETTLE) @(negedge hclk);

      bus_read(REG_MISMATCHES, final_count);
      bus_read(REG_STATUS, status);
      bus_read(REG_FF_DRAINED, drained);
      bus_read(REG_FF_REPLAYED, replayed);
      if (hung) return;
      if (final_count != initial_count + 1 || (status & STATUS_FAULT) == 0 || (status & RECORD_VALID) == 0 ||
          (drained ^ replayed) != 32'd1 << index)
        walk_misses[index] = 1'b1;
    end
    walk = walk_misses == 0 ? "pass" : "fail";
  endtask

  // ===========================================================================
  // Compare-bit test
  // ===========================================================================

  // One beat of lane (tile, lane) under the applied pattern
  function automatic int beat_sum(input int tile, input int lane);
    logic [31:0]       pattern;
    int                position;
    logic signed [7:0] feature;
    logic signed [7:0] weight;
    int                sum;

    pattern = LAYER_PATTERN[applied_layer];
    sum     = 0;
    for (int tap = 0; tap < 4; tap++) begin
      position = int'(pattern[4:0]) + (pattern[8] ? 2 : 1) * lane + (pattern[9] ? 2 : 1) * tap;
      feature  = position < 32 ? feat_data[8*position +: 8] : 8'sd0;
      weight   = wgt_data[32*tile + 8*tap +: 8];
      sum     += int'(feature) * int'(weight);
    end
    return sum;
  endfunction

  // One loop whose sampled lane drains its true result with one bit
  // inverted. The force is in place well before the drain register loads and
  // holds until the caller releases it.
  task automatic stream_forced_loop(input int tile, input int lane, input int index);
    int result;

    result = 0;
    repeat (LOOP_BEATS) begin
      set_inputs(1'b1);
      result += beat_sum(tile, lane);
      @(negedge clk);
    end
    feat_valid   = 1'b0;
    wgt_valid    = 1'b0;
    forced_drain = 32'(result) ^ (32'd1 << index);
    force_drain(tile, lane);
  endtask

  // Bits 1 to 31 in turn: CLEAR, one forced loop, then MISMATCHES must grow
  // by one and fault must be high. A bit whose mismatch does not come within
  // the poll limit fails, and only a bus that stops answering is a hang.
  task automatic compare_bit_test();
    logic [31:0] previous;
    logic [31:0] count;
    logic [31:0] status;
    int          tile;
    int          lane;

    bit_testing = 1'b1;
    bus_read(REG_MISMATCHES, previous);
    for (int index = 1; index < 32 && !hung; index++) begin
      bus_write(REG_CLEAR, 32'd1);
      @(negedge clk);
      forced_sample = int'(probe_sample_number);
      tile          = int'(probe_sample_number[3:0]);
      lane          = int'(probe_sample_lane);

      // A checker that samples a lane beyond the tile's cannot be shown an
      // error in a real lane, so the bit fails.
      if (lane >= LANES) begin
        count_misses[index] = 1'b1;
        fault_misses[index] = 1'b1;
        continue;
      end

      forced_bit = index;
      stream_forced_loop(tile, lane, index);
      count = previous;
      for (int poll = 0; poll < BIT_POLLS && !hung && count == previous; poll++)
        bus_read(REG_MISMATCHES, count);
      bus_read(REG_STATUS, status);
      release_drain(tile, lane);
      forced_bit = 0;
      if (!hung && count != previous + 1) count_misses[index] = 1'b1;
      if (!hung && (status & STATUS_FAULT) == 0) fault_misses[index] = 1'b1;
      previous = count;
    end
    bus_write(REG_CLEAR, 32'd1);
    bit_testing = 1'b0;
    if (!hung) bit_test = (count_misses | fault_misses) == 0 ? "pass" : "fail";
  endtask

  initial begin
    read_settings();
    open_reference();
    @(negedge clk);
    reset_both();
    monitor_beats = 1'b1;

    // Configuration with the streams idle
    bus_write(REG_LOOP_LEN, LOOP_BEATS);
    bus_write(REG_INTERVAL, 32'd1);
    apply_layer(0);
    if (hung || bus_errors != 0) $fatal(1, "SAFETY ERROR configuration failed before the fault");

    // Window
    if (mode == "golden" || fault_id == 0) window_open = 1'b1;
    @(negedge clk);
    fork
      stream_loops(0, LOOPS, 1'b1);
      layer_schedule();
    join
    @(negedge clk);
    stream_idle(DRAIN_CYCLES);
    end_sample    = int'(probe_sample_number);
    monitor_beats = 1'b0;
    window_open   = 1'b0;
    repeat (EVENT_SETTLE) @(negedge hclk);
    read_counters();

    // Closing walk and compare-bit test. In the tile model the checker is
    // RTL and free of faults, so its compare bits are not forced there.
    injection_walk();
    if (!CHECKER_NETLIST) bit_test = "skipped";
    else if (!fault_rose && walk == "pass") compare_bit_test();
    report();
    $finish;
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  task automatic report();
    string line;
    int    missing;
    int    first_wrong_sample;
    int    first_loop;
    int    detect_sample;

    if (mode == "golden") begin
      $fclose(beat_file);
      $fclose(compare_file);
    end

    missing = (mode == "fault" && beat_count < golden_beats) ? golden_beats - beat_count : 0;
    wrong_beats += missing;
    if (first_wrong < 0 && missing > 0) first_wrong = beat_count;

    // The first wrong beat counts from the sample number at the first beat
    // of its loop, which is that loop's sample when it was captured.
    first_wrong_sample = -1;
    if (first_wrong >= 0) begin
      first_loop         = first_wrong / (2 * LANES) < LOOPS ? first_wrong / (2 * LANES) : LOOPS - 1;
      first_wrong_sample = loop_sample[first_loop];
    end
    detect_sample = mismatch_sample >= 0 ? mismatch_sample : rise_sample;

    if (mode == "golden") begin
      for (int loop = 0; loop < LOOPS; loop++)
        $display("SAFETY LOOP %0d cycle %0d sample %0d layer %0d", loop, loop_cycle[loop], loop_sample[loop],
                 loop_layer[loop]);
    end

    line = $sformatf("SAFETY RESULT mode=%s id=%0d tile=%0d apply_cycle=%0d apply_sample=%0d end_sample=%0d",
                     mode, fault_id, fault_tile, apply_cycle, apply_sample, end_sample);
    line = {line, $sformatf(" beats=%0d golden_beats=%0d wrong_beats=%0d", beat_count, golden_beats, wrong_beats)};
    line = {line, $sformatf(" first_wrong_beat=%0d first_wrong_sample=%0d", first_wrong, first_wrong_sample)};
    line = {line, $sformatf(" fault_rose=%0d rise_sample=%0d mismatch_sample=%0d detect_sample=%0d",
                            fault_rose, rise_sample, mismatch_sample, detect_sample)};
    line = {line, $sformatf(" compares=%0d wrong_compares=%0d wrong_matched=%0d blind_compares=%0d",
                            compares, wrong_compares, wrong_matched, blind_compares)};
    line = {line, $sformatf(" unknown_samples=%0d checks=%0d mismatches=%0d skipped=%0d excited=%0d",
                            unknown_samples, checks, mismatches, skipped, excited)};
    line = {line, $sformatf(" walk=%s walk_misses=0x%08h", walk, walk_misses)};
    line = {line, $sformatf(" bit_test=%s count_misses=0x%08h fault_misses=0x%08h", bit_test, count_misses,
                            fault_misses)};
    line = {line, $sformatf(" bit_off_target=%0d bit_excited=%0d", bit_off_target, bit_excited)};
    line = {line, $sformatf(" hung=%0d hang=%s bus_errors=%0d layers=%0d pairs=%0d rotation_sample=%0d",
                            hung, hang_point, bus_errors, LAYERS, PAIRS, WARMUP_SAMPLES + PAIRS)};
    line = {line, $sformatf(" warmup_cycle=%0d rotation_cycle=%0d cycles=%0d", warmup_cycle, rotation_cycle,
                            core_cycle)};
    $display("%s", line);
    $display("SAFETY END");
  endtask

endmodule
