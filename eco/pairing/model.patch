--- a/model/tae_model_pkg.sv
+++ b/model/tae_model_pkg.sv
@@ -27,6 +27,7 @@
   localparam int WINDOW_WORDS   = 7;
   localparam int SAMPLE_SPAN    = 27;
   localparam int SLOTS          = 16;
+  localparam int LINK_OPEN_WORDS = 4;
 
   // Pipeline stages, counted from the read of the word
   localparam int STAGE_ACCEPT     = 2;
@@ -49,7 +50,7 @@
   localparam bit [15:0] RESET_STEP       = 16'h888A;
   localparam bit [15:0] RESET_STEP2      = 16'h0016;
   localparam bit [15:0] SWEEP_POWER      = 16'h0100;
-  localparam bit [15:0] REVISION         = 16'h0003;
+  localparam bit [15:0] REVISION         = 16'h0004;
   localparam int        COUNT_LIMIT      = 'hFFFF;
 
   function automatic longint sat16(longint value);
@@ -80,6 +81,7 @@
     bit        valid;
     bit        gate;
     bit        parity_bad;
+    bit [5:0]  count_bits;
     bit        consecutive;
     bit        stale;
   } read_t;
@@ -116,7 +118,7 @@
     local int eqw_words;
 
     // history store
-    local bit [50:0] history[HISTORY_WORDS];
+    local bit [56:0] history[HISTORY_WORDS];
     local int        write_pointer;
     local int        cycle;
 
@@ -126,9 +128,6 @@
     local bit        offset_moved;
     local bit        previous_gate;
     local bit        in_sector;
-    local bit        has_number;
-    local bit        entered_with_number;
-    local bit [7:0]  sector_number;
     local bit [11:0] position;
     local bit        previous_taken;
     local bit [3:0]  previous_bits;
@@ -142,6 +141,18 @@
     local bit [7:0]   receiver_sector;
     local bit [11:0]  receiver_position;
 
+    // sector count at the port and the numbering, which only both resets together clear
+    local bit [7:0]   port_count;
+    local bit         port_gate_before;
+    local bit         known;
+    local bit [7:0]   number_offset;
+    local bit         link_held;
+    local int         held_words;
+    local bit         dec_low;
+    local bit [7:0]   boundary;
+    local bit [7:0]   stale_count;
+    local bit         stale_watch;
+
     // configuration decoder
     local bit [7:0]  packet_command;
     local bit        packet_open;
@@ -175,6 +186,12 @@
         $error("tae_model: TAPS %0d out of range 8 to 12", taps);
       tap_count = taps;
       eqw_words = (2 * taps + 5 + 3) / 4;
+      port_count = '0;
+      port_gate_before = 1'b0;
+      known = 1'b0;
+      number_offset = '0;
+      boundary = '0;
+      dec_low = 1'b0;
       reset_smp();
     endfunction
 
@@ -190,10 +207,11 @@
       offset_moved = 1'b0;
       previous_gate = 1'b0;
       in_sector = 1'b0;
-      has_number = 1'b0;
-      entered_with_number = 1'b0;
-      sector_number = '0;
       position = '0;
+      link_held = 1'b1;
+      held_words = 0;
+      stale_count = port_count;
+      stale_watch = 1'b1;
       previous_taken = 1'b0;
       previous_bits = '0;
       invalidate_window();
@@ -260,9 +278,51 @@
       receiver_has_sector = 1'b0;
       packet_open = 1'b0;
       packet_bytes = 0;
