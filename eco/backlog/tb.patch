--- a/tb/tae_tb.sv
+++ b/tb/tae_tb.sv
@@ -161,6 +161,7 @@
   bit [2:0]       control_bits;
   int             sample_align;
   int unsigned    stimulus_state;
+  bit [7:0]       nibble_pairs[int];
 
   // Random bits ahead of a sector, for head B's delayed samples
   localparam int HISTORY_PAD = 24;
@@ -583,6 +584,98 @@
       fail($sformatf("head B noise power %0.0f with a weak head B, not below the sweep's 256", max_power_b));
 
     check_counters("after the workload", -1, -1, 0, 0, 1'b1);
+    start_phase_sweep();
+  endtask
+
+  // Cycles from the sector beginning at the port to the handshake of each sector start, against the
+  // beginning of its own sector modulo the period, or against that of the sector after it from the
+  // second start on. A sector begins at the port when the registered smp_gate rises, a cycle after
+  // its first word is on the pins.
+  function automatic void note_start_offsets(string label, int indices[$], int log_from, int period);
+    int offsets[int];
+    int offset;
+    int low;
+    int high;
+    longint begin_cycle;
+    for (int i = log_from; i < detector.log.size(); i++)
+      foreach (indices[k])
+        if (detector.log[i].transfer.kind == KIND_SECTOR && detector.log[i].transfer.tag == sectors[indices[k]].first_tag
+            && (period > 0 || (k > 0 && k + 1 < indices.size()))) begin
+          begin_cycle = word_presented[sectors[indices[(period > 0) ? k : k + 1]].first_tag] + 1;
+          offset = int'(detector.log[i].cycle - begin_cycle);
+          offsets[(period > 0) ? offset % period : offset] = 1;
+        end
+    void'(offsets.first(low));
+    void'(offsets.last(high));
+    note($sformatf("%s: %0d offsets from %0d to %0d cycles", label, offsets.num(), low, high));
+    if (period > 0 && offsets.num() < period)
+      fail($sformatf("%s: start handshakes at %0d of the %0d phases of the sector period", label, offsets.num(), period));
+  endfunction
+
+  // Sector starts swept across the cycle in which a sector begins at the port. With the bits just
+  // in time a start leaves the receive queue a link crossing after its latency, so sectors of 16
+  // words 8 apart take latencies from 364 to 388 cycles, one more for each sector, three times. With
+  // the bits far ahead the full bit buffer holds the link, and a start leaves once the reader has
+  // freed room for the last bits of the sector before it, about 360 cycles after its own sector
+  // began. Sectors one word longer each, 16 apart, then move the next beginning across that cycle.
+  task automatic start_phase_sweep();
+    localparam int SHORT = 16;
+    localparam int SHORT_GAP = 8;
+    localparam int LONG_GAP = 16;
+    int serials[4];
+    int odd_lengths;
+    int short_sectors[$];
+    int long_sectors[$];
+    int log_from;
+    sector_plan_t plan;
+
+    wait_stream_done(40);
+    detector.latency = 0;
+    detector.stall_pct = 0;
+    detector.keep_log = 1'b1;
+    pc_receiver.ready_pct = 100;
+    check_counters("before the start phase sweep");
+
+    // Queue the short sectors, their latency in their delay
+    log_from = detector.log.size();
+    void'(queue_gap(40));
+    for (int pass = 0; pass < 3; pass++)
+      for (int latency = 364; latency <= 388; latency++) begin
+        plan = plain_sector(SHORT);
+        plan.delay = latency;
+        short_sectors.push_back(queue_sector(plan));
+        void'(queue_gap(SHORT_GAP));
+      end
+    void'(queue_gap(40));
+    foreach (short_sectors[i])
+      check_sector(short_sectors[i]);
+    note_start_offsets("start handshakes against their own sector's beginning, modulo its period", short_sectors, log_from,
+                       SHORT + SHORT_GAP);
+    check_count_changes("after the latency sweep", 0, 0);
+
+    // Queue the long sectors 150 cycles behind the pins, in four nibble pairs whose contexts differ.
+    // Each odd one leaves an entry past its end, which is dropped.
+    serials = '{0, 13, 22, 27};
+    odd_lengths = 0;
+    log_from = detector.log.size();
+    for (int length = 316; length <= 368; length++) begin
+      odd_lengths += length % 2;
+      plan = plain_sector(length);
+      plan.delay = 150;
+      plan.pattern = nibble_pair(4'h0, serials[length % 4]);
+      plan.pattern_words = 2;
+      long_sectors.push_back(queue_sector(plan));
+      nibble_pairs[long_sectors[$]] = plan.pattern[7:0];
+      void'(queue_gap(LONG_GAP));
+    end
+    void'(queue_gap(40));
+    foreach (long_sectors[i]) begin
+      check_sector(long_sectors[i]);
+      check_adapted_bits(long_sectors[i]);
+    end
+    note_start_offsets("start handshakes against the next sector's beginning", long_sectors, log_from, 0);
+    flush_and_check_contexts();
+    check_count_changes("after the length sweep", odd_lengths, 0);
   endtask
 
   // Reset of clk_smp alone in mid-traffic
@@ -660,6 +753,15 @@
 
     flush_and_check_contexts();
     check_counters("after the resets", -1, -1, -1, -1, 1'b1);
+
+    // Hold back the starts of 40 and then 70 short sectors with rst_smp_n
+    reset_with_backlog(1'b0, 40, 30, 50, 16, 24, 20);
+    reset_with_backlog(1'b0, 70, 30, 50, 16, 24, 30);
+
+    // Both resets, then rst_smp_n alone again 3 to 5 clk_smp cycles after the later release, with
+    // the starts of 70 sectors held back inside it
+    restart_then_backlog(1'b0, 0, 3, 24);
+    restart_then_backlog(1'b0, 2, draw_range(3, 5), 24);
   endtask
 
   // rst_smp_n alone from word fall_at of a sector, released in the gap after it, gap words ahead
@@ -756,6 +858,534 @@
       fail($sformatf("sector %0d exported no context 63, which its own bits give", own));
   endtask
 
+  // Handshakes closer than this to the read of their first word count as late
+  localparam int LATE_MARGIN = 20;
+
+  // Nibble pair number serial of the 28 pairs of unequal nibbles from low to low + 7
+  function automatic bit [7:0] nibble_pair(bit [3:0] low, int serial);
+    int pair;
+    pair = serial % 28;
+    for (int first = 0; first < 8; first++)
+      for (int second = first + 1; second < 8; second++) begin
+        if (pair == 0)
+          return {4'(low + second), 4'(low + first)};
+        pair--;
+      end
+    return '0;
+  endfunction
+
+  // Queue a sector whose words take the two nibbles of a pair in turn
+  function automatic int queue_pair_sector(int length, bit [7:0] pair);
+    sector_plan_t plan;
+    int index;
+    plan = plain_sector(length);
+    plan.pattern = pair;
+    plan.pattern_words = 2;
+    plan.check_counts = 1'b0;
+    index = queue_sector(plan);
+    nibble_pairs[index] = pair;
+    return index;
+  endfunction
+
+  // Whether the bits of a paired sector give a context. A position's context holds its own nibble
+  // and the top two bits of the one before.
+  function automatic bit own_context(int index, bit [5:0] ctx);
+    bit [3:0] first;
+    bit [3:0] second;
+    {second, first} = nibble_pairs[index];
+    return ctx == {first, second[3:2]} || ctx == {second, first[3:2]};
+  endfunction
+
+  // Count the eqw writes of a sector's positions, and give the cycles of the first and last
+  function automatic int sector_writes(int index, output longint first_write, output longint last_write);
+    longint first;
+    longint last;
+    int seen;
+    first = word_presented[sectors[index].first_tag] + offset_words + 12 + eqw_monitor.cycle_offset;
+    last = word_presented[sectors[index].last_tag] + offset_words + 13 + eqw_monitor.cycle_offset;
+    seen = 0;
+    first_write = -1;
+    last_write = -1;
+    foreach (eqw_monitor.write_cycles[i])
+      if (eqw_monitor.write_cycles[i] >= first && eqw_monitor.write_cycles[i] <= last) begin
+        if (seen == 0)
+          first_write = eqw_monitor.write_cycles[i];
+        last_write = eqw_monitor.write_cycles[i];
+        seen++;
+      end
+    return seen;
+  endfunction
+
+  // Whether a transfer of a sector was taken less than LATE_MARGIN cycles before the read of its
+  // first word, or not at all yet
+  function automatic bit bits_late(int index, int log_from);
+    link_transfer_t transfer;
+    int found;
+    int word;
+    found = 0;
+    for (int i = log_from; i < detector.log.size(); i++) begin
+      transfer = detector.log[i].transfer;
+      if (transfer.tag < sectors[index].first_tag || transfer.tag > sectors[index].last_tag
+          || (transfer.kind != KIND_SECTOR && transfer.kind != KIND_BITS))
+        continue;
+      found++;
+      word = (transfer.kind == KIND_BITS && transfer.tag > sectors[index].first_tag) ? transfer.tag - 1 : transfer.tag;
+      if (detector.log[i].cycle > word_presented[word] + offset_words - LATE_MARGIN)
+        return 1'b1;
+    end
+    return found < 1 + (sectors[index].length + 1) / 2;
+  endfunction
+
+  // Check that the exports of a paired sector's write-backs carry only contexts of its own bits.
+  // From 16 cycles after its first update until its last, every export is a write-back of its own
+  // positions, because a dirty context leaves only while the pipeline is idle.
+  task automatic check_sector_bits(int index, output int checked);
+    longint first_write;
+    longint last_write;
+    int foreign;
+    bit [5:0] first_foreign;
+    void'(sector_writes(index, first_write, last_write));
+    checked = 0;
+    foreign = 0;
+    foreach (export_log[i])
+      if (first_write >= 0 && export_log[i].cycle >= first_write + 16 && export_log[i].cycle <= last_write + 2) begin
+        checked++;
+        if (!own_context(index, export_log[i].ctx)) begin
+          if (foreign == 0)
+            first_foreign = export_log[i].ctx;
+          foreign++;
+        end
+      end
+    if (foreign > 0)
+      fail($sformatf("sector %0d: %0d of %0d exports while it was adapted carry contexts that its own bits never give, the first context %0d",
+                     index, foreign, checked, first_foreign));
+  endtask
+
+  // Check the exports of a sector that check_sector found adapted, and that there were some
+  task automatic check_adapted_bits(int index);
+    int checked;
+    if (last_sector_updates == 0)
+      return;
+    check_sector_bits(index, checked);
+    if (checked == 0)
+      fail($sformatf("sector %0d: no export while it was adapted, so its bits went unchecked", index));
+  endtask
+
+  // Run the model off for a backlog. It leaves out the link's crossing time, so in the sector where
+  // the reader catches up after the backlog it takes bits a few words ahead of the block, and its
+  // taps differ from there on.
+  task automatic prepare_backlog(output int log_from);
+    wait_stream_done(40);
+    model_enabled = 1'b0;
+    check_answers = 1'b0;
+    check_eqw = 1'b0;
+    detector.latency = draw_range(120, 220);
+    detector.stall_pct = 0;
+    pc_receiver.ready_pct = 100;
+    detector.keep_log = 1'b1;
+    log_from = detector.log.size();
+  endtask
+
+  // Queue the sectors after a backlog, 300 words 16 apart, with pairs from 8 to 15
+  function automatic void queue_later_sectors(int count, ref int later[$]);
+    void'(queue_gap(40));
+    for (int s = 0; s < count; s++) begin
+      later.push_back(queue_pair_sector(300, nibble_pair(4'h8, s)));
+      void'(queue_gap(16));
+    end
+    void'(queue_gap(40));
+  endfunction
+
+  // Check that no held sector is adapted, and that the later ones adapt with their own bits: a late
+  // one from where the reader catches up to its end, and every one in full from the first whose
+  // bits are in time. Then a read must be answered once the traffic has passed.
+  task automatic check_backlog(string name, int held[$], int later[$], int log_from, longint released);
+    int adapted;
+    int first_in_time;
+    int checked;
+    int exports_checked;
+    int foreign_sectors;
+    int foreign_updates;
+    int errors_before;
+    int seen;
+    int from_word;
+    int to_word;
+    bit late;
+    longint sent_cycle;
+    longint first_write;
+    longint last_write;
+
+    // Check the held sectors
+    wait_reader_past(sectors[held[held.size() - 1]].last_tag, 32);
+    adapted = 0;
+    foreach (held[i]) begin
+      seen = sector_writes(held[i], first_write, last_write);
+      if (seen > 0) begin
+        adapted++;
+        fail($sformatf("sector %0d: %0d updates, 0 expected for a sector held back by %s", held[i], seen, name));
+      end
+    end
+    note($sformatf("%0d sectors cut or started inside %s: %0d of them adapted", held.size(), name, adapted));
+
+    // Check the later sectors in turn
+    first_in_time = -1;
+    exports_checked = 0;
+    foreign_sectors = 0;
+    foreign_updates = 0;
+    foreach (later[i]) begin
+      wait_reader_past(sectors[later[i]].last_tag, 32);
+      late = bits_late(later[i], log_from);
+      if (!late && first_in_time < 0) begin
+        first_in_time = i;
+        note($sformatf("sector %0d, %0d of the %0d after the release, is the first whose bits reach the block in time",
+                       later[i], i + 1, later.size()));
+      end
+      if (late && first_in_time >= 0)
+        fail($sformatf("sector %0d: bits late after those of sector %0d were in time", later[i], later[first_in_time]));
+      check_sector(later[i], late ? -1 : sectors[later[i]].updates);
+      errors_before = errors;
+
+      seen = sector_writes(later[i], first_write, last_write);
+      if (late && seen > 0) begin
+        from_word = int'(first_write - (word_presented[sectors[later[i]].first_tag] + offset_words + 12
+                                        + eqw_monitor.cycle_offset));
+        to_word = from_word + int'(last_write - first_write);
+        note($sformatf("sector %0d: bits late, updates at words %0d to %0d", later[i], from_word, to_word));
+        if (to_word != sectors[later[i]].length - 1 || seen != to_word - from_word + 1)
+          fail($sformatf("sector %0d: %0d updates at words %0d to %0d, but a sector with late bits adapts only from where the reader catches up to its end",
+                         later[i], seen, from_word, to_word));
+      end
+      check_sector_bits(later[i], checked);
+      exports_checked += checked;
+      if (errors > errors_before) begin
+        foreign_sectors++;
+        foreign_updates += last_sector_updates;
+      end
+      if (!late && checked == 0)
+        fail($sformatf("sector %0d: no export while it was adapted, so its bits went unchecked", later[i]));
+    end
+    if (first_in_time < 0)
+      fail($sformatf("none of the %0d sectors after %s had its bits reach the block in time", later.size(), name));
+    note($sformatf("%0d exports checked against the bits of the sector being adapted, %0d sectors with %0d updates in all took bits of other sectors",
+                   exports_checked, foreign_sectors, foreign_updates));
+
+    // Note when the detector had sent the backlog, at the first later start
+    sent_cycle = -1;
+    for (int i = log_from; i < detector.log.size() && sent_cycle < 0; i++)
+      if (detector.log[i].transfer.kind == KIND_SECTOR && detector.log[i].transfer.tag == sectors[later[0]].first_tag)
+        sent_cycle = detector.log[i].cycle;
+    if (sent_cycle >= 0)
+      note($sformatf("backlog sent %0d cycles after the release", sent_cycle - released));
+    else
+      note("backlog not sent by the end of the traffic");
+
+    expect_register(REG_ID, 16'h7A00 + TAPS, $sformatf("ID after the backlog of %s", name));
+    flush_and_check_contexts();
+    check_counters($sformatf("after the backlog of %s", name));
+  endtask
+
+  // rst_smp_n or rst_dec_n alone from word 100 of a 300-word sector until 8 words after the last of
+  // the sectors that start inside it, while the detector, 120 to 220 cycles behind the pins, holds
+  // every transfer until vb_ready takes it. Once the reset ends the detector sends the whole
+  // backlog, then the later sectors. The sectors up to the release take nibble pairs from 0 to 7
+  // and the later ones pairs from 8 to 15, so their contexts never meet.
+  task automatic reset_with_backlog(bit dec, int sector_count, int shortest, int longest, int gap_least, int gap_most,
+                                    int later_count);
+    int cut;
+    int held[$];
+    int later[$];
+    int release_tag;
+    int log_from;
+    longint fall_cycle;
+    longint released;
+    string name;
+
+    name = dec ? "rst_dec_n" : "rst_smp_n";
+    prepare_backlog(log_from);
+
+    // Queue a lead sector, the one that the reset cuts and the ones inside the reset
+    void'(queue_gap(40));
+    void'(queue_pair_sector(300, nibble_pair(4'h0, 0)));
+    void'(queue_gap(16));
+    cut = queue_pair_sector(300, nibble_pair(4'h0, 1));
+    held.push_back(cut);
+    for (int s = 0; s < sector_count; s++) begin
+      void'(queue_gap(draw_range(gap_least, gap_most)));
+      held.push_back(queue_pair_sector(draw_range(shortest, longest), nibble_pair(4'h0, s + 2)));
+    end
+    release_tag = queue_gap(8);
+    queue_later_sectors(later_count, later);
+
+    // Reset from word 100 of the cut sector until 8 words after the last sector inside
+    wait_presented(sectors[cut].first_tag + 99);
+    if (dec)
+      clocks.assert_dec();
+    else
+      clocks.assert_smp();
+    fall_cycle = smp_cycle;
+    note($sformatf("%s asserted at word 100 of sector %0d (number %0d), %0d sectors of %0d to %0d words to start inside it, detector %0d cycles behind, OFFSET %0d, CONTROL %0d",
+                   name, cut, sectors[cut].number, sector_count, shortest, longest, detector.latency, offset_words,
+                   control_bits));
+    wait_presented(release_tag);
+    if (dec)
+      clocks.release_dec_after(0);
+    else
+      clocks.release_smp_after(0);
+    released = smp_cycle;
+    note($sformatf("%s released after %0d clk_smp cycles, sectors numbered %0d to %0d inside it", name,
+                   released - fall_cycle, sectors[held[1]].number, sectors[held[sector_count]].number));
+
+    check_backlog(name, held, later, log_from, released);
+  endtask
+
+  // Both resets, released together (order 0), rst_smp_n first (1) or rst_dec_n first (2), with a
+  // sector of 12 words between two releases that are apart. rst_smp_n or rst_dec_n alone then falls
+  // again, the given number of cycles of its own clock after the later release, and is held while
+  // 70 sectors of 30 to 50 words start. The detector restarts its numbering at the joint reset, drops what it
+  // holds and numbers the sectors inside the single reset from there. Its backlog must be dropped
+  // and the later sectors adapted as after a reset alone.
+  task automatic restart_then_backlog(bit dec, int order, int again, int later_count);
+    localparam int QUIET = 16;
+    localparam int SECTORS = 70;
+    int held[$];
+    int later[$];
+    int between;
+    int release_tag;
+    int log_from;
+    int seen;
+    longint released;
+    string name;
+
+    name = dec ? "rst_dec_n" : "rst_smp_n";
+    prepare_backlog(log_from);
+    detector.bit_stream.delete();
+    between = -1;
+
+    // Reset both domains, then release them
+    clocks.assert_both();
+    case (order)
+      0: clocks.release_both_after(MIN_RESET_CYCLES);
+      1: fork
+           begin
+             clocks.release_smp_after(MIN_RESET_CYCLES);
+             void'(queue_gap(8));
+             between = queue_unpaired_sector(12);
+           end
+           clocks.release_dec_after(MIN_RESET_CYCLES + 24);
+         join
+      default: fork
+           begin
+             clocks.release_dec_after(MIN_RESET_CYCLES);
+             void'(queue_gap(8));
+             between = queue_unpaired_sector(12);
+           end
+           clocks.release_smp_after(MIN_RESET_CYCLES + 40);
+         join
+    endcase
+
+    // Assert one reset alone again. Wait 3 cycles of its own clock or more after the later
+    // release, because the block may miss a shorter release and take this reset as part of both.
+    if (dec) begin
+      clocks.dec_cycles(again);
+      clocks.assert_dec();
+    end
+    else begin
+      clocks.smp_cycles(again);
+      clocks.assert_smp();
+    end
+    control_bits = 3'b111;
+    note($sformatf("rst_smp_n and rst_dec_n released %s, then %s asserted again %0d %s cycles after the later release",
+                   (order == 0) ? "together" : (order == 1) ? "rst_smp_n first" : "rst_dec_n first", name, again,
+                   dec ? "clk_dec" : "clk_smp"));
+
+    // Queue the sectors inside the reset, numbered from anywhere, and the later ones
+    next_sector_number = 8'(draw());
+    void'(queue_gap(QUIET));
+    for (int s = 0; s < SECTORS; s++) begin
+      held.push_back(queue_pair_sector(draw_range(30, 50), nibble_pair(4'h0, s)));
+      void'(queue_gap(draw_range(16, 24)));
+    end
+    release_tag = queue_gap(8);
+    queue_later_sectors(later_count, later);
+
+    wait_presented(release_tag);
+    if (dec)
+      clocks.release_dec_after(0);
+    else
+      clocks.release_smp_after(0);
+    released = smp_cycle;
+    note($sformatf("%s released, %0d sectors numbered %0d to %0d inside it, detector %0d cycles behind", name, SECTORS,
+                   sectors[held[0]].number, sectors[held[SECTORS - 1]].number, detector.latency));
+
+    // Check the sector between the releases, which has no bits
+    if (between >= 0 && word_presented.exists(between + 11)) begin
+      wait_reader_past(between + 11, 32);
+      seen = eqw_monitor.writes_between(word_presented[between] + offset_words + 12 + eqw_monitor.cycle_offset,
+                                        word_presented[between + 11] + offset_words + 13 + eqw_monitor.cycle_offset);
+      if (seen != 0)
+        fail($sformatf("%0d updates in the sector between the releases", seen));
+    end
+
+    check_backlog(name, held, later, log_from, released);
+  endtask
+
+  // Both resets, then the first sector S1 and a reset of one domain alone before S1's start has
+  // left the receive queue. With taken clear the detector still holds the start, 150 cycles behind
+  // the pins, and the reset falls at word 10 of a 60-word S1. With taken set the link is held
+  // behind a read whose answer cannot enter the transmit queue while pc_ready is low. S1's start
+  // is taken at vb, the queue fills behind it, and the reset falls a clk_dec cycle after vb_ready
+  // does and clears the start. S2 then begins inside the reset, and S3 and S4 follow. A cleared
+  // start is lost with its sector, and every other sector must be placed by its own start. The
+  // sectors take nibble pairs 0 and 1, 2 and 3, 4 and 5, 6 and 7, whose contexts differ.
+  //
+  // The clear must count the sector starts in the queue and nothing else. With the link held,
+  // write_behind puts a write packet behind the read, so the queue holds more packet bytes than
+  // starts, and two_starts begins a 4-word sector S0 (pair 8 and 9) ahead of S1, so it holds two
+  // starts and one packet byte. The write carries CONTROL's own value because the model takes it
+  // at the handshake and the clear drops it in the block.
+  task automatic first_start_across_reset(bit dec, bit taken, bit write_behind = 1'b0, bit two_starts = 1'b0);
+    int serials[4];
+    int indices[$];
+    int first;
+    int packets_from;
+    int read_byte;
+    int bytes_seen;
+    int queued_starts;
+    int queued_bytes;
+    int log_from;
+    int handshake;
+    int waited;
+    int expected;
+    longint fall_cycle;
+    string name;
+
+    name = dec ? "rst_dec_n" : "rst_smp_n";
+    serials = '{0, 13, 22, 27};
+    wait_stream_done(40);
+    detector.bit_stream.delete();
+    detector.latency = 150;
+    detector.stall_pct = 0;
+    detector.keep_log = 1'b1;
+    pc_receiver.ready_pct = 100;
+    clocks.pulse_both();
+    control_bits = 3'b111;
+    next_sector_number = 8'(draw());
+
+    // Stop the link with pc_ready low and more reads than the transmit side holds answers for. The
+    // transmit queue and the pc port take ten, so the eleventh read waits in the receive queue.
+    packets_from = detector.log.size();
+    if (taken) begin
+      pc_receiver.enabled = 1'b0;
+      pc_receiver.set_ready(1'b0);
+      repeat (11)
+        packets.read_packet(REG_ID);
+      if (write_behind)
+        packets.write_packet(REG_CONTROL, {13'h0000, control_bits});
+      packets.drain();
+    end
+
+    // Queue S0 and S1, and the later sectors if the reset falls inside S1
+    log_from = detector.log.size();
+    void'(queue_gap(24));
+    if (taken && two_starts) begin
+      indices.push_back(queue_pair_sector(4, nibble_pair(4'h8, 0)));
+      void'(queue_gap(16));
+    end
+    first = indices.size();
+    indices.push_back(queue_pair_sector(taken ? 24 : 60, nibble_pair(4'h0, serials[0])));
+    if (taken)
+      void'(queue_gap(100));
+    else
+      for (int i = 1; i < 4; i++) begin
+        void'(queue_gap(16));
+        indices.push_back(queue_pair_sector(60, nibble_pair(4'h0, serials[i])));
+      end
+
+    // Find the handshake of S1's start, then wait for the queue to fill behind it
+    handshake = -1;
+    if (taken) begin
+      while (handshake < 0) begin
+        @(posedge clk_dec);
+        #0.01;
+        for (int i = log_from; i < detector.log.size(); i++)
+          if (detector.log[i].transfer.kind == KIND_SECTOR && detector.log[i].transfer.tag == sectors[indices[first]].first_tag)
+            handshake = i;
+      end
+      for (waited = 0; waited < 40 && detector.vb_ready_sampled !== 1'b0; waited++)
+        @(posedge clk_dec);
+      note($sformatf("vb_ready low %0d clk_dec cycles after the start of sector %0d was taken, %0d transfers taken from it",
+                     waited, indices[first], detector.log.size() - handshake));
+      if (detector.vb_ready_sampled !== 1'b0)
+        fail("vb_ready still high 40 clk_dec cycles after the start, so the link did not stop behind the read");
+
+      // Count the starts and packet bytes taken from the eleventh read's address byte on
+      read_byte = -1;
+      bytes_seen = 0;
+      for (int i = packets_from; i < detector.log.size() && read_byte < 0; i++)
+        if (detector.log[i].transfer.kind == KIND_BYTE) begin
+          bytes_seen++;
+          if (bytes_seen == 11)
+            read_byte = i;
+        end
+      queued_starts = 0;
+      queued_bytes = 0;
+      for (int i = read_byte; read_byte >= 0 && i < detector.log.size(); i++) begin
+        queued_starts += detector.log[i].transfer.kind == KIND_SECTOR;
+        queued_bytes += detector.log[i].transfer.kind == KIND_BYTE;
+      end
+      note($sformatf("%0d transfers taken from the held read's address byte on: %0d sector starts, %0d packet bytes",
+                     (read_byte < 0) ? 0 : detector.log.size() - read_byte, queued_starts, queued_bytes));
+      if ((write_behind || two_starts) && queued_starts == queued_bytes)
+        fail($sformatf("%0d sector starts and as many packet bytes held behind the read, so a count of either passes",
+                       queued_starts));
+      clocks.dec_cycles(1);
+    end
+    else
+      wait_presented(sectors[indices[first]].first_tag + 9);
+
+    // Reset one domain
+    if (dec)
+      clocks.assert_dec();
+    else
+      clocks.assert_smp();
+    fall_cycle = smp_cycle;
+    if (taken) begin
+      note($sformatf("both resets, then %s asserted %0d clk_smp cycles after the handshake of the start of sector %0d (number %0d)",
+                     name, fall_cycle - detector.log[handshake].cycle, indices[first], sectors[indices[first]].number));
+      pc_receiver.enabled = 1'b1;
+      void'(queue_gap(8));
+      for (int i = 1; i < 4; i++) begin
+        indices.push_back(queue_pair_sector((i == 1) ? 24 : 60, nibble_pair(4'h0, serials[i])));
+        void'(queue_gap(16));
+      end
+    end
+    else begin
+      note($sformatf("both resets, then %s asserted at word 10 of sector %0d (number %0d) with the detector holding its start",
+                     name, indices[first], sectors[indices[first]].number));
+      for (int i = log_from; i < detector.log.size(); i++)
+        if (detector.log[i].transfer.kind == KIND_SECTOR)
+          fail($sformatf("a sector start taken at %0.3f ns, before the reset that it was to follow", detector.log[i].time_ns));
+    end
+    void'(queue_gap(40));
+    if (dec)
+      clocks.release_dec_after(MIN_RESET_CYCLES);
+    else
+      clocks.release_smp_after(MIN_RESET_CYCLES);
+
+    // Check each sector's updates, and that every adapted sector takes its own bits. S1 adapts only
+    // if the detector sent its start after a clk_dec reset, S0 never does, and S2 is lost when it
+    // begins inside rst_smp_n.
+    foreach (indices[i]) begin
+      expected = sectors[indices[i]].updates;
+      if ((i <= first && (taken || !dec)) || (i == first + 1 && taken && !dec))
+        expected = 0;
+      check_sector(indices[i], expected);
+      check_adapted_bits(indices[i]);
+    end
+    flush_and_check_contexts();
+    check_counters($sformatf("after %s across the first start", name));
+  endtask
+
   // Reset of clk_dec alone, in traffic and inside configuration packets
   task automatic run_reset_dec();
     int first;
@@ -872,6 +1502,15 @@
     short_sectors_after_smp_reset();
     dec_reset_renumbered(-128, -64);
     check_counters("at the end", -1, -1, -1, -1, 1'b0);
+
+    // Hold back the starts of 40 and then 70 short sectors with rst_dec_n
+    reset_with_backlog(1'b1, 40, 30, 50, 16, 24, 20);
+    reset_with_backlog(1'b1, 70, 30, 50, 16, 24, 30);
+
+    // Both resets, then rst_dec_n alone again 3 to 5 clk_dec cycles after the later release, with
+    // the starts of 70 sectors held back inside it
+    restart_then_backlog(1'b1, 0, 3, 24);
+    restart_then_backlog(1'b1, 1, draw_range(3, 5), 24);
   endtask
 
   // Sector starts at the west port from the start of the run up to a cycle. This is the block's
@@ -1007,12 +1646,9 @@
 
   // rst_dec_n alone with the link idle, after which the detector numbers the next sector least to
   // most past the number that it would have had. 65 to 192 puts its start from 65 above the count
-  // to 64 below it, and -128 to -64 from 64 to 128 below it. The block must drop that start with
-  // its bits without counting them, learn the numbering again from the next start and pass the
-  // read that follows the dropped bits. The dropped start leaves the queue inside its own sector,
-  // so the next start belongs to the first sector counted after it and the numbering learned from
-  // it is exact. The three sectors' bits are all 0, all 1 and all 0101, which write back contexts
-  // 0, 63 and 21 alone.
+  // to 64 below it, and -128 to -64 from 64 to 128 below it. The block takes such a start as the
+  // sector after the last one and follows its number from there. The three sectors' bits are all
+  // 0, all 1 and all 0101, which write back contexts 0, 63 and 21 alone.
   task automatic dec_reset_renumbered(int least, int most);
     sector_plan_t plan;
     bit [223:0] exports_before[64];
@@ -1050,36 +1686,32 @@
     note($sformatf("sector %0d numbered %0d in place of %0d, with a read of ID behind its bits", indices[0],
                    sectors[indices[0]].number, 8'(sectors[indices[0]].number - jump)));
 
-    // Check that the renumbered sector alone is lost and the read is answered
-    check_sector(indices[0], 0);
-    check_sector(indices[1]);
-    check_sector(indices[2]);
+    // Check that the renumbered sector and the two after it adapt in full, with nothing dropped or
+    // skipped, and that the read behind the renumbered sector's bits is answered
+    foreach (indices[i])
+      check_sector(indices[i]);
     answers = 0;
     for (int i = answers_before; i < answer_log.size(); i++)
       answers += answer_log[i].address == REG_ID;
-    note($sformatf("%0d answers to the read behind the dropped bits", answers));
+    note($sformatf("%0d answers to the read behind the renumbered sector's bits", answers));
     if (answers != 1)
-      fail($sformatf("%0d answers to the read of ID behind the dropped bits, expected 1", answers));
+      fail($sformatf("%0d answers to the read of ID behind the renumbered sector's bits, expected 1", answers));
     check_counters("after the jump in the numbering");
     note($sformatf("DROPPED_BITS rose by %0d, SKIPPED_WORDS by %0d", 16'(counts[2] - dropped_before),
                    16'(counts[3] - skipped_before)));
-    if (16'(counts[2] - dropped_before) != 0)
-      fail($sformatf("DROPPED_BITS rose by %0d, expected 0 for the bits of the renumbered start",
-                     16'(counts[2] - dropped_before)));
-    if (16'(counts[3] - skipped_before) != sectors[indices[0]].length)
-      fail($sformatf("SKIPPED_WORDS rose by %0d, expected %0d", 16'(counts[3] - skipped_before),
-                     sectors[indices[0]].length));
+    if (16'(counts[2] - dropped_before) != 0 || 16'(counts[3] - skipped_before) != 0)
+      fail($sformatf("DROPPED_BITS rose by %0d and SKIPPED_WORDS by %0d, expected 0 and 0 with the renumbered sector adapted",
+                     16'(counts[2] - dropped_before), 16'(counts[3] - skipped_before)));
 
-    // Check which contexts were written back from the exports after the flush
+    // Check from the exports after the flush that each sector wrote back its own context
     flush_and_check_contexts();
     note($sformatf("contexts exported anew: 0 %s, 63 %s, 21 %s", (last_export[0] != exports_before[0]) ? "yes" : "no",
                    (last_export[63] != exports_before[63]) ? "yes" : "no",
                    (last_export[21] != exports_before[21]) ? "yes" : "no"));
-    if (last_export[0] != exports_before[0])
-      fail($sformatf("context 0 written back, so a sector took the bits of sector %0d", indices[0]));
-    if (last_export[63] == exports_before[63] || last_export[21] == exports_before[21])
-      fail($sformatf("context 63 or 21 not written back, so sector %0d or %0d did not take its own bits",
-                     indices[1], indices[2]));
+    foreach (indices[i])
+      if (last_export[{patterns[i], patterns[i][3:2]}] == exports_before[{patterns[i], patterns[i][3:2]}])
+        fail($sformatf("context %0d not written back, so sector %0d did not take its own bits",
+                       {patterns[i], patterns[i][3:2]}, indices[i]));
   endtask
 
   // Resets at minimum length, and swept over a transfer in each direction
@@ -1229,6 +1861,21 @@
     learn_numbering_far_ahead();
     flush_and_check_contexts();
     check_counters("after the resets", -1, -1, -1, -1, 1'b0);
+
+    // A reset of one domain alone before the first start after both resets has left the queue
+    for (int taken = 0; taken < 2; taken++)
+      for (int dec = 0; dec < 2; dec++)
+        first_start_across_reset(dec[0], taken[0]);
+
+    // The same with the link held, and more packet bytes than starts in the queue, or fewer
+    for (int dec = 0; dec < 2; dec++) begin
+      first_start_across_reset(dec[0], 1'b1, 1'b1, 1'b0);
+      first_start_across_reset(dec[0], 1'b1, 1'b0, 1'b1);
+    end
+
+    // Hold back the starts of 300 sectors of 8 to 12 words with rst_smp_n, which takes the count
+    // and the numbers past 255 inside the reset
+    reset_with_backlog(1'b0, 300, 8, 12, 8, 12, 36);
   endtask
 
   // Numbering learned after both resets, with the bits two sectors behind the pins, so that every
@@ -1483,6 +2130,12 @@
     offset_write_far_ahead(33, 0, 300, 16);
     flush_and_check_contexts();
     check_counters("at the end");
+
+    // Hold the link with rst_dec_n while 65,000 short sectors begin, then 65,600, more than the
+    // 65,535 that the receiver counts since the sector of the last start that left its queue
+    dec_reset_over_sectors(65000, 1'b1);
+    dec_reset_over_sectors(65600, 1'b0);
+    check_counters("after the long rst_dec_n holds");
   endtask
 
   // OFFSET written with its own value in the gap before a 40-word sector whose bits come only after
@@ -1522,6 +2175,113 @@
     check_count_changes("after the late sector", plan.length, plan.length);
   endtask
 
+  // rst_dec_n alone while held_count sectors of 1 or 2 words begin, 3 or 4 cycles apart, with the
+  // detector holding every transfer of them. OFFSET 129 keeps them within the rules, since at most
+  // 44 sectors then start in OFFSET + 3 cycles. The later sectors are queued only once the detector
+  // has sent the backlog, so that their bits are in time. With adapted clear they must not adapt
+  // until both resets, and then they must.
+  task automatic dec_reset_over_sectors(int held_count, bit adapted);
+    localparam int SHORT_OFFSET = 129;
+    localparam int LATER = 4;
+    int lead;
+    int first_held;
+    int later[$];
+    int release_tag;
+    int log_from;
+    int waited;
+    int expected;
+    longint fall_cycle;
+    longint released;
+    bit [15:0] updates_before;
+    bit [15:0] updates_after;
+    sector_plan_t plan;
+
+    prepare_backlog(log_from);
+    detector.latency = draw_range(40, 80);
+    write(REG_OFFSET, SHORT_OFFSET);
+
+    // Queue the lead sector, whose start is the last to leave the queue before the reset
+    void'(queue_gap(40));
+    lead = queue_sector(plain_sector(200));
+    void'(queue_gap(40));
+    check_sector(lead);
+
+    // Reset, then queue the short sectors inside it
+    clocks.assert_dec();
+    fall_cycle = smp_cycle;
+    void'(queue_gap(8));
+    first_held = sectors.size();
+    for (int s = 0; s < held_count; s++) begin
+      plan = plain_sector(draw_range(1, 2));
+      void'(queue_sector(plan));
+      void'(queue_gap(draw_range(3 - plan.length, 2)));
+    end
+    release_tag = queue_gap(8);
+    note($sformatf("rst_dec_n asserted after sector %0d (number %0d), %0d sectors of 1 or 2 words to begin inside it, detector %0d cycles behind, OFFSET %0d",
+                   lead, sectors[lead].number, held_count, detector.latency, offset_words));
+
+    wait_presented(release_tag);
+    clocks.release_dec_after(0);
+    released = smp_cycle;
+    note($sformatf("rst_dec_n released after %0d clk_smp cycles, sectors numbered %0d to %0d inside it",
+                   released - fall_cycle, sectors[first_held].number, sectors[$].number));
+
+    // Wait for the detector to send the backlog, two transfers a sector
+    waited = 0;
+    while ((detector.bit_stream.size() > 0 || detector.presenting) && waited < 4 * held_count) begin
+      @(posedge clk_dec);
+      waited++;
+    end
+    if (detector.bit_stream.size() > 0 || detector.presenting) begin
+      fail($sformatf("%0d transfers of the backlog still held %0d clk_dec cycles after the release",
+                     detector.bit_stream.size(), waited));
+      return;
+    end
+    note($sformatf("backlog sent %0d cycles after the release, %0d eqw writes since the reset fell",
+                   smp_cycle - released, eqw_monitor.writes_between(fall_cycle, smp_cycle)));
+    if (eqw_monitor.writes_between(fall_cycle, smp_cycle) != 0)
+      fail("eqw writes for sectors that began inside rst_dec_n, whose bits came only after it");
+    log_from = detector.log.size();
+    read(REG_UPDATES, updates_before);
+
+    // Queue the later sectors and check them
+    queue_later_sectors(LATER, later);
+    expected = 0;
+    foreach (later[i]) begin
+      wait_reader_past(sectors[later[i]].last_tag, 32);
+      if (bits_late(later[i], log_from))
+        fail($sformatf("sector %0d: bits late, so it does not show whether the block adapts again", later[i]));
+      check_sector(later[i], adapted ? sectors[later[i]].updates : 0);
+      if (adapted) begin
+        check_adapted_bits(later[i]);
+        expected += sectors[later[i]].updates;
+      end
+    end
+
+    // Check that reads are still answered, and what UPDATES rose by
+    read(REG_UPDATES, updates_after);
+    note($sformatf("UPDATES rose by %0d over the %0d sectors after the backlog, %0d expected",
+                   16'(updates_after - updates_before), LATER, expected));
+    if (16'(updates_after - updates_before) != expected)
+      fail($sformatf("UPDATES rose by %0d after %0d sectors began inside rst_dec_n, expected %0d",
+                     16'(updates_after - updates_before), held_count, expected));
+    if (adapted)
+      return;
+
+    // Reset both domains, the detector numbering afresh, and check that the block adapts again
+    clocks.pulse_both();
+    detector.bit_stream.delete();
+    control_bits = 3'b111;
+    next_sector_number = 8'(draw());
+    note("both resets released, the detector numbering afresh");
+    later.delete();
+    queue_later_sectors(LATER, later);
+    foreach (later[i]) begin
+      check_sector(later[i], sectors[later[i]].updates);
+      check_adapted_bits(later[i]);
+    end
+  endtask
+
   // Late bits, offset writes and early sector starts
   task automatic run_pairing();
     bit [15:0] value;
@@ -1675,6 +2435,52 @@
 
     flush_and_check_contexts();
     check_counters("at the end");
+    late_duplicate_start();
+
+    // Hold back the starts of 300 sectors of 8 to 12 words with rst_dec_n, which takes the count
+    // and the numbers past 255 inside the reset
+    reset_with_backlog(1'b1, 300, 8, 12, 8, 12, 36);
+  endtask
+
+  // The detector sends a sector's start and bits again, right behind them and then, for a second
+  // sector, once the reader is 40 words past it. The sector after each is numbered on from the
+  // first start. The repeated start is placed in the sector that it names, whose words the reader
+  // has taken by the time its entries reach the head, so they are dropped as late and counted, and
+  // every sector adapts with its own bits. Each repeated sector and the one after it take nibble
+  // pairs 0 and 1, and 2 and 3, whose contexts differ.
+  task automatic late_duplicate_start();
+    localparam int LENGTH = 200;
+    int indices[$];
+    int repeated;
+    int extra;
+    bit [7:0] pair;
+
+    wait_stream_done(40);
+    check_counters("before the repeated starts");
+    void'(queue_gap(40));
+    for (int late = 0; late < 2; late++) begin
+      pair = nibble_pair(4'h0, 0);
+      repeated = queue_pair_sector(LENGTH, pair);
+      indices.push_back(repeated);
+
+      // Queue the start and the bits again
+      extra = late ? offset_words - detector.latency + 40 : 0;
+      detector.add_sector_start(sectors[repeated].number, sectors[repeated].last_tag, extra);
+      for (int j = 0; j < LENGTH / 2; j++)
+        detector.add_bits(pair[3:0], pair[7:4], sectors[repeated].last_tag, extra);
+      note($sformatf("start of sector %0d (number %0d) and its bits sent again %s", repeated, sectors[repeated].number,
+                     late ? "after the reader has left it" : "right behind them"));
+      void'(queue_gap(300));
+      indices.push_back(queue_pair_sector(LENGTH, nibble_pair(4'h0, 13)));
+      void'(queue_gap(40));
+    end
+
+    foreach (indices[i]) begin
+      check_sector(indices[i], sectors[indices[i]].updates);
+      check_adapted_bits(indices[i]);
+    end
+    flush_and_check_contexts();
+    check_count_changes("after the repeated starts", 2 * LENGTH, 0);
   endtask
 
   // OFFSET written with its own value, with the detector 150 cycles behind the pins and the link
@@ -2933,9 +3739,20 @@
   initial begin : watchdog
     #40us;
 
+    // The runs with a backlog after a reset take up to about 26,000 cycles more, and those that
+    // also restart the numbering ahead of one about 26,000 more again
+    if (test_name == "resets" || test_name == "pairing")
+      #20us;
+    if (test_name == "reset_smp" || test_name == "reset_dec")
+      #50us;
+
     // The config run takes five counters past 0xFFFF, about 140,000 cycles more
     if (test_name == "config")
       #160us;
+
+    // The gaps run holds the link through 130,600 short sectors, about 780,000 cycles more
+    if (test_name == "gaps")
+      #900us;
     fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
     $display("BENCH FAIL");
     $finish;
--- a/tb/tae_tb_clocks.sv
+++ b/tb/tae_tb_clocks.sv
@@ -149,6 +149,16 @@
     rst_dec_n = 1'b1;
   endtask
 
+  // Release both resets in one time step after clk_dec cycles, the longer minimum length
+  task automatic release_both_after(int cycles);
+    repeat (cycles)
+      @(posedge clk_dec);
+    #(dec_period_ns / 3.0);
+    clear_of_edges();
+    rst_smp_n = 1'b1;
+    rst_dec_n = 1'b1;
+  endtask
+
   // Pulse rst_smp_n alone
   task automatic pulse_smp(int cycles = MIN_RESET_CYCLES);
     assert_smp();
--- a/tb/tae_tb_pc_receiver.sv
+++ b/tb/tae_tb_pc_receiver.sv
@@ -20,6 +20,7 @@
   int          next_beat;
   bit [5:0]    assembly_ctx;
   bit [223:0]  assembly;
+  longint      assembly_cycle;
   int          assembly_epoch;
   longint      words_taken;
   longint      answers_taken;
@@ -108,6 +109,7 @@
         fail($sformatf("export of context %0d cut off after beat %0d", assembly_ctx, next_beat - 1));
       assembling = 1'b1;
       assembly_ctx = ctx;
+      assembly_cycle = smp_cycle;
       next_beat = 0;
     end
     else if (!assembling || beat != next_beat || ctx != assembly_ctx) begin
@@ -123,6 +125,7 @@
       exports_since_reset++;
       last_export[ctx] = assembly;
       exported[ctx] = 1'b1;
+      export_log.push_back('{ctx: ctx, cycle: assembly_cycle});
       last_export_time = $realtime;
       if (model_enabled && !model.export_matches(ctx, assembly))
         fail($sformatf("export of context %0d matches no write-back of the model: 0x%056x",
--- a/tb/tae_tb_pkg.sv
+++ b/tb/tae_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam int REG_PREDICTOR_UPDATES = 8'h0D;
   localparam int REG_REVISION = 8'h0E;
   localparam int REG_PARITY_INJECT = 8'h11;
-  localparam bit [15:0] REVISION_VALUE = 16'h0004;
+  localparam bit [15:0] REVISION_VALUE = 16'h0005;
 
   // vb_type values
   localparam bit [1:0] KIND_BITS = 2'd0;
@@ -50,6 +50,11 @@
   } timed_eqw_t;
 
   typedef struct {
+    bit [5:0] ctx;
+    longint   cycle;
+  } export_record_t;
+
+  typedef struct {
     bit [7:0]  address;
     bit [15:0] value;
     realtime   time_ns;
@@ -94,6 +99,7 @@
   bit [223:0]              last_export[64];
   bit                      exported[64];
   int                      export_count;
+  export_record_t          export_log[$];
   int                      exports_since_reset;
   realtime                 last_export_time;
 
