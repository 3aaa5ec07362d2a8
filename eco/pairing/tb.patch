--- a/tb/tae_tb.sv
+++ b/tb/tae_tb.sv
@@ -71,6 +71,7 @@
   tae_tb_front_end front_end (
     .clk_smp   (clk_smp),
     .rst_smp_n (rst_smp_n),
+    .rst_dec_n (rst_dec_n),
     .smp_data  (smp_data),
     .smp_valid (smp_valid),
     .smp_gate  (smp_gate)
@@ -448,6 +449,31 @@
       fail($sformatf("%s: SKIPPED_WORDS rose by %0d, expected %0d", label, 16'(counts[3] - skipped_before), skipped));
   endtask
 
+  // Read a counter that the model counts a few events apart from the block. Clear the counter
+  // afterwards to bring the two into step.
+  task automatic read_unmodelled(bit [7:0] address, output bit [15:0] value);
+    check_answers = 1'b0;
+    read(address, value);
+    expected_answers.delete();
+    check_answers = 1'b1;
+  endtask
+
+  // Queue a packet in the detector's stream behind the bits transfer that ends with a word
+  function automatic void insert_packet(int tag, bit [7:0] packet[$]);
+    int at;
+    at = -1;
+    foreach (detector.bit_stream[i])
+      if (at < 0 && detector.bit_stream[i].kind == KIND_BITS && detector.bit_stream[i].tag == tag)
+        at = i + 1;
+    if (at < 0) begin
+      fail($sformatf("no bits transfer of word %0d in the detector's stream to put a packet behind", tag));
+      return;
+    end
+    foreach (packet[i])
+      detector.bit_stream.insert(at + i, '{kind: (i == 0) ? KIND_HEADER : KIND_BYTE, data: packet[i], tag: tag,
+                                           extra_delay: 0, hold: 0});
+  endfunction
+
   // Let the pipeline go idle, wait out the export flush and compare every context with the model
   task automatic flush_and_check_contexts();
     realtime idle_time;
@@ -565,6 +591,8 @@
     int second;
     int third;
     int fourth;
+    int length;
+    int fall_at;
     detector.latency = 150;
     detector.stall_pct = 10;
     pc_receiver.ready_pct = 80;
@@ -594,6 +622,19 @@
     check_sector(second);
     check_sector(third);
 
+    // Reset near the end of a sector with the next one 10 to 20 words after the release, then 280
+    // words after it, so that the cut sector's start reaches the block before the next sector
+    // begins. Then reset across almost all of a short sector, and around a whole one.
+    detector.latency = draw_range(120, 320);
+    reset_at_sector_end(1'b1, 300, 300 - draw_range(4, 20), draw_range(32, 40), draw_range(10, 20));
+    detector.latency = 320;
+    reset_at_sector_end(1'b0, 300, 290, 36, 280);
+    detector.latency = 150;
+    length = draw_range(48, 70);
+    fall_at = draw_range(2, 6);
+    reset_at_sector_end(1'b0, length, fall_at, length - fall_at + draw_range(2, 8), draw_range(10, 20));
+    reset_around_sector();
+
     // Assert rst_smp_n again three cycles after its release, with a gated run presented during
     // the second reset. No word of that run may be stored, so the next sector pairs as usual.
     note("rst_smp_n asserted, released and asserted again within three cycles");
@@ -605,6 +646,11 @@
       void'(front_end.add_word({draw(), draw()}, 1'b1, 1'b1));
       valid_history.push_back(1'b1);
     end
+
+    // Give the run a number but send no start for it. The block counts the run's start in reset
+    // and the detector must number every sector on the pins, so with the run left out the next
+    // sector's number would give the run's count, and its start and bits would be dropped.
+    next_sector_number++;
     void'(queue_gap(40));
     fourth = queue_sector(plain_sector(300));
     void'(queue_gap(60));
@@ -616,6 +662,100 @@
     check_counters("after the resets", -1, -1, -1, -1, 1'b1);
   endtask
 
+  // rst_smp_n alone from word fall_at of a sector, released in the gap after it, gap words ahead
+  // of the next sector. The detector is not reset and sends the cut sector's start and bits only
+  // after the release, and the block must drop them without counting them.
+  task automatic reset_at_sector_end(bit lead, int length, int fall_at, int cycles, int gap);
+    sector_plan_t plan;
+    int cut;
+    int own;
+
+    // Hold the cut sector's start back past the reset, behind the bits of a lead sector that fill
+    // the link, or by a fall before the detector's latency has passed
+    void'(queue_gap(40));
+    if (lead) begin
+      plan = plain_sector(300);
+      plan.check_counts = 1'b0;
+      void'(queue_sector(plan));
+      void'(queue_gap(16));
+    end
+    plan = plain_sector(length);
+    plan.pattern = 64'h0;
+    plan.pattern_words = 1;
+    plan.check_counts = 1'b0;
+    cut = queue_sector(plan);
+    void'(queue_gap(fall_at + cycles - length + 1 + gap));
+    plan = plain_sector(300);
+    plan.pattern = 64'hF;
+    plan.pattern_words = 1;
+    own = queue_sector(plan);
+    void'(queue_gap(40));
+
+    // Reset with word fall_at on the pins
+    wait_presented(sectors[cut].first_tag + fall_at - 1);
+    note($sformatf("rst_smp_n asserted for %0d cycles at word %0d of a %0d-word sector (number %0d), detector %0d cycles behind",
+                   cycles, fall_at, length, sectors[cut].number, detector.latency));
+    clocks.pulse_smp(cycles);
+    note($sformatf("rst_smp_n released, %0d words ahead of the next sector", gap));
+
+    check_own_bits(own, cut);
+    check_counters("after the reset at the end of a sector", -1, -1, 0, 0);
+  endtask
+
+  // rst_smp_n alone around a whole sector, whose start and bits the detector sends after the
+  // release. The sector starts 12 to 20 cycles after the fall, so that no word of it is stored.
+  task automatic reset_around_sector();
+    sector_plan_t plan;
+    int fall_tag;
+    int leading;
+    int trailing;
+    int enclosed;
+    int own;
+    int gap;
+
+    // Queue the gap in which the reset falls, the sector inside it and the next one
+    leading = draw_range(12, 20);
+    trailing = draw_range(8, 16);
+    gap = draw_range(10, 20);
+    plan = plain_sector(draw_range(8, 24));
+    if (leading + plan.length + trailing < MIN_RESET_CYCLES)
+      trailing = MIN_RESET_CYCLES - leading - plan.length;
+    plan.pattern = 64'h0;
+    plan.pattern_words = 1;
+    plan.check_counts = 1'b0;
+    fall_tag = queue_gap(40);
+    void'(queue_gap(leading));
+    enclosed = queue_sector(plan);
+    void'(queue_gap(trailing + 1 + gap));
+    plan = plain_sector(300);
+    plan.pattern = 64'hF;
+    plan.pattern_words = 1;
+    own = queue_sector(plan);
+    void'(queue_gap(40));
+
+    // Reset from the gap until after the sector
+    wait_presented(fall_tag);
+    note($sformatf("rst_smp_n asserted for %0d cycles around a %0d-word sector (number %0d)",
+                   leading + sectors[enclosed].length + trailing, sectors[enclosed].length, sectors[enclosed].number));
+    clocks.pulse_smp(leading + sectors[enclosed].length + trailing);
+    note($sformatf("rst_smp_n released, %0d words ahead of the next sector", gap));
+
+    check_own_bits(own, enclosed);
+    check_counters("after the reset around a sector", -1, -1, 0, 0);
+  endtask
+
+  // Check that a sector with all-1 bits took its own and not the all-0 bits of a sector that a
+  // clk_smp reset cut. Only bits taken with the wrong words write back context 0.
+  task automatic check_own_bits(int own, int cut);
+    check_sector(own);
+    note($sformatf("contexts exported since the reset: 0 %s, 63 %s", exported[0] ? "yes" : "no",
+                   exported[63] ? "yes" : "no"));
+    if (exported[0])
+      fail($sformatf("sector %0d exported context 0, so its words took the bits of sector %0d", own, cut));
+    if (!exported[63])
+      fail($sformatf("sector %0d exported no context 63, which its own bits give", own));
+  endtask
+
   // Reset of clk_dec alone, in traffic and inside configuration packets
   task automatic run_reset_dec();
     int first;
@@ -723,10 +863,225 @@
     last = queue_sector(plain_sector(200));
     void'(queue_gap(40));
     check_sector(last);
+    dec_reset_far_ahead();
     flush_and_check_contexts();
+    dec_reset_renumbered(65, 192);
+
+    // Renumber downwards after the short sectors, once the drop of stale starts that their clk_smp
+    // reset began has ended
+    short_sectors_after_smp_reset();
+    dec_reset_renumbered(-128, -64);
     check_counters("at the end", -1, -1, -1, -1, 1'b0);
   endtask
 
+  // Sector starts at the west port from the start of the run up to a cycle. This is the block's
+  // count in a run whose only joint reset is at its start.
+  function automatic int starts_since_run_start(longint cycle);
+    int starts;
+    starts = 0;
+    for (longint at = 1; at <= cycle; at++)
+      starts += front_end.gate_at(at) && !front_end.gate_at(at - 1);
+    return starts;
+  endfunction
+
+  // rst_smp_n alone with the link idle, then a long stretch of 12-word sectors 8 words apart with
+  // the detector 150 cycles behind the pins, well ahead of the reader. The block's drop of stale
+  // starts must end 64 sectors after the reset, or from 128 sectors after it every start is taken
+  // for a stale one. At the reset OFFSET at most 21 of these sectors start in any OFFSET + 3
+  // cycles, well inside the numbering rules. The stretch takes the count and the detector's
+  // numbers past 255.
+  task automatic short_sectors_after_smp_reset();
+    localparam int SECTORS = 320;
+    localparam int LENGTH = 12;
+    localparam int GAP = 8;
+    int indices[$];
+    int updates;
+    int predictor_updates;
+    int incomplete;
+    int first_incomplete;
+    int count_first;
+    int count_last;
+    bit numbers_wrapped;
+
+    // Reset the clk_smp domain with the link idle
+    wait_stream_done(40);
+    note("rst_smp_n asserted with the link idle");
+    clocks.pulse_smp();
+    note("rst_smp_n released");
+    control_bits = 3'b111;
+
+    // Queue the short sectors
+    detector.latency = 150;
+    void'(queue_gap(40));
+    for (int s = 0; s < SECTORS; s++) begin
+      indices.push_back(queue_sector(plain_sector(LENGTH)));
+      void'(queue_gap(GAP));
+    end
+    void'(queue_gap(40));
+    note($sformatf("%0d sectors of %0d words queued %0d words apart, detector %0d cycles behind, OFFSET %0d",
+                   SECTORS, LENGTH, GAP, detector.latency, offset_words));
+
+    // Check each sector's updates against the rules and the model
+    updates = 0;
+    predictor_updates = 0;
+    incomplete = 0;
+    first_incomplete = -1;
+    foreach (indices[s]) begin
+      check_sector(indices[s]);
+      updates += sectors[indices[s]].updates;
+      predictor_updates += sectors[indices[s]].predictor_updates;
+      if (last_sector_updates != sectors[indices[s]].updates) begin
+        incomplete++;
+        if (first_incomplete < 0)
+          first_incomplete = s;
+      end
+    end
+    note($sformatf("%0d of %0d sectors after the clk_smp reset adapted in full", SECTORS - incomplete, SECTORS));
+    if (incomplete > 0)
+      fail($sformatf("%0d of %0d sectors after the clk_smp reset not adapted in full, the first %0d sectors after it",
+                     incomplete, SECTORS, first_incomplete + 1));
+
+    // Check that the count and the numbers pass 255
+    count_first = starts_since_run_start(word_presented[sectors[indices[0]].first_tag]);
+    count_last = starts_since_run_start(word_presented[sectors[indices[SECTORS - 1]].first_tag]);
+    numbers_wrapped = 1'b0;
+    for (int s = 1; s < SECTORS; s++)
+      numbers_wrapped |= sectors[indices[s]].number < sectors[indices[s - 1]].number;
+    note($sformatf("sector count %0d to %0d (%0d to %0d in 8 bits), numbers %0d to %0d", count_first, count_last,
+                   count_first % 256, count_last % 256, sectors[indices[0]].number, sectors[indices[SECTORS - 1]].number));
+    if (count_last - count_first != SECTORS - 1 || count_first / 256 == count_last / 256)
+      fail($sformatf("the sector count ran from %0d to %0d over %0d sectors, not past 255", count_first, count_last,
+                     SECTORS));
+    if (!numbers_wrapped)
+      fail("the detector's numbers did not pass 255 in the sectors after the clk_smp reset");
+
+    // Check the contexts and the counters, with no entry dropped and no word skipped
+    flush_and_check_contexts();
+    check_counters("after the short sectors", updates, predictor_updates, 0, 0, 1'b1);
+  endtask
+
+  // rst_dec_n alone with the reader at word 270 of a sector and the bits about 250 words ahead.
+  // That sector's bits end at word 260, so the next sector's start is in the bit buffer when the
+  // reset clears it and no take is cut. The detector is not reset.
+  task automatic dec_reset_far_ahead();
+    sector_plan_t plan;
+    int lead;
+    int cut;
+    int lost;
+    int later[2];
+
+    check_counters("before the clk_dec reset with the bits far ahead");
+
+    // Queue a lead sector, the cut one, the one whose start the reset clears, and two more
+    void'(queue_gap(40));
+    lead = queue_sector(plain_sector(300));
+    void'(queue_gap(16));
+    plan = plain_sector(300);
+    plan.bits_words = 260;
+    cut = queue_sector(plan);
+    void'(queue_gap(16));
+    lost = queue_sector(plain_sector(300));
+    void'(queue_gap(16));
+    foreach (later[i]) begin
+      later[i] = queue_sector(plain_sector(300));
+      void'(queue_gap(16));
+    end
+    void'(queue_gap(40));
+
+    // Reset at word 270
+    wait_reader_past(sectors[cut].first_tag + 270);
+    note($sformatf("rst_dec_n asserted with the reader at word 270 of sector %0d and the start of sector %0d in the bit buffer",
+                   cut, lost));
+    clocks.pulse_dec();
+    note("rst_dec_n released");
+
+    // Check that only the sector whose start was cleared is lost
+    check_sector(lead);
+    check_sector(cut);
+    check_sector(lost, 0);
+    foreach (later[i])
+      check_sector(later[i]);
+    check_count_changes("after the clk_dec reset with the bits far ahead", 0,
+                        plan.length - plan.bits_words + sectors[lost].length);
+  endtask
+
+  // rst_dec_n alone with the link idle, after which the detector numbers the next sector least to
+  // most past the number that it would have had. 65 to 192 puts its start from 65 above the count
+  // to 64 below it, and -128 to -64 from 64 to 128 below it. The block must drop that start with
+  // its bits without counting them, learn the numbering again from the next start and pass the
+  // read that follows the dropped bits. The dropped start leaves the queue inside its own sector,
+  // so the next start belongs to the first sector counted after it and the numbering learned from
+  // it is exact. The three sectors' bits are all 0, all 1 and all 0101, which write back contexts
+  // 0, 63 and 21 alone.
+  task automatic dec_reset_renumbered(int least, int most);
+    sector_plan_t plan;
+    bit [223:0] exports_before[64];
+    bit [15:0] dropped_before;
+    bit [15:0] skipped_before;
+    bit [3:0] patterns[3];
+    int indices[3];
+    int jump;
+    int answers_before;
+    int answers;
+
+    check_counters("before the clk_dec reset with a jump in the numbering");
+    dropped_before = counts[2];
+    skipped_before = counts[3];
+    exports_before = last_export;
+
+    // Reset, then number the sectors from far off
+    note("rst_dec_n asserted with the link idle");
+    clocks.pulse_dec();
+    note("rst_dec_n released");
+    jump = draw_range(least, most);
+    next_sector_number += jump;
+    patterns = '{4'h0, 4'hF, 4'h5};
+    void'(queue_gap(40));
+    foreach (indices[i]) begin
+      plan = plain_sector(200);
+      plan.pattern = patterns[i];
+      plan.pattern_words = 1;
+      indices[i] = queue_sector(plan);
+      void'(queue_gap(16));
+    end
+    void'(queue_gap(40));
+    answers_before = answer_log.size();
+    insert_packet(sectors[indices[0]].last_tag, '{8'h02, REG_ID});
+    note($sformatf("sector %0d numbered %0d in place of %0d, with a read of ID behind its bits", indices[0],
+                   sectors[indices[0]].number, 8'(sectors[indices[0]].number - jump)));
+
+    // Check that the renumbered sector alone is lost and the read is answered
+    check_sector(indices[0], 0);
+    check_sector(indices[1]);
+    check_sector(indices[2]);
+    answers = 0;
+    for (int i = answers_before; i < answer_log.size(); i++)
+      answers += answer_log[i].address == REG_ID;
+    note($sformatf("%0d answers to the read behind the dropped bits", answers));
+    if (answers != 1)
+      fail($sformatf("%0d answers to the read of ID behind the dropped bits, expected 1", answers));
+    check_counters("after the jump in the numbering");
+    note($sformatf("DROPPED_BITS rose by %0d, SKIPPED_WORDS by %0d", 16'(counts[2] - dropped_before),
+                   16'(counts[3] - skipped_before)));
+    if (16'(counts[2] - dropped_before) != 0)
+      fail($sformatf("DROPPED_BITS rose by %0d, expected 0 for the bits of the renumbered start",
+                     16'(counts[2] - dropped_before)));
+    if (16'(counts[3] - skipped_before) != sectors[indices[0]].length)
+      fail($sformatf("SKIPPED_WORDS rose by %0d, expected %0d", 16'(counts[3] - skipped_before),
+                     sectors[indices[0]].length));
+
+    // Check which contexts were written back from the exports after the flush
+    flush_and_check_contexts();
+    note($sformatf("contexts exported anew: 0 %s, 63 %s, 21 %s", (last_export[0] != exports_before[0]) ? "yes" : "no",
+                   (last_export[63] != exports_before[63]) ? "yes" : "no",
+                   (last_export[21] != exports_before[21]) ? "yes" : "no"));
+    if (last_export[0] != exports_before[0])
+      fail($sformatf("context 0 written back, so a sector took the bits of sector %0d", indices[0]));
+    if (last_export[63] == exports_before[63] || last_export[21] == exports_before[21])
+      fail($sformatf("context 63 or 21 not written back, so sector %0d or %0d did not take its own bits",
+                     indices[1], indices[2]));
+  endtask
+
   // Resets at minimum length, and swept over a transfer in each direction
   task automatic run_resets();
     int first;
@@ -871,10 +1226,78 @@
     last = queue_sector(plain_sector(300));
     void'(queue_gap(40));
     check_sector(last);
+    learn_numbering_far_ahead();
     flush_and_check_contexts();
     check_counters("after the resets", -1, -1, -1, -1, 1'b0);
   endtask
 
+  // Numbering learned after both resets, with the bits two sectors behind the pins, so that every
+  // start transfer leaves the link after the next sector has started. One sector runs in both
+  // resets and another after the clk_smp release while rst_dec_n is held 24 cycles longer, and the
+  // detector sends nothing for either. smp_gate then stays low for QUIET cycles after the later
+  // release, the least that the numbering rules allow.
+  task automatic learn_numbering_far_ahead();
+    localparam int LENGTH = 60;
+    localparam int GAP = 16;
+    localparam int EARLY = 24;
+    localparam int QUIET = 16;
+    int indices[$];
+    int early;
+    int seen;
+    longint released;
+    longint first;
+    longint last;
+
+    // Reset both domains with a sector on the pins
+    detector.latency = 2 * (LENGTH + GAP);
+    clocks.assert_both();
+    note("rst_smp_n and rst_dec_n asserted together with a sector on the pins");
+    void'(queue_gap(4));
+    void'(queue_unpaired_sector(20));
+
+    // Release rst_smp_n first, and start a sector 8 cycles later, inside rst_dec_n
+    fork
+      begin
+        clocks.release_smp_after(MIN_RESET_CYCLES);
+        void'(queue_gap(8));
+        early = queue_unpaired_sector(EARLY);
+      end
+      clocks.release_dec_after(MIN_RESET_CYCLES + 24);
+    join
+    released = smp_cycle;
+    control_bits = 3'b111;
+
+    // Number the next sectors from anywhere
+    void'(queue_gap(QUIET));
+    next_sector_number = 8'(draw());
+    for (int s = 0; s < 4; s++) begin
+      indices.push_back(queue_sector(plain_sector(LENGTH)));
+      void'(queue_gap(GAP));
+    end
+    void'(queue_gap(40));
+
+    // Check that the early sector ends before the release and the numbered ones start QUIET cycles after
+    wait_presented(sectors[indices[0]].first_tag);
+    note($sformatf("both resets released by cycle %0d, unpaired sector stored in cycles %0d to %0d, sectors numbered from %0d from cycle %0d",
+                   released, word_presented[early], word_presented.exists(early + EARLY - 1) ? word_presented[early + EARLY - 1] : -1,
+                   sectors[indices[0]].number, word_presented[sectors[indices[0]].first_tag]));
+    if (!word_presented.exists(early + EARLY - 1) || word_presented[early + EARLY - 1] > released
+        || word_presented[sectors[indices[0]].first_tag] < released + QUIET + 2)
+      fail("the unpaired sector did not end before the release, or the first numbered one started too soon after it");
+
+    // Check that the early sector is not adapted and every numbered one is
+    wait_reader_past(early + EARLY - 1, 32);
+    first = word_presented[early] + offset_words + 12 + eqw_monitor.cycle_offset;
+    last = word_presented[early + EARLY - 1] + offset_words + 13 + eqw_monitor.cycle_offset;
+    seen = eqw_monitor.writes_between(first, last);
+    note($sformatf("unpaired sector inside rst_dec_n: %0d updates", seen));
+    if (seen != 0)
+      fail($sformatf("%0d updates in the sector that started inside rst_dec_n", seen));
+    foreach (indices[i])
+      check_sector(indices[i]);
+    check_counters("after learning the numbering", -1, -1, 0, EARLY);
+  endtask
+
   // Queue gate-low words, then a gated run that falls in a reset window and must not be stored
   function automatic void queue_unstored_run(int lead, int tail);
     void'(queue_gap(lead));
@@ -1052,6 +1475,51 @@
     end
     flush_and_check_contexts();
     check_counters("after the gaps", updates, predictor_updates, 0, skipped, 1'b1);
+
+    // Write OFFSET ahead of a late sector, and at a sector start, with the bits far ahead. The link
+    // stands still through the gap before a sector, and the bits of word 33 enter the full bit
+    // buffer once the reader has taken words 0 and 1, so that write lands on the first words.
+    late_sector_after_offset_write();
+    offset_write_far_ahead(33, 0, 300, 16);
+    flush_and_check_contexts();
+    check_counters("at the end");
+  endtask
+
+  // OFFSET written with its own value in the gap before a 40-word sector whose bits come only after
+  // the reader has left it, then sectors with the bits about 250 words ahead. The late sector's
+  // entries are dropped in the gap after it.
+  task automatic late_sector_after_offset_write();
+    sector_plan_t plan;
+    int lead;
+    int late;
+    int later[2];
+
+    detector.latency = 150;
+    void'(queue_gap(40));
+    lead = queue_sector(plain_sector(300));
+    void'(queue_gap(120));
+    plan = plain_sector(40);
+    plan.delay = offset_words - detector.latency + 60;
+    late = queue_sector(plan);
+    void'(queue_gap(100));
+    foreach (later[i]) begin
+      later[i] = queue_sector(plain_sector(300));
+      void'(queue_gap(16));
+    end
+    void'(queue_gap(40));
+
+    // Write OFFSET 40 words into the gap
+    check_sector(lead);
+    wait_reader_past(sectors[lead].last_tag, 40);
+    note($sformatf("OFFSET written with the reader in the gap before sector %0d, whose bits come 60 cycles after its words are read",
+                   late));
+    write(REG_OFFSET, 16'(offset_words));
+
+    // Check that only the late sector is lost
+    check_sector(late, 0);
+    foreach (later[i])
+      check_sector(later[i]);
+    check_count_changes("after the late sector", plan.length, plan.length);
   endtask
 
   // Late bits, offset writes and early sector starts
@@ -1194,16 +1662,86 @@
     check_sector(next);
     check_count_changes("after the stale entries at a start", 20 + plan.catch_up_words, plan.catch_up_words);
 
+    // Return to the reset distance at the end of a gap as long as it, so that the words read again
+    // hold no start. Then write OFFSET with the bits far ahead, mid-sector and on the last word of
+    // a sector. The bits of word 25 of a sector enter the full bit buffer as the reader nears the
+    // end of the sector before, so that write lands there, and the next start's entry then meets
+    // the stale gated words.
+    void'(queue_gap(RESET_OFFSET));
+    wait_stream_done(0);
+    write(REG_OFFSET, RESET_OFFSET);
+    offset_write_far_ahead(257, 200, 60, 260);
+    offset_write_far_ahead(300 + 16 + 25, 288, 12, 300);
+
     flush_and_check_contexts();
     check_counters("at the end");
   endtask
 
+  // OFFSET written with its own value, with the detector 150 cycles behind the pins and the link
+  // full. The packet travels behind the bits of the word behind_word words after the start of
+  // the second of four sectors, and takes effect about 30 words earlier. It must cut that sector
+  // after invalid_at to latest_cut words. The sector's words from invalid_at are stored with
+  // smp_valid low, so its updates end there wherever the write lands. The model applies the
+  // write a few cycles ahead of the block.
+  task automatic offset_write_far_ahead(int behind_word, int invalid_at, int invalid_count, int latest_cut);
+    sector_plan_t plan;
+    int lead;
+    int cut;
+    int later[2];
+    bit [15:0] dropped;
+    int taken;
+
+    // Queue four sectors and the write
+    detector.latency = 150;
+    void'(queue_gap(40));
+    lead = queue_sector(plain_sector(300));
+    void'(queue_gap(16));
+    plan = plain_sector(300);
+    plan.invalid_at = invalid_at;
+    plan.invalid_count = invalid_count;
+    cut = queue_sector(plan);
+    void'(queue_gap(16));
+    foreach (later[i]) begin
+      later[i] = queue_sector(plain_sector(300));
+      void'(queue_gap(16));
+    end
+    void'(queue_gap(40));
+    insert_packet(sectors[cut].first_tag + behind_word, '{8'h01, REG_OFFSET, 8'(offset_words), 8'(offset_words >> 8)});
+    note($sformatf("OFFSET write of %0d queued %0d words after the start of sector %0d, its words %0d to %0d stored invalid",
+                   offset_words, behind_word, cut, invalid_at, invalid_at + invalid_count - 1));
+
+    // Check that the rest of the cut sector is not adapted and the next sectors adapt in full
+    check_sector(lead);
+    check_sector(cut, (invalid_at > 0) ? invalid_at - 1 : 0);
+    foreach (later[i])
+      check_sector(later[i]);
+
+    // Find where the write cut the sector from the entries dropped
+    read_unmodelled(REG_DROPPED_BITS, dropped);
+    taken = plan.length - int'(16'(dropped - counts[2]));
+    note($sformatf("sector %0d: %0d entries dropped, so the write cut it after %0d words", cut,
+                   16'(dropped - counts[2]), taken));
+    if (taken < invalid_at || taken > latest_cut)
+      fail($sformatf("the OFFSET write cut sector %0d after %0d words, expected %0d to %0d", cut, taken, invalid_at,
+                     latest_cut));
+
+    // Clear DROPPED_BITS to bring the model into step, and check that no word was skipped
+    write(REG_DROPPED_BITS, 16'h0000);
+    check_counters("after the OFFSET write with the bits far ahead", -1, -1, 0, counts[3]);
+  endtask
+
   // Offset writes swept across the end of a stale tail, with the model off
   // A write that lands while the reader holds a number leaves the rest of that sector's entries in
   // the buffer, and the reader drops them two a cycle. For one write time a single stale entry is
   // left ahead of the next start's position-0 entry at the start word, so that entry is taken as
   // the second of its cycle. The cycle in which the block applies the write is known only to a few
-  // cycles, so the sweep straddles the end of the tail and each trial must pair fully or not at all.
+  // cycles, so the sweep straddles the end of the tail.
+  // Release 1.7 keeps its numbering through the write, so a trial no longer pairs fully or not at
+  // all. The stale entries left at the start are dropped inside the sector, and the reader pairs
+  // from the word k at which it catches up. It then skips k words more than the plan, and positions
+  // k + 1 to 7 alone update. k is 0 for a full pairing and 8 when no in-time bits are left. Each
+  // write leaves 12 more stale entries than gap words ahead of the start, so the six words of
+  // invalid window after it end before word k.
   task automatic run_stale();
     localparam int TRIALS = 10;
     localparam int GAP = 88;
@@ -1213,7 +1751,12 @@
     int seen;
     int rise;
     int paired_trials;
-    int unpaired_trials;
+    int caught_up_trials;
+    int caught_up;
+    int delay;
+    int position;
+    int outside;
+    longint read_cycle;
     longint window_first;
     longint window_last;
     bit [15:0] skipped_before;
@@ -1229,7 +1772,7 @@
 
     void'(queue_gap(40));
     paired_trials = 0;
-    unpaired_trials = 0;
+    caught_up_trials = 0;
     skipped_before = 0;
     for (int trial = 0; trial < TRIALS; trial++) begin
       first = queue_sector(plain_sector(200));
@@ -1252,23 +1795,40 @@
       read(REG_SKIPPED_WORDS, value);
       rise = 16'(value - skipped_before);
       skipped_before = value;
-      note($sformatf("trial %0d: sector %0d (number %0d) made %0d updates, SKIPPED_WORDS rose by %0d",
-                     trial, next, sectors[next].number, seen, rise));
-      if (seen == sectors[next].updates && rise == sectors[next].skipped)
+      caught_up = rise - sectors[next].skipped;
+      note($sformatf("trial %0d: sector %0d (number %0d) made %0d updates, SKIPPED_WORDS rose by %0d, so paired from word %0d",
+                     trial, next, sectors[next].number, seen, rise, caught_up));
+
+      // Place each update by the first sector's first one, at position 1
+      read_cycle = word_presented[sectors[first].first_tag + 1] + RESET_OFFSET;
+      delay = -1;
+      foreach (eqw_monitor.write_cycles[i])
+        if (delay < 0 && eqw_monitor.write_cycles[i] >= read_cycle)
+          delay = int'(eqw_monitor.write_cycles[i] - read_cycle);
+      read_cycle = word_presented[sectors[next].first_tag] + offset_words + delay;
+      outside = 0;
+      foreach (eqw_monitor.write_cycles[i])
+        if (eqw_monitor.write_cycles[i] >= window_first && eqw_monitor.write_cycles[i] <= window_last) begin
+          position = int'(eqw_monitor.write_cycles[i] - read_cycle);
+          outside += position <= caught_up || position >= plan.late_at;
+        end
+      if (caught_up < 0 || caught_up > plan.late_at || outside > 0
+          || seen != ((sectors[next].updates > caught_up) ? sectors[next].updates - caught_up : 0))
+        fail($sformatf("trial %0d: %0d updates, %0d of them outside positions %0d to %0d, and %0d skipped words, expected %0d to %0d skipped words and an update at each position after the first word taken",
+                       trial, seen, outside, caught_up + 1, plan.late_at - 1, rise, sectors[next].skipped,
+                       sectors[next].skipped + plan.late_at));
+      else if (caught_up == 0)
         paired_trials++;
-      else if (seen == 0 && rise == sectors[next].length)
-        unpaired_trials++;
       else
-        fail($sformatf("trial %0d: %0d updates and %0d skipped words, expected %0d and %0d, or 0 and %0d",
-                       trial, seen, rise, sectors[next].updates, sectors[next].skipped, sectors[next].length));
+        caught_up_trials++;
 
       // Return to the reset distance in the gap, where the words read again hold no start
       wait_reader_past(sectors[next].last_tag, 150);
       write(REG_OFFSET, RESET_OFFSET);
     end
 
-    note($sformatf("%0d trials paired and %0d not", paired_trials, unpaired_trials));
-    if (paired_trials == 0 || unpaired_trials == 0)
+    note($sformatf("%0d trials paired in full and %0d from a later word", paired_trials, caught_up_trials));
+    if (paired_trials == 0 || caught_up_trials == 0)
       fail("the offset writes did not straddle the end of the stale tail");
   endtask
 
--- a/tb/tae_tb_front_end.sv
+++ b/tb/tae_tb_front_end.sv
@@ -3,6 +3,7 @@
 module tae_tb_front_end (
   input  logic        clk_smp,
   input  logic        rst_smp_n,
+  input  logic        rst_dec_n,
   output logic [47:0] smp_data,
   output logic        smp_valid,
   output logic        smp_gate
@@ -61,8 +62,11 @@
       if (current.tag >= 0)
         word_presented[current.tag] = smp_cycle;
       gates[smp_cycle] = current.gate;
+      forward_dec_level(rst_dec_n !== 1'b1);
       if (rst_smp_n === 1'b1)
         forward_word(current.data, current.valid, current.gate);
+      else
+        forward_gate_in_reset(current.gate, rst_dec_n !== 1'b1);
       current = (words.size() > 0) ? words.pop_front() : idle_word();
       #0.1;
       smp_data = current.data;
--- a/tb/tae_tb_pkg.sv
+++ b/tb/tae_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam int REG_PREDICTOR_UPDATES = 8'h0D;
   localparam int REG_REVISION = 8'h0E;
   localparam int REG_PARITY_INJECT = 8'h11;
-  localparam bit [15:0] REVISION_VALUE = 16'h0003;
+  localparam bit [15:0] REVISION_VALUE = 16'h0004;
 
   // vb_type values
   localparam bit [1:0] KIND_BITS = 2'd0;
@@ -170,6 +170,21 @@
     end
   endfunction
 
+  // Hand the gate bit of a word presented while the clk_smp domain is in reset to the model, which
+  // counts sector starts at the pins through the reset
+  function automatic void forward_gate_in_reset(bit gate, bit both_resets);
+    if (!model_enabled)
+      return;
+    model.gate_in_reset(gate, both_resets);
+  endfunction
+
+  // Hand the level of rst_dec_n at a clk_smp edge to the model, ahead of that edge's word or gate
+  function automatic void forward_dec_level(bit low);
+    if (!model_enabled)
+      return;
+    model.dec_level(low);
+  endfunction
+
   // Bookkeeping when rst_smp_n falls
   function automatic void smp_reset_asserted();
     reset_epoch++;
