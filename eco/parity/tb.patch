--- a/tb/tae_tb.sv
+++ b/tb/tae_tb.sv
@@ -1586,6 +1586,7 @@
     expect_register(8'h10, 16'h0000, "unlisted address");
     expect_register(8'h80, 16'h0000, "unlisted address");
     expect_register(8'hFF, 16'h0000, "unlisted address");
+    expect_register(REG_PARITY_INJECT, 16'h0000, "reset value");
     note("reset values read");
 
     // Writes and read-backs
@@ -1710,6 +1711,7 @@
     saturate_updates();
     saturate_skipped_and_dropped();
     check_clears_after_resets();
+    check_parity_injection();
   endtask
 
   // Queue a sector of gated words for which the detector sends no bits
@@ -1908,6 +1910,8 @@
     bit [7:0] stale;
     int first;
     int last;
+    longint inject_set;
+    longint inject_cleared;
 
     sector_count = 17;
     checkpoint = 12;
@@ -1918,6 +1922,10 @@
     write(REG_DROPPED_BITS, 16'h0000);
     stale = next_sector_number - 2;
 
+    // Store every word of these sectors with wrong parity. Both counts must come out the same, and
+    // PARITY_ERRORS goes past 0xFFFF with them.
+    write_parity_inject(16'h0001, inject_set);
+
     // Bits of an earlier sector, with a sector start every 4,096 entries
     void'(queue_gap(40));
     first = next_tag;
@@ -1941,9 +1949,12 @@
     queue_old_bits(pairs_after, first);
     last = queue_unpaired_sectors(sector_count - checkpoint, length);
     void'(queue_gap(100));
+    wait_presented(last);
+    write_parity_inject(16'h0000, inject_cleared);
     wait_reader_past(last, 40);
     note($sformatf("%0d words skipped and %0d entries dropped since the clears", sector_count * length,
                    2 * (pairs + pairs_after)));
+    check_parity_saturation(inject_set, inject_cleared);
     check_counters("after the sectors without bits", -1, -1, 16'hFFFF, 16'hFFFF, 1'b1);
   endtask
 
@@ -1974,6 +1985,243 @@
     check_counters("after rst_smp_n and a clear of UPDATES", 0, sectors[index].predictor_updates, 0, 0, 1'b1);
   endtask
 
+  // Cycle of the handshake that took the last byte of a PARITY_INJECT write, or -1 while it is not
+  // taken. Bits transfers between the bytes are passed over.
+  function automatic longint inject_write_taken(int from, bit [15:0] value);
+    bit [7:0] packet[4];
+    int matched;
+    packet = '{8'h01, REG_PARITY_INJECT, value[7:0], value[15:8]};
+    matched = 0;
+    for (int i = from; i < detector.log.size(); i++) begin
+      if (detector.log[i].transfer.kind != KIND_HEADER && detector.log[i].transfer.kind != KIND_BYTE)
+        continue;
+      if ((detector.log[i].transfer.kind == KIND_HEADER) == (matched == 0)
+          && detector.log[i].transfer.data == packet[matched])
+        matched++;
+      else
+        matched = (detector.log[i].transfer.kind == KIND_HEADER && detector.log[i].transfer.data == 8'h01) ? 1 : 0;
+      if (matched == 4)
+        return detector.log[i].cycle;
+    end
+    return -1;
+  endfunction
+
+  // Write PARITY_INJECT and return the clk_smp cycle of its last byte's handshake. The model takes
+  // the write there, and the block a link crossing later.
+  task automatic write_parity_inject(bit [15:0] value, output longint cycle);
+    int logged;
+    int waited;
+    bit keep;
+    keep = detector.keep_log;
+    detector.keep_log = 1'b1;
+    logged = detector.log.size();
+    write(REG_PARITY_INJECT, value);
+    cycle = inject_write_taken(logged, value);
+    for (waited = 0; cycle < 0 && waited < 100; waited++) begin
+      @(posedge clk_dec);
+      #0.01;
+      cycle = inject_write_taken(logged, value);
+    end
+    detector.keep_log = keep;
+    if (cycle < 0)
+      fail($sformatf("write of 0x%04x to PARITY_INJECT not taken after %0d clk_dec cycles", value, waited));
+  endtask
+
+  // Wait until the reader has met every word stored up to a cycle, and a margin more
+  task automatic wait_reader_past_cycle(longint cycle, int extra);
+    while (smp_cycle < cycle + offset_words + extra)
+      @(posedge clk_smp);
+  endtask
+
+  // Read PARITY_ERRORS without the model's answer, which can differ by a word at each end of a run
+  task automatic read_parity_errors(output bit [15:0] value);
+    check_answers = 1'b0;
+    read(REG_PARITY_ERRORS, value);
+    expected_answers.delete();
+    check_answers = 1'b1;
+  endtask
+
+  // Compare a rise of PARITY_ERRORS with the words stored between the handshakes of the setting and
+  // the clearing write. The block applies each write a link crossing after its handshake, which
+  // the pins do not show and which can differ by a cycle between the two.
+  function automatic void check_parity_rise(string label, int rise, longint set_cycle, longint clear_cycle);
+    longint words;
+    words = clear_cycle - set_cycle;
+    note($sformatf("%s: PARITY_ERRORS rose by %0d, %0d words stored between the handshakes", label, rise, words));
+    if (rise < words - 1 || rise > words + 1)
+      fail($sformatf("%s: PARITY_ERRORS rose by %0d, expected %0d within one word at each end", label, rise, words));
+  endfunction
+
+  // Check that a write of PARITY_INJECT took effect among words with smp_valid low, in the model at
+  // its handshake and in the block up to LINK_CROSSING cycles later. A byte crosses the link in at
+  // most 6 cycles and the write applies one cycle after, so 8 leaves a cycle to spare.
+  function automatic void check_write_in_run(longint cycle, int first_tag, int end_tag, string what);
+    localparam int LINK_CROSSING = 8;
+    if (cycle + 1 < word_presented[first_tag] || cycle + 1 + LINK_CROSSING >= word_presented[end_tag])
+      fail($sformatf("%s write of PARITY_INJECT taken in cycle %0d, outside the words with smp_valid low (cycles %0d to %0d)",
+                     what, cycle, word_presented[first_tag], word_presented[end_tag] - 1));
+  endfunction
+
+  // PARITY_ERRORS stops at 0xFFFF, and counts from 0 again after a clear
+  task automatic check_parity_saturation(longint set_cycle, longint clear_cycle);
+    longint words;
+    bit [15:0] value;
+
+    words = clear_cycle - set_cycle;
+    wait_reader_past_cycle(clear_cycle, 32);
+    note($sformatf("%0d words stored with wrong parity, %0d of them read with PARITY_ERRORS at 0xFFFF",
+                   words, words - 'hFFFF));
+    if (words < 'hFFFF + 64)
+      fail($sformatf("only %0d words stored with wrong parity, too few to hold PARITY_ERRORS at 0xFFFF", words));
+    expect_register(REG_PARITY_ERRORS, 16'hFFFF, $sformatf("PARITY_ERRORS after %0d words with wrong parity", words));
+
+    write(REG_PARITY_ERRORS, 16'h0000);
+    expect_register(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS cleared at 0xFFFF");
+    write_parity_inject(16'h0001, set_cycle);
+    clocks.smp_cycles(50);
+    write_parity_inject(16'h0000, clear_cycle);
+    wait_reader_past_cycle(clear_cycle, 32);
+    read_parity_errors(value);
+    check_parity_rise("run after the clear at 0xFFFF", value, set_cycle, clear_cycle);
+    write(REG_PARITY_ERRORS, 16'h0000);
+  endtask
+
+  // PARITY_INJECT read-back, a run in mid-sector, and each reset alone in mid-injection
+  task automatic check_parity_injection();
+    localparam int LENGTH = 300;
+    localparam int RUN_AT = 100;
+    localparam int RUN_WORDS = 100;
+    localparam int MARGIN = 12;
+    longint set_cycle;
+    longint clear_cycle;
+    longint window_first;
+    longint window_last;
+    bit [15:0] value;
+    bit [15:0] updates_before;
+    bit [15:0] predictor_before;
+    bit [15:0] updates_after;
+    bit [15:0] predictor_after;
+    sector_plan_t plan;
+    int index;
+    int first;
+    int run_end;
+    int suppressed;
+    int resumed;
+    int raised;
+
+    // Bit 0 alone is stored, and rewriting it leaves the run unbroken
+    expect_register(REG_PARITY_INJECT, 16'h0000, "PARITY_INJECT after rst_smp_n");
+    write(REG_PARITY_INJECT, 16'hFFFE);
+    expect_register(REG_PARITY_INJECT, 16'h0000, "PARITY_INJECT beyond bit 0");
+    write_parity_inject(16'h0001, set_cycle);
+    expect_register(REG_PARITY_INJECT, 16'h0001, "PARITY_INJECT set");
+    write(REG_PARITY_INJECT, 16'hFFFF);
+    expect_register(REG_PARITY_INJECT, 16'h0001, "PARITY_INJECT set again beyond bit 0");
+    write_parity_inject(16'h8000, clear_cycle);
+    expect_register(REG_PARITY_INJECT, 16'h0000, "PARITY_INJECT cleared");
+    wait_reader_past_cycle(clear_cycle, 32);
+    read_parity_errors(value);
+    check_parity_rise("set, set again and cleared between sectors", value, set_cycle, clear_cycle);
+    write(REG_PARITY_ERRORS, 16'h0000);
+
+    // Set and clear in mid-sector. The model applies each write at its handshake, a few cycles
+    // before the block, so both writes land on runs of words with smp_valid low. Between those runs
+    // only the parity makes the words invalid. The rules treat the whole stretch as invalid, and the
+    // bits arrive just ahead of the reader, so that no bits transfer holds the writes in the link.
+    read(REG_UPDATES, updates_before);
+    read(REG_PREDICTOR_UPDATES, predictor_before);
+    detector.latency = offset_words - 20;
+    void'(queue_gap(40));
+    plan = plain_sector(LENGTH);
+    plan.invalid_at = RUN_AT - MARGIN;
+    plan.invalid_count = RUN_WORDS + 2 * MARGIN;
+    index = queue_sector(plan);
+    void'(queue_gap(100));
+    first = sectors[index].first_tag;
+    run_end = RUN_AT + RUN_WORDS + MARGIN;
+    raised = 0;
+    foreach (front_end.words[i])
+      if (front_end.words[i].tag >= first + RUN_AT + MARGIN
+          && front_end.words[i].tag < first + RUN_AT + RUN_WORDS - MARGIN) begin
+        front_end.words[i].valid = 1'b1;
+        raised++;
+      end
+    if (raised != RUN_WORDS - 2 * MARGIN)
+      fail($sformatf("%0d words between the runs with smp_valid low raised to valid, expected %0d", raised,
+                     RUN_WORDS - 2 * MARGIN));
+
+    wait_presented(first + RUN_AT - 8);
+    write_parity_inject(16'h0001, set_cycle);
+    note($sformatf("PARITY_INJECT set in mid-sector, handshake in cycle %0d, word %0d stored there", set_cycle,
+                   set_cycle - word_presented[first]));
+    wait_presented(first + RUN_AT + RUN_WORDS - 8);
+    write_parity_inject(16'h0000, clear_cycle);
+    note($sformatf("PARITY_INJECT cleared in mid-sector, handshake in cycle %0d, word %0d stored there", clear_cycle,
+                   clear_cycle - word_presented[first]));
+    check_sector(index);
+    check_write_in_run(set_cycle, first + RUN_AT - MARGIN, first + RUN_AT + MARGIN, "setting");
+    check_write_in_run(clear_cycle, first + RUN_AT + RUN_WORDS - MARGIN, first + run_end, "clearing");
+
+    // No position whose window holds a word of the stretch updates, and every one after it does
+    window_first = word_presented[first + RUN_AT - MARGIN] + offset_words + 12 + eqw_monitor.cycle_offset;
+    window_last = word_presented[first + run_end + 6] + offset_words + 12 + eqw_monitor.cycle_offset;
+    suppressed = eqw_monitor.writes_between(window_first, window_last - 1);
+    resumed = eqw_monitor.writes_between(window_last, window_last + LENGTH - run_end - 7);
+    note($sformatf("sector %0d: %0d updates from positions %0d to %0d, %0d from positions %0d to %0d",
+                   index, suppressed, RUN_AT - MARGIN, run_end + 5, resumed, run_end + 6, LENGTH - 1));
+    if (suppressed != 0)
+      fail($sformatf("sector %0d: %0d updates from positions whose window holds a word with wrong parity",
+                     index, suppressed));
+    if (resumed != LENGTH - run_end - 6)
+      fail($sformatf("sector %0d: %0d updates after the words with wrong parity, expected %0d", index, resumed,
+                     LENGTH - run_end - 6));
+    read(REG_UPDATES, updates_after);
+    read(REG_PREDICTOR_UPDATES, predictor_after);
+    if (16'(updates_after - updates_before) != sectors[index].updates
+        || 16'(predictor_after - predictor_before) != sectors[index].predictor_updates)
+      fail($sformatf("sector %0d: UPDATES rose by %0d and PREDICTOR_UPDATES by %0d, expected %0d and %0d", index,
+                     16'(updates_after - updates_before), 16'(predictor_after - predictor_before),
+                     sectors[index].updates, sectors[index].predictor_updates));
+    read_parity_errors(value);
+    check_parity_rise("set and cleared in mid-sector", value, set_cycle, clear_cycle);
+    write(REG_PARITY_ERRORS, 16'h0000);
+    detector.latency = 100;
+    flush_and_check_contexts();
+
+    // rst_dec_n leaves the bit, and the words stored during it carry wrong parity too
+    write_parity_inject(16'h0001, set_cycle);
+    clocks.smp_cycles(40);
+    note("rst_dec_n asserted in mid-injection");
+    clocks.pulse_dec();
+    note("rst_dec_n released");
+    clocks.dec_cycles(12);
+    expect_register(REG_PARITY_INJECT, 16'h0001, "PARITY_INJECT after rst_dec_n in mid-injection");
+    clocks.smp_cycles(40);
+    write_parity_inject(16'h0000, clear_cycle);
+    wait_reader_past_cycle(clear_cycle, 32);
+    read_parity_errors(value);
+    check_parity_rise("rst_dec_n in mid-injection", value, set_cycle, clear_cycle);
+    write(REG_PARITY_ERRORS, 16'h0000);
+
+    // rst_smp_n clears the bit and the counters while PARITY_ERRORS counts, and the reader then meets
+    // only words stored after it
+    write_parity_inject(16'h0001, set_cycle);
+    wait_reader_past_cycle(set_cycle, 40);
+    read_parity_errors(value);
+    note($sformatf("PARITY_ERRORS %0d with the reader among words with wrong parity", value));
+    if (value == 0)
+      fail("PARITY_ERRORS still 0 with the reader among words with wrong parity");
+    note("rst_smp_n asserted in mid-injection");
+    clocks.pulse_smp();
+    note("rst_smp_n released");
+    control_bits = 3'b111;
+    clocks.dec_cycles(12);
+    expect_register(REG_PARITY_INJECT, 16'h0000, "PARITY_INJECT after rst_smp_n in mid-injection");
+    clocks.smp_cycles(offset_words + 64 + 100);
+    expect_register(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS 100 words into the reads after rst_smp_n");
+    check_counters("after rst_smp_n in mid-injection", 0, 0, 0, 0, 1'b1);
+  endtask
+
   // Pin-to-coefficient-write latency with bits just in time
   task automatic run_latency();
     int index;
@@ -2125,7 +2373,7 @@
   initial begin : watchdog
     #40us;
 
-    // The config run takes four counters past 0xFFFF, about 140,000 cycles more
+    // The config run takes five counters past 0xFFFF, about 140,000 cycles more
     if (test_name == "config")
       #160us;
     fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
--- a/tb/tae_tb_pkg.sv
+++ b/tb/tae_tb_pkg.sv
@@ -27,7 +27,8 @@
   localparam int REG_EXPORTS = 8'h0C;
   localparam int REG_PREDICTOR_UPDATES = 8'h0D;
   localparam int REG_REVISION = 8'h0E;
-  localparam bit [15:0] REVISION_VALUE = 16'h0002;
+  localparam int REG_PARITY_INJECT = 8'h11;
+  localparam bit [15:0] REVISION_VALUE = 16'h0003;
 
   // vb_type values
   localparam bit [1:0] KIND_BITS = 2'd0;
