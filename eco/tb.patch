--- a/tb/tae_tb.sv
+++ b/tb/tae_tb.sv
@@ -396,6 +396,10 @@
       control_bits = value[2:0];
     if (address == REG_OFFSET)
       offset_words = value[9:0] | 10'd1;
+    if (address == REG_UPDATES)
+      updates_base = eqw_monitor.writes_since_reset;
+    if (address == REG_EXPORTS)
+      exports_base = exports_since_reset;
   endtask
 
   // Read the status counters; each answer is compared with the model
@@ -410,8 +414,9 @@
     counts = values;
     note($sformatf("%s: UPDATES %0d PREDICTOR_UPDATES %0d DROPPED_BITS %0d SKIPPED_WORDS %0d PARITY_ERRORS %0d EXPORTS %0d",
                    label, values[0], values[1], values[2], values[3], values[4], values[5]));
-    if (values[0] != eqw_monitor.writes_since_reset[15:0])
-      fail($sformatf("%s: UPDATES %0d, but %0d eqw writes were seen", label, values[0], eqw_monitor.writes_since_reset));
+    if (values[0] != counter_value(eqw_monitor.writes_since_reset - updates_base))
+      fail($sformatf("%s: UPDATES %0d, but %0d eqw writes were seen since it was cleared", label, values[0],
+                     eqw_monitor.writes_since_reset - updates_base));
     if (updates >= 0 && values[0] != updates[15:0])
       fail($sformatf("%s: UPDATES %0d, expected %0d", label, values[0], updates));
     if (predictor_updates >= 0 && values[1] != predictor_updates[15:0])
@@ -422,8 +427,9 @@
       fail($sformatf("%s: SKIPPED_WORDS %0d, expected %0d", label, values[3], skipped));
     if (values[4] != 0)
       fail($sformatf("%s: PARITY_ERRORS %0d", label, values[4]));
-    if (exports_exact && values[5] != exports_since_reset[15:0])
-      fail($sformatf("%s: EXPORTS %0d, but %0d exports were received", label, values[5], exports_since_reset));
+    if (exports_exact && values[5] != counter_value(exports_since_reset - exports_base))
+      fail($sformatf("%s: EXPORTS %0d, but %0d exports were received since it was cleared", label, values[5],
+                     exports_since_reset - exports_base));
   endtask
 
   // Read the counters and check how far DROPPED_BITS and SKIPPED_WORDS rose since the last read
@@ -1468,7 +1474,7 @@
 
     // Reset values, and zero for unlisted addresses
     reset_values = '{16'h7A00 + TAPS, 16'h0007, 16'd401, 16'h0000, 16'h888A, 16'h0016, 16'h0000, 16'h0000,
-                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
+                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0001, 16'h0000};
     for (int address = 0; address < 16; address++)
       expect_register(address, reset_values[address], "reset value");
     expect_register(8'h10, 16'h0000, "unlisted address");
