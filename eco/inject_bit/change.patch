diff --git a/model/mxu_model.py b/model/mxu_model.py
index e4f5e5a..485baf1 100644
--- a/model/mxu_model.py
+++ b/model/mxu_model.py
@@ -150,6 +150,7 @@ class Checker:
     number: int = 0
     busy: list = field(default_factory=lambda: [None, None])
     armed: bool = False
+    armed_bit: int = 0
     checks: int = 0
     mismatches: int = 0
     skipped: int = 0
@@ -160,6 +161,7 @@ class Checker:
         self.number = 0
         self.busy = [None, None]
         self.armed = False
+        self.armed_bit = 0
 
     def apply(self, interval):
         self.interval = interval
@@ -184,8 +186,13 @@ class Checker:
         self.number += 1
         return sample
 
-    def inject(self):
-        self.armed = True
+    def inject(self, bit=0):
+        """INJECT with INJECT_BIT at bit; an arming on a compare's edge is called after that compare."""
+        if not 0 <= bit < 32:
+            raise ValueError("INJECT_BIT is 0 to 31")
+        if not self.armed:
+            self.armed = True
+            self.armed_bit = bit
 
     def clear(self):
         self.first_fault = None
@@ -194,7 +201,7 @@ class Checker:
         """Close a sample; returns True on a match."""
         replayed = to_unsigned32(replayed)
         if self.armed:
-            replayed ^= 1
+            replayed ^= 1 << self.armed_bit
             self.armed = False
         self.busy[sample.buffer] = None
         if to_unsigned32(drained) == replayed:
diff --git a/rtl/ganymede_mxu.sv b/rtl/ganymede_mxu.sv
index 199c609..612049b 100644
--- a/rtl/ganymede_mxu.sv
+++ b/rtl/ganymede_mxu.sv
@@ -199,6 +199,7 @@ module ganymede_mxu
 
   logic                 fabric_rst_n;
   logic                 inject_request;
+  logic [4:0]           inject_bit;
   logic                 inject_acknowledge;
   logic [3:0]           checks_gray;
   logic [3:0]           mismatches_gray;
@@ -246,6 +247,7 @@ module ganymede_mxu
     .res_valid          (res_valid),
     .res_data           (res_data),
     .inject_request     (inject_request),
+    .inject_bit         (inject_bit),
     .inject_acknowledge (inject_acknowledge),
     .checks_gray        (checks_gray),
     .mismatches_gray    (mismatches_gray),
@@ -287,6 +289,7 @@ module ganymede_mxu
     .staged_interval    (staged_interval),
     .apply_acknowledge  (apply_acknowledge),
     .inject_request     (inject_request),
+    .inject_bit         (inject_bit),
     .inject_acknowledge (inject_acknowledge),
     .checks_gray        (checks_gray),
     .mismatches_gray    (mismatches_gray),