-      has_number = 1'b0;
+      link_held = 1'b1;
+      held_words = 0;
+    endfunction
+
+    // Count sector starts at the port, in and out of reset. The count and the
+    // numbering are cleared while both resets are asserted together.
+    local function void count_port(bit gate, bit in_reset, bit both_resets);
+      // the link opens a few cycles after the later reset ends
+      if (in_reset || dec_low)
+        held_words = 0;
+      else
+        held_words += 1;
+      if (held_words <= LINK_OPEN_WORDS)
+        link_held = 1'b1;
+      else
+        link_held = 1'b0;
+      if (link_held)
+        boundary = port_count;
+      if (in_reset) begin
+        stale_count = port_count;
+        stale_watch = 1'b1;
+      end else if (port_count - stale_count == 8'd64) begin
+        stale_watch = 1'b0;
+      end
+      if (both_resets) begin
+        port_count = '0;
+        known = 1'b0;
+        number_offset = '0;
+      end else if (gate && !port_gate_before) begin
+        port_count += 8'd1;
+      end
+      port_gate_before = gate;
+    endfunction
+
+    // A word presented while rst_smp_n is asserted, which is never stored
+    function void gate_in_reset(bit gate, bit both_resets);
+      count_port(gate, 1'b1, both_resets);
+    endfunction
+
+    // The level of rst_dec_n at a clk_smp edge, given before the edge's word
+    function void dec_level(bit low);
+      dec_low = low;
     endfunction
 
+
     // Link, bit buffer and configuration
 
     function void vb_transfer(bit [1:0] kind, bit [7:0] data);
@@ -304,9 +364,25 @@
           end
         end
         KIND_SECTOR: begin
-          receiver_has_sector = 1'b1;
-          receiver_sector = transfer.data;
+          // give the start its sector's count, and check that the count can be
+          bit [7:0] start_sector;
+          bit [7:0] start_age;
+          bit [7:0] stale_age;
+          bit valid;
+          start_sector = known ? transfer.data - number_offset : boundary + 8'd1;
+          start_age = port_count - start_sector;
+          stale_age = stale_count - start_sector;
+          valid = start_age <= 8'd63 || start_age >= 8'd192;
+          receiver_has_sector = valid && !(stale_watch && stale_age <= 8'd127);
+          receiver_sector = start_sector;
           receiver_position = '0;
+          if (!valid) begin
+            known = 1'b0;
+            boundary = port_count;
+          end else if (!known) begin
+            known = 1'b1;
+            number_offset = transfer.data - start_sector;
+          end
         end
         KIND_HEADER: begin
           packet_open = 1'b1;
@@ -374,7 +450,6 @@
       foreach (reads[i])
         reads[i].stale = 1'b1;
       in_sector = 1'b0;
-      has_number = 1'b0;
       previous_taken = 1'b0;
       invalidate_window();
     endfunction
@@ -403,7 +478,8 @@
 
     function void store_word(bit [47:0] data, bit valid, bit gate);
       // write the history, with wrong parity while injection is on
-      history[write_pointer] = {parity_inject, gate, valid, data};
+      count_port(gate, 1'b0, 1'b0);
+      history[write_pointer] = {port_count[5:0], parity_inject, gate, valid, data};
 
       // finish stage 2 of the word read two cycles ago
       if (reads.size() > 0 && reads[0].cycle == cycle - STAGE_ACCEPT)
@@ -435,6 +511,7 @@
       read.parity_bad = history[address][50];
       read.valid = history[address][48] && !read.parity_bad;
       read.gate = history[address][49];
+      read.count_bits = history[address][56:51];
       reads.push_back(read);
       read_last_cycle = 1'b1;
       offset_moved = 1'b0;
@@ -455,6 +532,12 @@
       bit [3:0] bits;
       bit window_ok;
       bit tap_update;
+      bit [5:0] count_back;
+      bit [7:0] word_count;
+
+      // rebuild the word's count as the latest one with its stored low bits
+      count_back = port_count[5:0] - read.count_bits;
+      word_count = port_count - {2'd0, count_back};
 
       // count a parity mismatch, also in a word read at an old OFFSET
       if (read.parity_bad)
@@ -471,8 +554,6 @@
         align_active = align_written;
         step_active = step_written;
         step2_active = step2_written;
-        if (has_number)
-          sector_number += 8'd1;
       end else if (in_sector) begin
         position += 12'd1;
       end
@@ -482,14 +563,10 @@
       bits = '0;
       for (int handled = 0; handled < 2 && bit_buffer.size() > 0; handled++) begin
         entry_action_t action;
-        action = entry_action(bit_buffer[0], start);
+        action = entry_action(bit_buffer[0], word_count);
         if (action == ENTRY_TAKE) begin
           taken = 1'b1;
           bits = bit_buffer[0].bits;
-          if (!has_number) begin
-            sector_number = bit_buffer[0].sector;
-            has_number = 1'b1;
-          end
           void'(bit_buffer.pop_front());
         end else if (action == ENTRY_DROP) begin
           void'(bit_buffer.pop_front());
@@ -498,8 +575,6 @@
         if (action != ENTRY_DROP)
           break;
       end
-      if (start)
-        entered_with_number = has_number;
       if (in_sector && !taken)
         skipped_words = count_up(skipped_words);
 
@@ -525,25 +600,16 @@
       previous_bits = bits;
     endfunction
 
-    // Between sectors the reader counts as past every position of the sector
-    // it left. Without a number it keeps a position-0 entry for the next
-    // sector start only between sectors or in a sector whose number a clk_dec
-    // reset cleared, since elsewhere that entry may be the bits of a sector
-    // whose start the reader never saw.
-    local function entry_action_t entry_action(bit_entry_t entry, bit start);
+    // Entries carry their sector's count, which the reader compares with the
+    // word's. Between sectors the reader counts as past every position of the
+    // sector it left.
+    local function entry_action_t entry_action(bit_entry_t entry, bit [7:0] word_count);
       bit [7:0] behind;
-      behind = sector_number - entry.sector;
-      if (has_number) begin
-        if (in_sector && behind == 0 && entry.position == position)
-          return ENTRY_TAKE;
-        if ((behind >= 8'd1 && behind <= 8'd127)
-            || (behind == 0 && (!in_sector || entry.position < position)))
-          return ENTRY_DROP;
-        return ENTRY_WAIT;
-      end
-      if (start && entry.position == 0)
+      behind = word_count - entry.sector;
+      if (in_sector && behind == 0 && entry.position == position)
         return ENTRY_TAKE;
-      if (entry.position != 0 || (in_sector && !entered_with_number) || (!in_sector && previous_gate))
+      if ((behind >= 8'd1 && behind <= 8'd127)
+          || (behind == 0 && (!in_sector || entry.position < position)))
         return ENTRY_DROP;
       return ENTRY_WAIT;
     endfunction