@@ -1502,12 +1508,12 @@
 
     // Read-only and unlisted addresses ignore writes
     write(REG_ID, 16'h1234);
-    write(REG_UPDATES, 16'h0055);
+    write(REG_REVISION, 16'h0055);
     write(8'h07, 16'hFFFF);
     write(8'h06, 16'h0230);
     write(8'h42, 16'hFFFF);
     expect_register(REG_ID, 16'h7A00 + TAPS, "ID after a write");
-    expect_register(REG_UPDATES, 16'h0000, "UPDATES after a write");
+    expect_register(REG_REVISION, 16'h0001, "REVISION after a write");
     expect_register(8'h07, 16'h0000, "unlisted address after a write");
     expect_register(8'h06, 16'h0000, "unlisted address after a write");
     note("writes read back");
@@ -1591,6 +1597,275 @@
     check_sector(index);
     flush_and_check_contexts();
     check_counters("at the end", -1, -1, 0, 0, 1'b1);
+
+    check_read_only();
+    check_clears();
+    check_clear_meetings();
+    saturate_updates();
+    saturate_skipped_and_dropped();
+    check_clears_after_resets();
+  endtask
+
+  // Queue a sector of gated words for which the detector sends no bits
+  function automatic int queue_unpaired_sector(int length);
+    int first;
+    first = next_tag;
+    for (int i = 0; i < length; i++) begin
+      void'(front_end.add_word({draw(), draw()}, 1'b1, 1'b1));
+      valid_history.push_back(1'b1);
+    end
+    next_sector_number++;
+    return first;
+  endfunction
+
+  // Queue sectors with no bits, one gap word apart, and return the last word's tag
+  function automatic int queue_unpaired_sectors(int count, int length);
+    int last;
+    for (int s = 0; s < count; s++) begin
+      last = queue_unpaired_sector(length) + length - 1;
+      void'(queue_gap(1));
+    end
+    return last;
+  endfunction
+
+  // Queue bits transfers of random words, eligible with the given word
+  function automatic void queue_old_bits(int pairs, int tag);
+    for (int pair = 0; pair < pairs; pair++)
+      detector.add_bits(draw(), draw(), tag);
+  endfunction
+
+  // Queue a write and a read of one register among the detector's bits
+  function automatic void queue_clear_and_read(bit [7:0] address, int tag);
+    bit [7:0] bytes[$];
+    bytes = '{8'h01, address, 8'h5A, 8'hA5, 8'h02, address};
+    foreach (bytes[i])
+      detector.add_packet_byte((i == 0 || i == 4) ? KIND_HEADER : KIND_BYTE, bytes[i], tag);
+  endfunction
+
+  // Writes to ID, REVISION and unlisted addresses, with counts in the counters
+  // The loops of these checks run over queues or to bounds held in variables, so that they stay
+  // loops in the compiled testbench. Unrolled register accesses made its build several times longer.
+  task automatic check_read_only();
+    bit [7:0] addresses[$];
+    bit [15:0] expected;
+    addresses = '{REG_ID, REG_REVISION, 8'h06, 8'h07, 8'h0F, 8'h18, 8'h8A, 8'hFE};
+    foreach (addresses[i])
+      write(addresses[i], 16'hFFFF ^ 16'(i));
+    foreach (addresses[i]) begin
+      expected = (addresses[i] == REG_ID) ? 16'h7A00 + TAPS : (addresses[i] == REG_REVISION) ? 16'h0001 : 16'h0000;
+      expect_register(addresses[i], expected, "read-only or unlisted address after a write");
+    end
+    check_counters("after writes to read-only and unlisted addresses", -1, -1, 0, 0, 1'b1);
+  endtask
+
+  // Clear each counter in turn with the reader between sectors
+  task automatic check_clears();
+    int addresses[$];
+    int positions[$];
+    bit [15:0] values[$];
+    sector_plan_t plan;
+
+    // Give DROPPED_BITS and SKIPPED_WORDS counts as well. The second sector has an odd number of
+    // words, so the last of the five entries past its end is dropped alone.
+    plan = plain_sector(200);
+    plan.bits_words = 160;
+    void'(queue_sector(plan));
+    void'(queue_gap(20));
+    plan = plain_sector(201);
+    plan.extra_words = 5;
+    void'(queue_sector(plan));
+    void'(queue_gap(100));
+    wait_stream_done(40);
+    flush_and_check_contexts();
+    check_counters("before the clears", -1, -1, 5, 40, 1'b1);
+
+    // The value bytes of a clear are ignored, so give each one different ones. Positions are
+    // those of check_counters.
+    addresses = '{REG_UPDATES, REG_DROPPED_BITS, REG_SKIPPED_WORDS, REG_PARITY_ERRORS, REG_EXPORTS,
+                  REG_PREDICTOR_UPDATES};
+    positions = '{0, 2, 3, 4, 5, 1};
+    values = '{16'hFFFF, 16'h0000, 16'h8001, 16'h00FF, 16'hFF00, 16'h1234};
+    foreach (addresses[i]) begin
+      write(addresses[i], values[i]);
+      check_counters($sformatf("after clearing register 0x%02x", addresses[i]), -1, -1, -1, -1, 1'b1);
+      if (counts[positions[i]] != 0)
+        fail($sformatf("register 0x%02x reads %0d after its clear", addresses[i], counts[positions[i]]));
+    end
+    note("each counter cleared");
+  endtask
+
+  // Clear a counter in a cycle in which it counts, once for DROPPED_BITS and once for
+  // SKIPPED_WORDS. The next sector's bits fill the bit buffer and wait while the reader skips a
+  // sector, so the link queue stands still with the clear and a read behind a bits transfer.
+  // Both packets then leave one byte a cycle once the reader has taken a two-word sector, while
+  // the rest of that sector's entries are dropped two a cycle and the reader skips the words of
+  // the sector after it. The read answers the counter three cycles after the clear.
+  task automatic check_clear_meetings();
+    localparam int BUFFER_PAIRS = 16;
+    int addresses[$];
+    int per_cycle[$];
+    int first;
+    int last;
+    int answers_before;
+    bit [7:0] number;
+    bit found;
+    bit [15:0] value;
+
+    addresses = '{REG_DROPPED_BITS, REG_SKIPPED_WORDS};
+    per_cycle = '{2, 1};
+    foreach (addresses[i]) begin
+      void'(queue_gap(40));
+      first = queue_unpaired_sector(120);
+      void'(queue_gap(1));
+      number = next_sector_number;
+      void'(queue_unpaired_sector(2));
+      void'(queue_gap(1));
+      last = queue_unpaired_sector(60) + 59;
+      void'(queue_gap(60));
+
+      detector.add_sector_start(number, first);
+      queue_old_bits(BUFFER_PAIRS + 1, first);
+      queue_clear_and_read(addresses[i], first);
+      queue_old_bits(8, first);
+
+      // The model applies the clear at its handshake, so judge this answer here alone
+      check_answers = 1'b0;
+      answers_before = answer_log.size();
+      wait_reader_past(last, 40);
+      found = 1'b0;
+      value = '0;
+      for (int answer = answers_before; answer < answer_log.size(); answer++)
+        if (answer_log[answer].address == addresses[i]) begin
+          found = 1'b1;
+          value = answer_log[answer].value;
+        end
+      expected_answers.delete();
+      check_answers = 1'b1;
+      note($sformatf("register 0x%02x cleared while counting %0d a cycle: %0d three cycles later",
+                     addresses[i], per_cycle[i], value));
+      if (!found)
+        fail($sformatf("no answer to the read behind the clear of register 0x%02x", addresses[i]));
+      else if (value != 16'(3 * per_cycle[i]))
+        fail($sformatf("register 0x%02x reads %0d three cycles after a clear that met an event, expected %0d",
+                       addresses[i], value, 3 * per_cycle[i]));
+
+      // Clear again with nothing counting, which brings the model into step
+      write(addresses[i], 16'h0000);
+      expect_register(addresses[i], 16'h0000, "counter cleared between sectors");
+    end
+  endtask
+
+  // Run UPDATES and PREDICTOR_UPDATES past 0xFFFF with 17 sectors of full adaptation
+  task automatic saturate_updates();
+    int indices[$];
+    int sector_count;
+    int length;
+    int updates;
+    int predictor_updates;
+
+    sector_count = 17;
+    length = 3864;
+    write(REG_UPDATES, 16'h0000);
+    write(REG_PREDICTOR_UPDATES, 16'h0000);
+    void'(queue_gap(40));
+    for (int s = 0; s < sector_count; s++) begin
+      indices.push_back(queue_sector(plain_sector(length)));
+      void'(queue_gap(8));
+    end
+    void'(queue_gap(40));
+    note($sformatf("%0d sectors of %0d words queued", sector_count, length));
+
+    updates = 0;
+    predictor_updates = 0;
+    foreach (indices[s]) begin
+      check_sector(indices[s]);
+      updates += sectors[indices[s]].updates;
+      predictor_updates += sectors[indices[s]].predictor_updates;
+    end
+    flush_and_check_contexts();
+    note($sformatf("%0d tap updates and %0d predictor updates since the clears", updates, predictor_updates));
+    check_counters("after the long sectors", counter_value(updates), counter_value(predictor_updates), -1, -1, 1'b1);
+    if (counts[0] != 16'hFFFF || counts[1] != 16'hFFFF)
+      fail("UPDATES and PREDICTOR_UPDATES did not both stop at 0xFFFF");
+  endtask
+
+  // Run SKIPPED_WORDS and DROPPED_BITS past 0xFFFF together: the reader skips sectors with no bits
+  // while the detector sends an old sector's bits, which are dropped in pairs. DROPPED_BITS is read
+  // at 0xFFFE, and the next pair takes it to 0xFFFF.
+  task automatic saturate_skipped_and_dropped();
+    localparam int PAIRS_PER_START = 2048;
+    int sector_count;
+    int checkpoint;
+    int length;
+    int pairs;
+    int pairs_after;
+    bit [7:0] stale;
+    int first;
+    int last;
+
+    sector_count = 17;
+    checkpoint = 12;
+    length = 3856;
+    pairs = 32767;
+    pairs_after = 32;
+    write(REG_SKIPPED_WORDS, 16'h0000);
+    write(REG_DROPPED_BITS, 16'h0000);
+    stale = next_sector_number - 2;
+
+    // Bits of an earlier sector, with a sector start every 4,096 entries
+    void'(queue_gap(40));
+    first = next_tag;
+    for (int sent = 0; sent < pairs; sent += PAIRS_PER_START) begin
+      detector.add_sector_start(stale, first);
+      queue_old_bits((pairs - sent < PAIRS_PER_START) ? pairs - sent : PAIRS_PER_START, first);
+    end
+    last = queue_unpaired_sectors(checkpoint, length);
+    void'(queue_gap(100));
+    note($sformatf("%0d sectors without bits and %0d pairs of old bits queued", checkpoint, pairs));
+
+    wait_reader_past(last, 40);
+    if (detector.bit_stream.size() > 0)
+      fail($sformatf("%0d transfers of old bits still unsent at the checkpoint", detector.bit_stream.size()));
+    expect_register(REG_DROPPED_BITS, 16'hFFFE, "DROPPED_BITS after 65,534 dropped entries");
+    expect_register(REG_SKIPPED_WORDS, 16'(checkpoint * length), "SKIPPED_WORDS at the checkpoint");
+
+    // The rest of the sectors, and pairs of old bits past 0xFFFE
+    first = next_tag;
+    detector.add_sector_start(stale, first);
+    queue_old_bits(pairs_after, first);
+    last = queue_unpaired_sectors(sector_count - checkpoint, length);
+    void'(queue_gap(100));
+    wait_reader_past(last, 40);
+    note($sformatf("%0d words skipped and %0d entries dropped since the clears", sector_count * length,
+                   2 * (pairs + pairs_after)));
+    check_counters("after the sectors without bits", -1, -1, 16'hFFFF, 16'hFFFF, 1'b1);
+  endtask
+
+  // A clear as the first packet after a reset of either domain alone
+  task automatic check_clears_after_resets();
+    int index;
+
+    // rst_dec_n leaves the counters as they are
+    note("rst_dec_n asserted with four counters at 0xFFFF");
+    clocks.pulse_dec();
+    note("rst_dec_n released");
+    clocks.dec_cycles(12);
+    write(REG_DROPPED_BITS, 16'hFFFF);
+    check_counters("after rst_dec_n and a clear of DROPPED_BITS", 16'hFFFF, 16'hFFFF, 0, 16'hFFFF, 1'b1);
+
+    // rst_smp_n clears them, and a sector counts again before the clear
+    note("rst_smp_n asserted");
+    clocks.pulse_smp();
+    note("rst_smp_n released");
+    control_bits = 3'b111;
+    sample_align = 0;
+    void'(queue_gap(offset_words + 100));
+    index = queue_sector(plain_sector(200));
+    void'(queue_gap(40));
+    check_sector(index);
+    write(REG_UPDATES, 16'h0101);
+    flush_and_check_contexts();
+    check_counters("after rst_smp_n and a clear of UPDATES", 0, sectors[index].predictor_updates, 0, 0, 1'b1);
   endtask
 
   // Pin-to-coefficient-write latency with bits just in time
@@ -1742,6 +2017,10 @@
   // Watchdog
   initial begin : watchdog
     #40us;
+
+    // The config run takes four counters past 0xFFFF, about 140,000 cycles more
+    if (test_name == "config")
+      #160us;
     fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
     $display("BENCH FAIL");
     $finish;
--- a/tb/tae_tb_detector.sv
+++ b/tb/tae_tb_detector.sv
@@ -72,6 +72,11 @@
     bit_stream.push_back('{kind: KIND_BITS, data: {second, first}, tag: tag, extra_delay: extra_delay, hold: 0});
   endfunction
 
+  // Queue a packet byte in order with the bits, eligible with the given word
+  function automatic void add_packet_byte(bit [1:0] kind, bit [7:0] data, int tag);
+    bit_stream.push_back('{kind: kind, data: data, tag: tag, extra_delay: 0, hold: 0});
+  endfunction
+
   // Let the oldest held sector start go
   function automatic void release_hold();
     holds_released++;
--- a/tb/tae_tb_pkg.sv
+++ b/tb/tae_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam int REG_PARITY_ERRORS = 8'h0B;
   localparam int REG_EXPORTS = 8'h0C;
   localparam int REG_PREDICTOR_UPDATES = 8'h0D;
+  localparam int REG_REVISION = 8'h0E;
 
   // vb_type values
   localparam bit [1:0] KIND_BITS = 2'd0;
@@ -67,6 +68,10 @@
   int                      skipped_skew;
   int                      reset_epoch;
 
+  // eqw writes and exports already seen when UPDATES and EXPORTS were last cleared
+  longint                  updates_base;
+  int                      exports_base;
+
   // Sampling points and edge times
   event                    smp_sample;
   event                    dec_sample;
@@ -96,6 +101,11 @@
     $display("[%0.3f ns] ERROR %s", $realtime, text);
   endfunction
 
+  // Value of a status counter after a number of events; the counters stop at 0xFFFF
+  function automatic bit [15:0] counter_value(longint events);
+    return (events > 'hFFFF) ? 16'hFFFF : 16'(events);
+  endfunction
+
   // Report progress
   function automatic void note(string text);
     $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
@@ -166,6 +176,8 @@
     for (int i = 0; i < 64; i++)
       exported[i] = 1'b0;
     exports_since_reset = 0;
+    updates_base = 0;
+    exports_base = 0;
     offset_words = RESET_OFFSET;
     skipped_skew = 0;
     if (model_enabled) begin