diff --git a/rtl/mxu_ahb_regs.sv b/rtl/mxu_ahb_regs.sv
index 423a6c0..05ff685 100644
--- a/rtl/mxu_ahb_regs.sv
+++ b/rtl/mxu_ahb_regs.sv
@@ -30,6 +30,7 @@ module mxu_ahb_regs (
   input  logic        apply_acknowledge,
 
   output logic        inject_request,
+  output logic [4:0]  inject_bit,
   input  logic        inject_acknowledge,
 
   input  logic [3:0]  checks_gray,
@@ -56,6 +57,7 @@ module mxu_ahb_regs (
   localparam logic [3:0] CLEAR       = 4'h4;
   localparam logic [3:0] INJECT      = 4'h5;
   localparam logic [3:0] STATUS      = 4'h6;
+  localparam logic [3:0] INJECT_BIT  = 4'h7;
   localparam logic [3:0] CHECKS      = 4'h8;
   localparam logic [3:0] MISMATCHES  = 4'h9;
   localparam logic [3:0] SKIPPED     = 4'hA;
@@ -120,7 +122,7 @@ module mxu_ahb_regs (
 
     phase_write <= hwrite;
     phase_index <= haddr[5:2];
-    phase_legal <= (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (haddr[11:6] == 6'd0) && (haddr[5:2] != 4'h7);
+    phase_legal <= (hsize == 3'b010) && (haddr[1:0] == 2'b00) && (haddr[11:6] == 6'd0);
   end
 
   // ===========================================================================
@@ -151,7 +153,8 @@ module mxu_ahb_regs (
   assign write_refused = read_only
                        | (staging & apply_pending)
                        | ((phase_index == APPLY) & (core_reset | apply_pending | config_invalid))
-                       | ((phase_index == INJECT) & (core_reset | inject_pending));
+                       | ((phase_index == INJECT) & (core_reset | inject_pending))
+                       | ((phase_index == INJECT_BIT) & inject_pending);
 
   assign error        = phase_active & (~phase_legal | (phase_write & write_refused));
   assign write_accept = phase_active & phase_write & ~error;
@@ -247,6 +250,16 @@ module mxu_ahb_regs (
     end
   end
 
+  // The bit crosses as held data with the INJECT request, since writes are
+  // refused while the request or its acknowledge is high.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      inject_bit <= 5'd0;
+    end else if (write_accept && phase_index == INJECT_BIT) begin
+      inject_bit <= hwdata[4:0];
+    end
+  end
+
   // ===========================================================================
   // Event counters
   // ===========================================================================
@@ -373,6 +386,7 @@ module mxu_ahb_regs (
       LOOP_LEN:    read_word = loop_len;
       INTERVAL:    read_word = interval;
       STATUS:      read_word = {26'd0, record_valid, fault, inject_pending, apply_pending, config_invalid, core_reset};
+      INJECT_BIT:  read_word = {27'd0, inject_bit};
       CHECKS:      read_word = count[0];
       MISMATCHES:  read_word = count[1];
       SKIPPED:     read_word = count[2];
diff --git a/rtl/mxu_checker.sv b/rtl/mxu_checker.sv
index 9358ac8..59ac713 100644
--- a/rtl/mxu_checker.sv
+++ b/rtl/mxu_checker.sv
@@ -33,6 +33,7 @@ module mxu_checker
   input  logic [4*DRAIN_WIDTH-1:0]     res_data,
 
   input  logic                         inject_request,
+  input  logic [4:0]                   inject_bit,
   output logic                         inject_acknowledge,
 
   output logic [3:0]                   checks_gray,
@@ -561,11 +562,12 @@ module mxu_checker
   // ===========================================================================
 
   logic                 inject_armed;
+  logic [4:0]           inject_select;
   logic [ACC_WIDTH-1:0] replayed_final;
   logic                 match;
 
   assign compare        = replay_done & drained_valid[replay_buffer];
-  assign replayed_final = replayed ^ ACC_WIDTH'(inject_armed);
+  assign replayed_final = replayed ^ (ACC_WIDTH'(inject_armed) << inject_select);
   assign match          = replayed_final == drained[replay_buffer];
 
   // ===========================================================================
@@ -600,6 +602,14 @@ module mxu_checker
     end else if (compare) begin
       inject_armed <= 1'b0;
     end
+
+    // An arming on a compare's edge applies to the next compare, so it
+    // brings its own bit. A second arming before any compare keeps the bit.
+    if (!rst_n || !fabric_rst_n) begin
+      inject_select <= 5'd0;
+    end else if (inject_arm && (!inject_armed || compare)) begin
+      inject_select <= inject_bit;
+    end
   end
 
   // ===========================================================================
diff --git a/tb/ganymede_mxu_tb.sv b/tb/ganymede_mxu_tb.sv
index cc58c8e..9ba4f50 100644
--- a/tb/ganymede_mxu_tb.sv
+++ b/tb/ganymede_mxu_tb.sv
@@ -28,6 +28,7 @@ module ganymede_mxu_tb;
   localparam logic [11:0] REG_CLEAR       = 12'h010;
   localparam logic [11:0] REG_INJECT      = 12'h014;
   localparam logic [11:0] REG_STATUS      = 12'h018;
+  localparam logic [11:0] REG_INJECT_BIT  = 12'h01C;
   localparam logic [11:0] REG_CHECKS      = 12'h020;
   localparam logic [11:0] REG_MISMATCHES  = 12'h024;
   localparam logic [11:0] REG_SKIPPED     = 12'h028;
@@ -859,6 +860,7 @@ module ganymede_mxu_tb;
       REG_CLEAR:       return "CLEAR";
       REG_INJECT:      return "INJECT";
       REG_STATUS:      return "STATUS";
+      REG_INJECT_BIT:  return "INJECT_BIT";
       REG_CHECKS:      return "CHECKS";
       REG_MISMATCHES:  return "MISMATCHES";
       REG_SKIPPED:     return "SKIPPED";
@@ -939,6 +941,60 @@ module ganymede_mxu_tb;
     check_transfers();
   endtask
 
+  // The pair comes from FF_LOCATION, for runs that do not follow the sample numbers
+  task automatic expect_injected_record(input int loop, input int position);
+    logic [31:0] record [4];
+    logic [31:0] drained;
+    int          tile;
+    int          lane;
+
+    read_record(record);
+    tile = int'(record[1][3:0]);
+    lane = int'(record[1][10:8]);
+    if (record[1] != {21'd0, record[1][10:8], 4'd0, record[1][3:0]} || lane >= LANES ||
+        32'(tile) != record[0] % 32'(TILES) || 32'(lane) != (record[0] / 32'(TILES)) % 32'(LANES))
+      fail($sformatf("record of an injected mismatch: FF_SAMPLE %0d with FF_LOCATION 0x%08h", record[0], record[1]));
+    drained = 32'(loop_result(loop, tile, lane));
+    if (record[2] != drained || record[3] != (drained ^ (32'd1 << position)))
+      fail($sformatf("record of loop %0d tile %0d lane %0d: FF_DRAINED 0x%08h, FF_REPLAYED 0x%08h, %s", loop, tile,
+                     lane, record[2], record[3],
+                     $sformatf("expected 0x%08h and 0x%08h (bit %0d inverted)", drained,
+                               drained ^ (32'd1 << position), position)));
+  endtask
+
+  // Only BIT[4:0] is kept, so the rest of the word is random
+  task automatic write_inject_bit(input int position);
+    logic [31:0] word;
+    word = random_word();
+    transfer_count = 0;
+    add_transfer(1'b1, REG_INJECT_BIT, {word[31:5], 5'(position)}, RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'(position),              RESP_OKAY);
+    ahb_run();
+    check_transfers();
+  endtask
+
+  // INJECT with INJECT_BIT already at position, then one sampled loop inverted in that bit, then CLEAR.
+  // The layer in force must sample every loop.
+  task automatic inject_and_expect(input int position, input string what);
+    events_t prior;
+    int      loop;
+
+    read_events(prior);
+    fault_allowed = 1'b1;
+    bus_write(REG_INJECT, random_word());
+    wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
+    loop = loop_counter;
+    stream_beats(int'(switch_new.length), GAPS_NONE);
+    settle_events(prior.checks + prior.mismatches + prior.skipped + 1, prior.checks, prior.mismatches + 1,
+                  prior.skipped, what);
+    expect_fault(1'b1);
+    expect_injected_record(loop, position);
+    $display("%s: the record of loop %0d differs in bit %0d", what, loop, position);
+    bus_write(REG_CLEAR, random_word());
+    fault_allowed = 1'b0;
+    bus_expect(REG_STATUS, 32'h0);
+  endtask
+
   task automatic expect_fault(input bit value);
     hclk_align();
     if (fault !== value) fail($sformatf("fault is %0d, expected %0d", fault, value));
@@ -1384,6 +1440,7 @@ module ganymede_mxu_tb;
         bus_expect(REG_STATUS, CORE_RESET | FAULT | RECORD_VALID);
         bus_write(REG_APPLY, random_word(), RESP_ERROR);
         bus_write(REG_INJECT, random_word(), RESP_ERROR);
+        write_inject_bit(19);
         bus_expect(REG_STATUS, CORE_RESET | FAULT | RECORD_VALID);
         expect_fault(1'b1);
         probe_done = 1'b1;
@@ -1470,7 +1527,8 @@ module ganymede_mxu_tb;
     layer  = random_layer(24, 8);
     apply_layer(layer);
 
-    // fault, a full record and some misaligned cycles before the reset
+    // fault, a full record, INJECT_BIT and some misaligned cycles before the reset
+    write_inject_bit(27);
     fault_allowed = 1'b1;
     bus_write(REG_INJECT, random_word());
     wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
@@ -1504,6 +1562,7 @@ module ganymede_mxu_tb;
         add_transfer(1'b0, REG_MISMATCHES, 32'd0,  RESP_OKAY);
         add_transfer(1'b0, REG_SKIPPED,    32'd0,  RESP_OKAY);
         add_transfer(1'b0, REG_MISALIGNED, 32'd0,  RESP_OKAY);
+        add_transfer(1'b0, REG_INJECT_BIT, 32'd0,  RESP_OKAY);
         ahb_run();
         check_transfers();
         expect_record(0, 0, 0, 0, 0);
@@ -1581,10 +1640,11 @@ module ganymede_mxu_tb;
     stream_beats(2 * 24, GAPS_NONE);
     wait_results();
 
-    // INJECT then hresetn before the compare: no fault
+    // INJECT then hresetn before the compare: no fault, and INJECT_BIT back at 0 for the next INJECT
     apply_layer(random_layer(24, 1));
     core_idle(200);
     repeat (40) hclk_fall();
+    write_inject_bit(14);
     bus_write(REG_INJECT, random_word());
     wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
     fabric_reset(18);
@@ -1594,6 +1654,8 @@ module ganymede_mxu_tb;
     settle_events(1, 1, 0, 0, "INJECT cleared by hresetn");
     bus_expect(REG_STATUS, 32'h0);
     expect_fault(1'b0);
+    bus_expect(REG_INJECT_BIT, 32'h0);
+    inject_and_expect(0, "INJECT with INJECT_BIT 0 after hresetn");
   endtask
 
   // ===========================================================================
@@ -1679,6 +1741,34 @@ module ganymede_mxu_tb;
   // Test: injected mismatches and the first-fault record
   // ===========================================================================
 
+  // One sample after an armed INJECT, judged by its record, then CLEAR
+  task automatic inject_expect_sample(input int position, input string what);
+    events_t seen;
+    int      sample;
+    int      loop;
+    int      tile;
+    int      lane;
+    int      drained;
+
+    read_events(seen);
+    sample = seen.checks + seen.mismatches;
+    tile   = sample % TILES;
+    lane   = (sample / TILES) % LANES;
+    loop   = loop_counter;
+    stream_beats(int'(switch_new.length), GAPS_NONE);
+    settle_events(seen.checks + seen.mismatches + seen.skipped + 1, seen.checks, seen.mismatches + 1, seen.skipped,
+                  what);
+    expect_fault(1'b1);
+    bus_expect(REG_STATUS, FAULT | RECORD_VALID);
+    drained = loop_result(loop, tile, lane);
+    expect_record(sample, tile, lane, drained, drained ^ (1 << position));
+    $display("inject: %s, sample %0d (tile %0d lane %0d), FF_DRAINED 0x%08h, FF_REPLAYED 0x%08h", what, sample, tile,
+             lane, drained, drained ^ (1 << position));
+    bus_write(REG_CLEAR, random_word());
+    fault_allowed = 1'b0;
+    bus_expect(REG_STATUS, 32'h0);
+  endtask
+
   task automatic test_inject();
     events_t seen;
     int      first_loop;
@@ -1686,15 +1776,21 @@ module ganymede_mxu_tb;
     int      pair_loop;
     int      sample;
     logic [31:0] checks_now;
+    logic [31:0] word;
     int      drained;
 
     apply_layer(random_layer(12, 1));
 
-    // a second INJECT while the first is still crossing is refused
+    // INJECT_BIT at reset, so INJECT's random data must still invert bit 0. A second INJECT, and
+    // a write to INJECT_BIT, while the first is still crossing are refused and change nothing.
+    word           = random_word();
     fault_allowed  = 1'b1;
     transfer_count = 0;
-    add_transfer(1'b1, REG_INJECT, random_word(), RESP_OKAY);
-    add_transfer(1'b1, REG_INJECT, random_word(), RESP_ERROR);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0,                  RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT,     random_word(),          RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT_BIT, {word[31:5], 5'b10111}, RESP_ERROR);
+    add_transfer(1'b1, REG_INJECT,     random_word(),          RESP_ERROR);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0,                  RESP_OKAY);
     ahb_run();
     check_transfers();
     wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
@@ -1810,6 +1906,30 @@ module ganymede_mxu_tb;
     stream_beats(3 * 12, GAPS_RANDOM);
     settle_events(EVENTS_DUE, -1, 5, -1, "compares after the record was cleared");
     expect_fault(1'b0);
+
+    // every bit of the compare in turn
+    for (int position = 0; position < 32; position++) begin
+      write_inject_bit(position);
+      fault_allowed = 1'b1;
+      bus_write(REG_INJECT, random_word());
+      wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
+      inject_expect_sample(position, $sformatf("walk, INJECT_BIT %0d", position));
+    end
+
+    // the core takes the bit at the arming, so a write after it waits for the next INJECT
+    write_inject_bit(9);
+    fault_allowed = 1'b1;
+    bus_write(REG_INJECT, random_word());
+    wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
+    write_inject_bit(22);
+    inject_expect_sample(9, "INJECT_BIT 9 armed, then INJECT_BIT 22 written");
+    fault_allowed = 1'b1;
+    bus_write(REG_INJECT, random_word());
+    wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
+    inject_expect_sample(22, "INJECT with INJECT_BIT 22");
+    stream_beats(2 * 12, GAPS_RANDOM);
+    settle_events(EVENTS_DUE, -1, 39, -1, "compares after the walk");
+    expect_fault(1'b0);
   endtask
 
   // ===========================================================================
@@ -1817,7 +1937,7 @@ module ganymede_mxu_tb;
   // ===========================================================================
 
   task automatic test_ahb();
-    logic [11:0] address [8];
+    logic [11:0] address [9];
     logic [11:0] read_only [9];
     logic [31:0] expected;
     int          length [6];
@@ -1832,6 +1952,7 @@ module ganymede_mxu_tb;
     add_transfer(1'b0, REG_CLEAR,    32'h0,  RESP_OKAY, 1'b1, SIZE_WORD, TRANS_SEQ);
     add_transfer(1'b0, REG_INJECT,   32'h0,  RESP_OKAY, 1'b1, SIZE_WORD, TRANS_SEQ);
     add_transfer(1'b0, REG_STATUS,   32'h0,  RESP_OKAY, 1'b1, SIZE_WORD, TRANS_SEQ);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0, RESP_OKAY, 1'b1, SIZE_WORD, TRANS_SEQ);
     ahb_run();
     check_transfers();
     expect_record(0, 0, 0, 0, 0);
@@ -1921,17 +2042,39 @@ module ganymede_mxu_tb;
     ahb_run();
     check_transfers();
 
+    // INJECT_BIT keeps BIT[4:0] and reads 0 above
+    transfer_count = 0;
+    add_transfer(1'b1, REG_INJECT_BIT, 32'hFFFF_FFFF, RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0000_001F, RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'hFFFF_FFE0, RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0000_0000, RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'h5555_5555, RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0000_0015, RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'hAAAA_AAAA, RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0000_000A, RESP_OKAY);
+    add_transfer(1'b0, REG_STATUS,     32'h0,         RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'h0000_0011, RESP_ERROR, 1'b1, SIZE_BYTE);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'h0000_0012, RESP_ERROR, 1'b1, SIZE_HALF);
+    add_transfer(1'b1, 12'h01E,        32'h0000_0013, RESP_ERROR);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'h0000_0014, RESP_OKAY,  1'b1, SIZE_WORD, TRANS_IDLE);
+    add_transfer(1'b1, REG_INJECT_BIT, 32'h0000_0016, RESP_OKAY,  1'b1, SIZE_WORD, TRANS_NONSEQ, 1'b0);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'h0000_000A, RESP_OKAY);
+    ahb_run();
+    check_transfers();
+    for (int i = 0; i < 4; i++) write_inject_bit(random_below(32));
+    write_inject_bit(0);
+
     // unused addresses, unaligned addresses and sizes other than a word
-    address = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h07C, 12'h3F0};
-    for (int i = 0; i < 8; i++) begin
+    address = '{12'h05C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC, 12'h07C, 12'h3F0, 12'h81C};
+    for (int i = 0; i < 9; i++) begin
       transfer_count = 0;
       add_transfer(1'b1, address[i], random_word(), RESP_ERROR);
       add_transfer(1'b0, address[i], '0,            RESP_ERROR);
       ahb_run();
       check_transfers();
     end
-    address = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00E, 12'h019, 12'h03E};
-    for (int i = 0; i < 8; i++) begin
+    address = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00E, 12'h019, 12'h03E, 12'h01D};
+    for (int i = 0; i < 9; i++) begin
       transfer_count = 0;
       add_transfer(1'b1, address[i], random_word(), RESP_ERROR);
       add_transfer(1'b0, address[i], '0,            RESP_ERROR);
@@ -2200,9 +2343,11 @@ module ganymede_mxu_tb;
   endfunction
 
   task automatic bus_race_command_after_hresetn();
-    int length;
-    int errors;
-    bit placed;
+    int          length;
+    int          errors;
+    int          loop;
+    bit          placed;
+    logic [31:0] word;
 
     length = int'(switch_new.length);
 
@@ -2264,6 +2409,29 @@ module ganymede_mxu_tb;
     fault_allowed = 1'b0;
     if (placed && error_count == errors) reached_command_after_hresetn++;
 
+    // INJECT_BIT in H is served, and the INJECT in H + 1 carries its bit
+    errors = error_count;
+    word   = random_word();
+    fabric_reset(18);
+    transfer_count = 0;
+    add_transfer(1'b1, REG_INJECT_BIT, {word[31:5], 5'd21}, RESP_OKAY);
+    add_transfer(1'b1, REG_INJECT,     random_word(),       RESP_OKAY);
+    add_transfer(1'b0, REG_INJECT_BIT, 32'd21,              RESP_OKAY);
+    ahb_run();
+    check_transfers();
+    placed = bus_race_after_release(3, REG_INJECT_BIT, 0, 1'b0);
+    placed &= bus_race_after_release(2, REG_INJECT, 1, 1'b0);
+    wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
+    fault_allowed = 1'b1;
+    loop = loop_counter;
+    stream_beats(length, GAPS_NONE);
+    settle_events(1, 0, 1, 0, "compare after INJECT_BIT in H and INJECT in H + 1");
+    expect_fault(1'b1);
+    expect_injected_record(loop, 21);
+    bus_write(REG_CLEAR, random_word());
+    fault_allowed = 1'b0;
+    if (placed && error_count == errors) reached_command_after_hresetn++;
+
     // APPLY in H + 1 is served, after a staging write in H
     errors = error_count;
     fabric_reset(18);
@@ -2296,13 +2464,16 @@ module ganymede_mxu_tb;
     int             errors;
     bit             pending;
     string          state;
+    logic [31:0]    word;
 
     for (int round = 0; round < 2; round++) begin
       for (int reads = 1; reads <= 8; reads++) begin
         errors = error_count;
         mark   = accepted_count;
+        word   = random_word();
         transfer_count = 0;
-        add_transfer(1'b1, REG_INJECT, random_word(), RESP_OKAY);
+        add_transfer(1'b1, REG_INJECT_BIT, {word[31:5], 5'(1 + reads + 8 * round)}, RESP_OKAY);
+        add_transfer(1'b1, REG_INJECT,     random_word(),                           RESP_OKAY);
         for (int i = 0; i < reads; i++) add_transfer(1'b0, REG_STATUS, '0, RESP_OKAY, 1'b0);
         ahb_run();
         check_transfers();
@@ -2326,6 +2497,10 @@ module ganymede_mxu_tb;
         settle_events(1, 1, 0, 0, "compare after an INJECT pending across hresetn");
         bus_expect(REG_STATUS, 32'h0);
         expect_fault(1'b0);
+
+        // INJECT_BIT is back at 0, and the next INJECT inverts bit 0
+        bus_expect(REG_INJECT_BIT, 32'h0);
+        inject_and_expect(0, "INJECT with INJECT_BIT 0 after hresetn");
         if (!pending) break;
         if (error_count == errors) reached_inject_across_fabric_reset++;
       end
@@ -2530,8 +2705,16 @@ module ganymede_mxu_tb;
   // INJECT armed or pending when rst_n is asserted
   // ---------------------------------------------------------------------------
 
+  // rst_n leaves INJECT_BIT alone, and a new INJECT inverts the bit that it holds
+  task automatic bus_race_inject_after_core_reset(input int position);
+    bus_expect(REG_INJECT_BIT, 32'(position));
+    apply_layer(random_layer(12, 1));
+    inject_and_expect(position, $sformatf("INJECT with INJECT_BIT %0d after rst_n", position));
+  endtask
+
   task automatic bus_race_inject_across_core_reset();
     events_t        prior;
+    int             position;
     bus_race_transfer_t inject;
     bus_race_transfer_t status;
     int             mark;
@@ -2548,7 +2731,9 @@ module ganymede_mxu_tb;
 
     // armed, with INJECT_PENDING read 0, and no compare before the reset
     for (int lead = 0; lead < 2; lead++) begin
-      errors = error_count;
+      errors   = error_count;
+      position = 1 + random_below(31);
+      write_inject_bit(position);
       read_events(prior);
       mark = accepted_count;
       bus_write(REG_INJECT, random_word());
@@ -2566,13 +2751,16 @@ module ganymede_mxu_tb;
       stream_beats(64, GAPS_NONE);
       settle_events(prior.checks + prior.mismatches + prior.skipped + 1, prior.checks + 1, prior.mismatches,
                     prior.skipped, "compare after an armed INJECT met rst_n");
+      bus_race_inject_after_core_reset(position);
       if (error_count == errors) reached_inject_across_core_reset++;
     end
 
     // pending, with the INJECT swept from three hclk cycles before the reset to the one in which it falls
     for (int round = 0; round < 2; round++) begin
       for (int offset = -3; offset <= 0; offset++) begin
-        errors = error_count;
+        errors   = error_count;
+        position = 1 + random_below(31);
+        write_inject_bit(position);
         read_events(prior);
         mark = accepted_count;
         hclk_fall();
@@ -2617,6 +2805,7 @@ module ganymede_mxu_tb;
         stream_beats(64, GAPS_NONE);
         settle_events(prior.checks + prior.mismatches + prior.skipped + 1, prior.checks + 1, prior.mismatches,
                       prior.skipped, "compare after an INJECT pending across rst_n");
+        bus_race_inject_after_core_reset(position);
         if (placed && error_count == errors) reached_inject_across_core_reset++;
       end
     end
@@ -2797,7 +2986,12 @@ module ganymede_mxu_tb;
   localparam int    RACE_FAR                    = -1000;
   localparam real   RACE_AMBIGUOUS_NS           = 0.05;
   localparam real   RACE_MARGIN_NS              = 0.1;
-  localparam string RACE_MODEL                  = "tests/cases/checker_races.mem";
+  localparam string RACE_MODEL                  = "build/eco/inject_bit/source/tests/cases/checker_races.mem";
+
+  // INJECT_BIT of each arming, as the model has them
+  localparam int    RACE_SECOND_BITS [2][2]     = '{'{3, 7}, '{12, 25}};
+  localparam int    RACE_EARLIER_BIT            = 3;
+  localparam int    RACE_AIMED_BITS  [3]        = '{7, 18, 31};
 
   typedef struct packed {
     int number;
@@ -2819,6 +3013,7 @@ module ganymede_mxu_tb;
     int lane;
     int loop;
     int skipped;
+    int position;
     bit freed;
     bit inverted;
     bit unsure;
@@ -2846,14 +3041,19 @@ module ganymede_mxu_tb;
   int           race_replays      [$];
   int           race_grants       [$];
   bit           race_armed            = 1'b0;
+  int           race_armed_position   = 0;
   bit           race_armed_unsure     = 1'b0;
   int           race_unsure_arm       = RACE_FAR;
   int           race_arms         [$];
+  int           race_arm_positions [$];
   race_event_t  race_log          [$];
 
-  // INJECT data phases and the clk edges that arm them
+  // INJECT data phases, INJECT_BIT as each found it, and the clk edges that arm them
   bit           race_inject_phase     = 1'b0;
+  bit           race_bit_phase        = 1'b0;
+  int           race_bit_register     = 0;
   realtime      race_inject_times [$];
+  int           race_inject_positions [$];
   realtime      race_inject_end       = 0.0;
   realtime      race_inject_clk       = 0.0;
   int           race_inject_arm       = -1;
@@ -2934,6 +3134,7 @@ module ganymede_mxu_tb;
       race_inject_unsure = $realtime - ended < RACE_AMBIGUOUS_NS || ended - race_edge_previous < RACE_AMBIGUOUS_NS;
       if (race_inject_unsure) race_unsure_arm = race_inject_arm;
       race_arms.push_back(race_inject_arm);
+      race_arm_positions.push_back(race_inject_positions.pop_front());
     end
 
     // sample opportunity
@@ -2986,6 +3187,7 @@ module ganymede_mxu_tb;
       entry.loop       = sample.loop;
       entry.skipped    = race_skips;
       entry.inverted   = race_armed;
+      entry.position   = race_armed_position;
       entry.unsure     = race_armed_unsure || race_near_unsure_arm(race_edge);
       race_log.push_back(entry);
       race_armed               = 1'b0;
@@ -2994,10 +3196,12 @@ module ganymede_mxu_tb;
       race_previous_compare    = race_edge;
     end
 
-    // arming, after a compare on the same edge
+    // arming, after a compare on the same edge, so that it brings its own bit
     while (race_arms.size() > 0 && race_arms[0] <= race_edge) begin
       if (race_arms[0] < race_edge) bench_error("an INJECT arming edge went by unseen");
       void'(race_arms.pop_front());
+      if (!race_armed) race_armed_position = race_arm_positions[0];
+      void'(race_arm_positions.pop_front());
       race_armed        = 1'b1;
       race_armed_unsure = 1'b0;
     end
@@ -3055,13 +3259,20 @@ module ganymede_mxu_tb;
     if (race_track) race_step();
   end
 
-  // end of each INJECT data phase answered OKAY
+  // end of each INJECT data phase answered OKAY, and INJECT_BIT as written
   always @(posedge hclk) begin
     if (!hresetn) begin
       race_inject_phase = 1'b0;
+      race_bit_phase    = 1'b0;
+      race_bit_register = 0;
     end else if (hreadyout) begin
-      if (race_inject_phase && !hresp && race_track) race_inject_times.push_back($realtime);
+      if (race_inject_phase && !hresp && race_track) begin
+        race_inject_times.push_back($realtime);
+        race_inject_positions.push_back(race_bit_register);
+      end
+      if (race_bit_phase && !hresp) race_bit_register = int'(hwdata[4:0]);
       race_inject_phase = hsel && htrans[1] && hwrite && haddr == REG_INJECT;
+      race_bit_phase    = hsel && htrans[1] && hwrite && haddr == REG_INJECT_BIT;
     end
   end
 
@@ -3079,6 +3290,10 @@ module ganymede_mxu_tb;
     bench_error($sformatf("%s has no end row", RACE_MODEL));
   endtask
 
+  function automatic logic [31:0] race_mask(input race_event_t entry);
+    return entry.inverted ? 32'd1 << entry.position : 32'd0;
+  endfunction
+
   // Holds one timeline event to the next model row
   function automatic void race_check_row(input race_event_t entry, input int order);
     int first;
@@ -3098,10 +3313,10 @@ module ganymede_mxu_tb;
             $sformatf("model row %0d has %0d, %0d, %0d, %0d, %0d, %0d", race_row - 1, race_rows[first],
                       race_rows[first + 1], race_rows[first + 2], race_rows[first + 3], race_rows[first + 4],
                       race_rows[first + 5])});
-    if (entry.kind == RACE_COMPARE && !entry.unsure && race_rows[first + 6 + order] != 32'(entry.inverted))
-      fail($sformatf("%s: compare of sample %0d on clk edge %0d, %s the arming, inverted %0d, the model says %0d",
+    if (entry.kind == RACE_COMPARE && !entry.unsure && race_rows[first + 6 + order] != race_mask(entry))
+      fail($sformatf("%s: compare of sample %0d on clk edge %0d, %s the arming, inverted bits 0x%08h, the model says 0x%08h",
                      race_case_name(race_case), entry.number, entry.clock_edge, race_order_name(order),
-                     entry.inverted, race_rows[first + 6 + order]));
+                     race_mask(entry), race_rows[first + 6 + order]));
   endfunction
 
   // Lets every replay finish with the streams idle, then holds the counters to the timeline and the
@@ -3155,7 +3370,8 @@ module ganymede_mxu_tb;
     bus_expect(REG_STATUS, 32'h0);
   endtask
 
-  task automatic race_inject();
+  task automatic race_inject(input int position);
+    bus_write(REG_INJECT_BIT, 32'(position));
     bus_write(REG_INJECT, random_word());
     wait_status(INJECT_PENDING, 32'h0, "the INJECT handshake");
   endtask
@@ -3171,7 +3387,7 @@ module ganymede_mxu_tb;
       if (entry.unsure) return;
       if (entry.inverted) begin
         drained = loop_result(race_loop_base + entry.loop, entry.tile, entry.lane);
-        expect_record(entry.number, entry.tile, entry.lane, drained, drained ^ 1);
+        expect_record(entry.number, entry.tile, entry.lane, drained, drained ^ (1 << entry.position));
         bus_expect(REG_STATUS, FAULT | RECORD_VALID);
         return;
       end
@@ -3199,11 +3415,12 @@ module ganymede_mxu_tb;
   // Race cases
   // ===========================================================================
 
-  task automatic race_inject_twice(output int first_arm, output int second_arm, output bit unsure);
-    race_inject();
+  task automatic race_inject_twice(input int trial, output int first_arm, output int second_arm, output bit unsure);
+    race_inject(RACE_SECOND_BITS[trial][0]);
     first_arm = race_inject_arm;
     unsure    = race_inject_unsure;
-    race_inject();
+    bus_expect(REG_INJECT_BIT, 32'(RACE_SECOND_BITS[trial][0]));
+    race_inject(RACE_SECOND_BITS[trial][1]);
     second_arm = race_inject_arm;
     unsure    |= race_inject_unsure;
   endtask
@@ -3211,6 +3428,7 @@ module ganymede_mxu_tb;
   // Two INJECTs armed one after the other between two compares, once with the replay held mid-way
   // and once before the loop
   task automatic race_second_inject();
+    race_event_t entry;
     int    mark;
     int    first_arm;
     int    second_arm;
@@ -3221,13 +3439,14 @@ module ganymede_mxu_tb;
     string arming;
 
     race_case = RACE_SECOND_INJECT;
-    $display("second_inject: trial  armed during  INJECT 1 arm  INJECT 2 arm  compare  inverted  next inverted");
+    $display("%s%s", "second_inject: trial  armed during  INJECT 1 arm  INJECT 2 arm  INJECT_BIT  compare  inverted",
+             "  next inverted  inverted bits");
     for (int trial = 0; trial < 2; trial++) begin
       race_clear();
       previous_compare = race_previous_compare;
       mark             = race_log.size();
 
-      if (trial == 1) race_inject_twice(first_arm, second_arm, unsure);
+      if (trial == 1) race_inject_twice(trial, first_arm, second_arm, unsure);
       stream_beats(RACE_LENGTH, GAPS_NONE);
       race_hold();
       if (trial == 0) begin
@@ -3236,7 +3455,7 @@ module ganymede_mxu_tb;
         fork
           while (!probe_done) drive_core(1'b1, 1'b0);
           begin
-            race_inject_twice(first_arm, second_arm, unsure);
+            race_inject_twice(trial, first_arm, second_arm, unsure);
             probe_done = 1'b1;
           end
         join
@@ -3247,10 +3466,12 @@ module ganymede_mxu_tb;
       race_quiet("second_inject, next compare", RACE_BEFORE, mismatches[1]);
       race_expect_record();
 
-      compare = race_log[race_find(RACE_COMPARE, mark)].clock_edge;
+      entry   = race_log[race_find(RACE_COMPARE, mark)];
+      compare = entry.clock_edge;
       arming  = race_choose(trial == 0, "replay", "idle");
-      $display("second_inject: %5d  %12s  %12d  %12d  %7d  %8d  %13d", trial, arming, first_arm, second_arm,
-               compare, mismatches[0], mismatches[1]);
+      $display("second_inject: %5d  %12s  %12d  %12d  %10s  %7d  %8d  %13d  %13s", trial, arming, first_arm, second_arm,
+               $sformatf("%0d, %0d", RACE_SECOND_BITS[trial][0], RACE_SECOND_BITS[trial][1]), compare, mismatches[0],
+               mismatches[1], $sformatf("0x%08h", race_mask(entry)));
       if (!(previous_compare < first_arm && first_arm < second_arm && second_arm < compare))
         bench_error("both INJECTs must arm between two compares");
       if (mismatches[0] != 1 || mismatches[1] != 0)
@@ -3292,6 +3513,8 @@ module ganymede_mxu_tb;
   // INJECT armed on, one edge before and one edge after a compare
   task automatic race_inject_on_compare();
     int    offset [3];
+    int    mark;
+    int    first;
     int    slot;
     int    idle;
     int    lead;
@@ -3306,12 +3529,14 @@ module ganymede_mxu_tb;
     offset    = '{-1, 0, 1};
     race_case = RACE_INJECT_ON_COMPARE;
     for (int earlier = 0; earlier < 2; earlier++) seen[earlier] = '{1'b0, 1'b0, 1'b0};
-    $display("inject_on_compare: %s%s", "earlier  offset  lead  INJECT end (ns)  next clk edge (ns)   arm   idle",
-             "  compare   order  expected  seen");
+    $display("inject_on_compare: %s%s", "earlier  offset  bit  lead  INJECT end (ns)  next clk edge (ns)   arm   idle",
+             "  compare   order  expected  seen  inverted bits");
     for (int earlier = 0; earlier < 2; earlier++) begin
       for (int k = 0; k < 3; k++) begin
         race_clear();
-        if (earlier == 1) race_inject();
+        mark = race_log.size();
+        if (earlier == 1) race_inject(RACE_EARLIER_BIT);
+        write_inject_bit(RACE_AIMED_BITS[k]);
         stream_beats(RACE_LENGTH, GAPS_NONE);
         slot = race_replays[race_replays.size() - 1];
         race_hold();
@@ -3334,7 +3559,10 @@ module ganymede_mxu_tb;
           bench_error($sformatf("the idle cycle %0d did not grant the last replay step", idle));
         order = race_order(compare, race_inject_arm);
 
+        // CLEAR between the compares, so that the record shows the bit of each
         race_quiet("inject_on_compare, first compare", order, mismatches[0]);
+        race_expect_record();
+        race_clear();
         stream_beats(RACE_LENGTH, GAPS_NONE);
         race_hold();
         race_quiet("inject_on_compare, next compare", order, mismatches[1]);
@@ -3342,12 +3570,15 @@ module ganymede_mxu_tb;
 
         expected[0]  = (earlier == 1 || order == RACE_AFTER) ? 1 : 0;
         expected[1]  = (order == RACE_AFTER) ? 0 : 1;
-        earlier_text = race_choose(earlier == 1, "armed", "none");
+        earlier_text = race_choose(earlier == 1, $sformatf("bit %0d", RACE_EARLIER_BIT), "none");
         note         = race_choose(race_inject_unsure, "  ambiguous, not judged", "");
-        $display("inject_on_compare: %7s  %6d  %4d  %15.3f  %18.3f  %4d  %5d  %7d  %6s  %8s  %4s%s",
-                 earlier_text, offset[k], lead, race_inject_end, race_inject_clk, race_inject_arm, idle, compare,
-                 race_order_name(order), $sformatf("%0d %0d", expected[0], expected[1]),
-                 $sformatf("%0d %0d", mismatches[0], mismatches[1]), note);
+        first        = race_find(RACE_COMPARE, mark);
+        $display("inject_on_compare: %7s  %6d  %3d  %4d  %15.3f  %18.3f  %4d  %5d  %7d  %6s  %8s  %4s  %s%s",
+                 earlier_text, offset[k], RACE_AIMED_BITS[k], lead, race_inject_end, race_inject_clk, race_inject_arm,
+                 idle, compare, race_order_name(order), $sformatf("%0d %0d", expected[0], expected[1]),
+                 $sformatf("%0d %0d", mismatches[0], mismatches[1]),
+                 $sformatf("0x%08h 0x%08h", race_mask(race_log[first]),
+                           race_mask(race_log[race_find(RACE_COMPARE, first + 1)])), note);
         if (race_inject_unsure) begin
           race_ambiguous++;
           continue;
@@ -3387,7 +3618,7 @@ module ganymede_mxu_tb;
       stream_beats((2 + skips) * RACE_LENGTH, GAPS_NONE);
       race_hold();
       race_quiet("skip_keeps_pair, skipped samples", RACE_BEFORE, mismatches);
-      race_inject();
+      race_inject(0);
       stream_beats(RACE_LENGTH, GAPS_NONE);
       race_hold();
       race_quiet("skip_keeps_pair, next capture", RACE_BEFORE, mismatches);
@@ -3469,7 +3700,7 @@ module ganymede_mxu_tb;
 
     // sample number left by the sweep
     race_clear();
-    race_inject();
+    race_inject(0);
     stream_beats(RACE_LENGTH, GAPS_NONE);
     race_hold();
     race_quiet("opportunity_on_compare, sample after the sweep", RACE_BEFORE, mismatches);
diff --git a/tests/cases/checker_races.mem b/tests/cases/checker_races.mem
index 6dedf33..6ddc8ef 100644
--- a/tests/cases/checker_races.mem
+++ b/tests/cases/checker_races.mem
@@ -1,37 +1,37 @@
 // generated by tests/checker_races_model.py from model/mxu_model.py, do not edit
-// kind case sample tile lane skipped, inverted for a compare before, on and after the arming
+// kind case sample tile lane skipped, inverted bits of a compare before, on and after the arming
 1 1 00 0 0 00 0 0 0
-3 1 00 0 0 00 1 1 1
+3 1 00 0 0 00 8 8 8
 1 1 01 1 0 00 0 0 0
 3 1 01 1 0 00 0 0 0
 1 1 02 2 0 00 0 0 0
-3 1 02 2 0 00 1 1 1
+3 1 02 2 0 00 1000 1000 1000
 1 1 03 3 0 00 0 0 0
 3 1 03 3 0 00 0 0 0
 1 2 04 4 0 00 0 0 0
-3 2 04 4 0 00 0 0 1
+3 2 04 4 0 00 0 0 80
 1 2 05 5 0 00 0 0 0
-3 2 05 5 0 00 1 1 0
+3 2 05 5 0 00 80 80 0
 1 2 06 6 0 00 0 0 0
-3 2 06 6 0 00 0 0 1
+3 2 06 6 0 00 0 0 40000
 1 2 07 7 0 00 0 0 0
-3 2 07 7 0 00 1 1 0
+3 2 07 7 0 00 40000 40000 0
 1 2 08 8 0 00 0 0 0
-3 2 08 8 0 00 0 0 1
+3 2 08 8 0 00 0 0 80000000
 1 2 09 9 0 00 0 0 0
-3 2 09 9 0 00 1 1 0
+3 2 09 9 0 00 80000000 80000000 0
 1 2 0a a 0 00 0 0 0
-3 2 0a a 0 00 1 1 1
+3 2 0a a 0 00 8 8 8
 1 2 0b b 0 00 0 0 0
-3 2 0b b 0 00 1 1 0
+3 2 0b b 0 00 80 80 0
 1 2 0c c 0 00 0 0 0
-3 2 0c c 0 00 1 1 1
+3 2 0c c 0 00 8 8 8
 1 2 0d d 0 00 0 0 0
-3 2 0d d 0 00 1 1 0
+3 2 0d d 0 00 40000 40000 0
 1 2 0e e 0 00 0 0 0
-3 2 0e e 0 00 1 1 1
+3 2 0e e 0 00 8 8 8
 1 2 0f f 0 00 0 0 0
-3 2 0f f 0 00 1 1 0
+3 2 0f f 0 00 80000000 80000000 0
 1 3 10 0 1 00 0 0 0
 1 3 11 1 1 00 0 0 0
 2 3 12 2 1 01 0 0 0
diff --git a/tests/checker_races_model.py b/tests/checker_races_model.py
index 6c2dee4..8f12e70 100755
--- a/tests/checker_races_model.py
+++ b/tests/checker_races_model.py
@@ -37,6 +37,11 @@ INJECT_OFFSETS = (-1, 0, 1)
 SKIP_COUNTS = (1, 2)
 OPPORTUNITY_OFFSETS = (-2, -1, 0, 1, 2)
 
+# INJECT_BIT of each arming, distinct where two armings meet
+SECOND_INJECT_BITS = ((3, 7), (12, 25))
+EARLIER_BIT = 3
+AIMED_BITS = (7, 18, 31)
+
 
 # =============================================================================
 # Event recorder
@@ -50,11 +55,10 @@ class Run:
         self.rows = []
         self.case = 0
 
-    def row(self, kind, number, inverted=False):
+    def row(self, kind, number, mask=0):
         tile, lane = self.checker.rotation(number)
-        flag = int(inverted)
         self.rows.append([kind, self.case, number, tile, lane,
-                          self.checker.skipped, flag, flag, flag])
+                          self.checker.skipped, mask, mask, mask])
 
     def loop(self):
         sample = self.checker.start_loop()
@@ -64,12 +68,14 @@ class Run:
             self.row(CAPTURE, sample.number)
         return sample
 
-    def inject(self):
-        self.checker.inject()
+    def inject(self, bit=0):
+        self.checker.inject(bit)
 
     def compare(self, sample):
+        # an empty record takes the replayed result, which is the inversion itself
+        self.checker.clear()
         matched = self.checker.compare(sample, 0, 0)
-        self.row(COMPARE, sample.number, not matched)
+        self.row(COMPARE, sample.number, 0 if matched else self.checker.first_fault[4])
 
 
 def branches(run, trial):
@@ -104,14 +110,14 @@ def branches(run, trial):
 
 def second_inject(run):
     run.case = SECOND_INJECT
-    for held in SECOND_INJECT_HELD:
+    for held, (first_bit, second_bit) in zip(SECOND_INJECT_HELD, SECOND_INJECT_BITS):
         if not held:
-            run.inject()
-            run.inject()
+            run.inject(first_bit)
+            run.inject(second_bit)
         first = run.loop()
         if held:
-            run.inject()
-            run.inject()
+            run.inject(first_bit)
+            run.inject(second_bit)
         run.compare(first)
         run.compare(run.loop())
 
@@ -119,23 +125,24 @@ def second_inject(run):
 def inject_on_compare(run):
     run.case = INJECT_ON_COMPARE
 
-    def trial(branch, order, earlier):
+    def trial(branch, order, earlier, bit):
         if earlier:
-            branch.inject()
+            branch.inject(EARLIER_BIT)
         first = branch.loop()
 
-        # a compare on the arming edge uses the arming in force before it
+        # a compare on the arming edge uses the arming in force before it,
+        # and the arming then brings its own bit to the next compare
         if order == AFTER:
-            branch.inject()
+            branch.inject(bit)
             branch.compare(first)
         else:
             branch.compare(first)
-            branch.inject()
+            branch.inject(bit)
         branch.compare(branch.loop())
 
     for earlier in INJECT_EARLIER:
-        for _ in INJECT_OFFSETS:
-            branches(run, lambda branch, order: trial(branch, order, earlier))
+        for _, bit in zip(INJECT_OFFSETS, AIMED_BITS):
+            branches(run, lambda branch, order: trial(branch, order, earlier, bit))
 
 
 def skip_keeps_pair(run):
@@ -186,7 +193,7 @@ def render():
 
     lines = [
         "// generated by tests/checker_races_model.py from model/mxu_model.py, do not edit",
-        "// kind case sample tile lane skipped, inverted for a compare before, on and after the arming",
+        "// kind case sample tile lane skipped, inverted bits of a compare before, on and after the arming",
     ]
     for row in run.rows:
         lines.append("{:x} {:x} {:02x} {:x} {:x} {:02x} {:x} {:x} {:x}".format(*row))
diff --git a/tests/test_checker_races_model.py b/tests/test_checker_races_model.py
index b8d3f19..830fb28 100644
--- a/tests/test_checker_races_model.py
+++ b/tests/test_checker_races_model.py
@@ -25,3 +25,16 @@ def test_skipped_pair_is_taken_by_the_next_capture():
         following = next(later for later in rows[index + 1:]
                          if int(later[0], 16) == checker_races_model.CAPTURE)
         assert following[2:5] == row[2:5]
+
+
+def test_arming_on_a_compare_brings_its_own_bit():
+    rows = [[int(word, 16) for word in line.split()]
+            for line in checker_races_model.render().splitlines() if not line.startswith("//")]
+    compares = [row for row in rows if row[0] == checker_races_model.COMPARE
+                and row[1] == checker_races_model.INJECT_ON_COMPARE]
+    earlier = compares[2 * len(checker_races_model.AIMED_BITS):]
+    for index, bit in enumerate(checker_races_model.AIMED_BITS):
+        first, following = earlier[2 * index], earlier[2 * index + 1]
+        held = 1 << checker_races_model.EARLIER_BIT
+        assert first[6:] == [held, held, held]
+        assert following[6:] == [1 << bit, 1 << bit, 0]
diff --git a/tests/test_model.py b/tests/test_model.py
index 1883f94..58125f0 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -5,6 +5,8 @@
 import sys
 from pathlib import Path
 
+import pytest
+
 sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
 
 import mxu_model as mxu  # noqa: E402
@@ -212,6 +214,55 @@ def test_inject_inverts_bit_zero_once():
     assert (checker.checks, checker.mismatches) == (1, 1)
 
 
+def test_inject_walks_every_bit():
+    checker = mxu.Checker(interval=1)
+    for bit in range(32):
+        checker.clear()
+        checker.inject(bit)
+        assert not checker.compare(checker.start_loop(), 0x1234_5678, 0x1234_5678)
+        drained, replayed = checker.first_fault[3:]
+        assert drained ^ replayed == 1 << bit
+    assert (checker.checks, checker.mismatches) == (0, 32)
+
+
+def test_second_inject_keeps_the_armed_bit():
+    checker = mxu.Checker(interval=1)
+    checker.inject(3)
+    checker.inject(7)
+    assert not checker.compare(checker.start_loop(), 0, 0)
+    assert checker.first_fault[4] == 1 << 3
+    assert checker.compare(checker.start_loop(), 0, 0)
+
+
+def test_inject_on_a_compare_brings_its_own_bit():
+    checker = mxu.Checker(interval=1)
+    checker.inject(3)
+    first = checker.start_loop()
+    second = checker.start_loop()
+    checker.compare(first, 0, 0)
+    checker.inject(7)
+    checker.clear()
+    assert not checker.compare(second, 0, 0)
+    assert checker.first_fault[4] == 1 << 7
+
+
+def test_core_reset_discards_the_armed_bit():
+    checker = mxu.Checker(interval=1)
+    checker.inject(9)
+    checker.core_reset()
+    assert checker.compare(checker.start_loop(), 0, 0)
+    checker.inject(20)
+    assert not checker.compare(checker.start_loop(), 0, 0)
+    assert checker.first_fault[4] == 1 << 20
+
+
+def test_inject_bit_range():
+    checker = mxu.Checker()
+    for bit in (-1, 32):
+        with pytest.raises(ValueError):
+            checker.inject(bit)
+
+
 def test_first_fault_record_holds_until_clear():
     checker = mxu.Checker(interval=1)
     checker.compare(checker.start_loop(), 1, 2)
