--- a/rtl/tae.sv
+++ b/rtl/tae.sv
@@ -45,6 +45,7 @@
   logic                smp_link_hold;
   logic                dec_link_hold;
   logic                smp_link_clear;
+  logic                smp_both_reset;
   logic                dec_link_clear;
 
   logic                window_enable;
@@ -58,6 +59,8 @@
   logic                word_follows;
   logic                word_valid;
   logic [47:0]         word_data;
+  logic [7:0]          word_count;
+  logic [7:0]          sector_count;
   logic                parity_error;
 
   logic                bits_take;
@@ -162,7 +165,8 @@
     .smp_link_hold  (smp_link_hold),
     .dec_link_hold  (dec_link_hold),
     .smp_link_clear (smp_link_clear),
-    .dec_link_clear (dec_link_clear)
+    .dec_link_clear (dec_link_clear),
+    .smp_both_reset (smp_both_reset)
   );
 
   // Open the window branch while a word is in stages 1 to 4 or an update is remembered
@@ -209,6 +213,7 @@
     .offset       (offset),
     .offset_write (offset_write),
     .parity_inject (parity_inject),
+    .numbering_clear (smp_both_reset),
     .read_access  (read_access),
     .word_read    (word_read),
     .word_gate    (word_gate),
@@ -216,6 +221,8 @@
     .word_follows (word_follows),
     .word_valid   (word_valid),
     .word_data    (word_data),
+    .word_count   (word_count),
+    .sector_count (sector_count),
     .parity_error (parity_error)
   );
 
@@ -235,6 +242,9 @@
     .word_read         (word_read),
     .word_gate         (word_gate),
     .word_start        (word_start),
+    .word_count        (word_count),
+    .sector_count      (sector_count),
+    .numbering_clear   (smp_both_reset),
     .bits_take         (bits_take),
     .bits              (bits),
     .prev_taken        (prev_taken),
--- a/rtl/tae_config.sv
+++ b/rtl/tae_config.sv
@@ -51,7 +51,7 @@
   localparam logic [7:0] ADDRESS_PARITY_INJECT     = 8'h11;
 
   localparam logic [15:0] ID_VALUE       = 16'h7A00 + 16'(TAPS);
-  localparam logic [15:0] REVISION_VALUE = 16'h0003;
+  localparam logic [15:0] REVISION_VALUE = 16'h0004;
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/tae_history.sv
+++ b/rtl/tae_history.sv
@@ -11,6 +11,7 @@
   input  logic [9:0]  offset,
   input  logic        offset_write,
   input  logic        parity_inject,
+  input  logic        numbering_clear,
 
   output logic        read_access,
   output logic        word_read,
@@ -19,6 +20,8 @@
   output logic        word_follows,
   output logic        word_valid,
   output logic [47:0] word_data,
+  output logic [7:0]  word_count,
+  output logic [7:0]  sector_count,
   output logic        parity_error
 );
 
@@ -26,6 +29,10 @@
   logic        port_valid;
   logic        port_gate;
   logic [7:0]  port_parity;
+  logic        gate_before;
+  logic        port_start;
+  logic [7:0]  port_count;
+  logic [5:0]  count_back;
   logic        store;
 
   logic [9:0]  write_pointer;
@@ -62,8 +69,23 @@
     store <= !reset;
   end
 
+  // Count sector starts at the port
+  // The count runs through a reset of either domain alone, since the reader takes each word's
+  // sector number from it, and only both resets together clear it.
+  assign port_start = port_gate && !gate_before;
+  assign port_count = sector_count + {7'd0, port_start};
+
+  always_ff @(posedge clk) begin
+    gate_before <= port_gate;
+    if (numbering_clear) begin
+      sector_count <= '0;
+    end else begin
+      sector_count <= port_count;
+    end
+  end
+
   // Store sample A0 with wrong parity while injection is on
-  assign write_word = {6'd0, port_parity[7:1], port_parity[0] ^ parity_inject, port_gate, port_valid, port_data};
+  assign write_word = {port_count[5:0], port_parity[7:1], port_parity[0] ^ parity_inject, port_gate, port_valid, port_data};
 
   // Advance the write pointer on every stored word
   always_ff @(posedge clk) begin
@@ -168,6 +190,13 @@
     word_data <= access_data[47:0];
   end
 
+  // Rebuild the word's count as the latest one with its stored low bits
+  assign count_back = sector_count[5:0] - access_data[63:58];
+
+  always_ff @(posedge clk) begin
+    word_count <= sector_count - {2'd0, count_back};
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       word_read <= 1'b0;
--- a/rtl/tae_link_rx.sv
+++ b/rtl/tae_link_rx.sv
@@ -17,6 +17,9 @@
   input  logic        word_read,
   input  logic        word_gate,
   input  logic        word_start,
+  input  logic [7:0]  word_count,
+  input  logic [7:0]  sector_count,
+  input  logic        numbering_clear,
   output logic        bits_take,
   output logic [3:0]  bits,
   output logic        prev_taken,
@@ -76,28 +79,27 @@
   logic       room;
   logic       link_numbered;
   logic [7:0] link_sector;
+  logic       link_start;
+  logic [7:0] start_sector;
+  logic [7:0] start_age;
+  logic       start_valid;
+  logic       start_stale;
+  logic       known;
+  logic [7:0] number_offset;
+  logic [7:0] boundary;
+  logic [7:0] stale_count;
+  logic [7:0] stale_age;
+  logic       stale_watch;
   logic [10:0] link_pair;
   logic       pair_push;
 
   // Reader
-  logic       has_number;
-  logic [7:0] number;
-  logic [7:0] number_next;
   logic       in_run;
-  logic       number_cleared;
   logic [11:0] next_position;
   logic       last_taken;
-  logic       numbered;
   logic       sector_now;
   logic       sector_first;
-  logic       between;
-  logic [7:0] diff_current [2];
-  logic [7:0] diff_next [2];
-  logic [1:0] same_current;
-  logic [1:0] same_next;
-  logic [1:0] earlier_current;
-  logic [1:0] earlier_next;
-  logic [7:0] sector_after [2];
+  logic [7:0] diff_sector [2];
   logic [1:0] same_sector;
   logic [1:0] earlier_sector;
   logic [1:0] same_pair;
@@ -109,7 +111,6 @@
   logic [2:0] same_position;
   logic [2:0] earlier_position;
   logic [2:0] first_position;
-  logic [2:0] waits;
   logic [2:0] entry_take;
   logic [2:0] entry_drop;
   logic       first_take;
@@ -118,8 +119,6 @@
   logic       second_drop;
   logic [3:0] first_bits;
   logic [3:0] second_bits;
-  logic [7:0] second_sector;
-  logic [7:0] second_after;
   logic       take;
   logic       leave_one;
   logic       leave_two;
@@ -206,27 +205,73 @@
   assign cfg_data   = head[7:0];
 
   // Track the sector on the link side
-  // Bits are dropped here until a sector start has given them a number, which is the case
-  // after a reset of either domain.
-  assign pair_push = pop && head[9:8] == TYPE_BITS && link_numbered;
+  // Bits are dropped here until a sector start has given them a sector, which is the case
+  // after a reset of either domain, and when the start's sector can't be paired.
+  assign pair_push  = pop && head[9:8] == TYPE_BITS && link_numbered;
+  assign link_start = pop && head[9:8] == TYPE_START;
+
+  // Give each start its sector's count
+  // With the numbering known, the count is the start's number less the offset. Without it, the
+  // first start after the boundary belongs to the first sector counted after the boundary. A
+  // start 64 or more sectors from the present count, on either side, means the numbers broke
+  // their rules.
+  assign start_sector = known ? head[7:0] - number_offset : boundary + 8'd1;
+  assign start_age    = sector_count - start_sector;
+  assign start_valid  = start_age[7] == start_age[6];
+  assign stale_age    = stale_count - start_sector;
+  assign start_stale  = stale_watch && !stale_age[7];
 
   always_ff @(posedge clk_smp) begin
     if (smp_reset || smp_link_clear) begin
       link_numbered <= 1'b0;
-    end else if (pop && head[9:8] == TYPE_START) begin
-      link_numbered <= 1'b1;
+    end else if (link_start) begin
+      link_numbered <= start_valid && !start_stale;
     end
   end
 
   always_ff @(posedge clk_smp) begin
-    if (pop && head[9:8] == TYPE_START) begin
-      link_sector <= head[7:0];
+    if (link_start) begin
+      link_sector <= start_sector;
       link_pair   <= '0;
     end else if (pair_push) begin
       link_pair   <= link_pair + 11'd1;
     end
   end
 
+  // Keep the numbering
+  // It lasts through a reset of either domain alone and through OFFSET writes, and only both
+  // resets together clear it. Until it is learned, the boundary follows the count while the
+  // link is held.
+  always_ff @(posedge clk_smp) begin
+    if (numbering_clear) begin
+      known         <= 1'b0;
+      number_offset <= '0;
+    end else if (link_start && !start_valid) begin
+      known         <= 1'b0;
+    end else if (link_start && !known) begin
+      known         <= 1'b1;
+      number_offset <= head[7:0] - start_sector;
+    end
+  end
+
+  always_ff @(posedge clk_smp) begin
+    if (smp_link_hold || (link_start && !start_valid)) begin
+      boundary <= sector_count;
+    end
+  end
+
+  // Drop the starts of sectors that began before a clk_smp reset ended
+  // The reader finds no start in the first word that it reads, so those sectors are never
+  // adapted, and their bits would hold the buffer until the reader starts.
+  always_ff @(posedge clk_smp) begin
+    if (smp_reset) begin
+      stale_count <= sector_count;
+      stale_watch <= 1'b1;
+    end else if (sector_count - stale_count == 8'd64) begin
+      stale_watch <= 1'b0;
+    end
+  end
+
   assign slot_new = '{sector: link_sector, pair: link_pair, bits_odd: head[7:4], bits_even: head[3:0]};
 
   // Shift the bit buffer
@@ -273,31 +318,19 @@
 
   // Place the stage-2 word in its sector
   // A word in stage 2 while offset_write is high was read at the old distance, so it counts
-  // as outside any sector and the number is already gone. Outside a sector a word with the
-  // gate bit clear is between sectors, and one with it set belongs to no sector.
-  assign numbered     = has_number && !offset_write;
+  // as outside any sector. Gated words read before their start belong to no sector.
   assign sector_now   = word_read && !offset_write && (word_start || (word_gate && in_run));
   assign sector_first = sector_now && word_start;
-  assign between      = !sector_now && !word_gate;
 
-  // Compare the first two slots
-  // The sector is compared with both the number and the next number from flops, and
-  // word_start only picks the result, because this compare sits in front of the shift of the
-  // whole buffer.
+  // Compare the first two slots with the word's count
   always_comb begin
     for (int s = 0; s < 2; s++) begin
-      diff_current[s]    = number - slot[s].sector;
-      diff_next[s]       = number_next - slot[s].sector;
-      same_current[s]    = diff_current[s] == '0;
-      same_next[s]       = diff_next[s] == '0;
-      earlier_current[s] = diff_current[s] != '0 && !diff_current[s][7];
-      earlier_next[s]    = diff_next[s] != '0 && !diff_next[s][7];
-      same_sector[s]     = word_start ? same_next[s] : same_current[s];
-      earlier_sector[s]  = word_start ? earlier_next[s] : earlier_current[s];
-      sector_after[s]    = slot[s].sector + 8'd1;
-      same_pair[s]       = slot[s].pair == next_position[11:1];
-      earlier_pair[s]    = slot[s].pair < next_position[11:1];
-      zero_pair[s]       = slot[s].pair == '0;
+      diff_sector[s]    = word_count - slot[s].sector;
+      same_sector[s]    = diff_sector[s] == '0;
+      earlier_sector[s] = diff_sector[s] != '0 && !diff_sector[s][7];
+      same_pair[s]      = slot[s].pair == next_position[11:1];
+      earlier_pair[s]   = slot[s].pair < next_position[11:1];
+      zero_pair[s]      = slot[s].pair == '0;
     end
   end
 
@@ -316,21 +349,16 @@
   end
 
   // Decide each entry
-  // Without a number only a position-0 entry at a found start is taken. It waits between
-  // sectors and in a sector whose number a link clear took, and every other entry is dropped.
-  // Between sectors the reader counts as past every position of the sector it left.
+  // An entry of the word's own sector is taken in that sector and dropped outside it, an
+  // earlier sector's is dropped, and a later sector's waits.
   always_comb begin
     for (int e = 0; e < 3; e++) begin
-      waits[e] = first_position[e] && (between || (sector_now && number_cleared));
       if (!word_read || !entry_valid[e]) begin
         entry_take[e] = 1'b0;
         entry_drop[e] = 1'b0;
-      end else if (numbered) begin
+      end else begin
         entry_take[e] = sector_now && same_sector[e/2] && same_position[e];
         entry_drop[e] = earlier_sector[e/2] || (same_sector[e/2] && (!sector_now || earlier_position[e]));
-      end else begin
-        entry_take[e] = sector_first && first_position[e];
-        entry_drop[e] = !(sector_first && first_position[e]) && !waits[e];
       end
     end
   end
@@ -350,8 +378,6 @@
   assign second_drop   = head_odd ? entry_drop[2] : entry_drop[1];
   assign first_bits    = head_odd ? slot[0].bits_odd : slot[0].bits_even;
   assign second_bits   = head_odd ? slot[1].bits_even : slot[0].bits_odd;
-  assign second_sector = head_odd ? slot[1].sector : slot[0].sector;
-  assign second_after  = head_odd ? sector_after[1] : sector_after[0];
 
   // Let the second follow a dropped first
   assign take       = first_take || (first_drop && second_take);
@@ -365,17 +391,6 @@
   assign bits              = (first_drop ? second_bits : first_bits) & {4{take}};
   assign prev_taken        = last_taken && sector_now && !word_start;
 
-  // Keep the reader state
-  // A link clear takes the number but leaves the reader in its sector, because the words
-  // go on and still count as skipped.
-  always_ff @(posedge clk_smp) begin
-    if (smp_reset || smp_link_clear || offset_write) begin
-      has_number <= 1'b0;
-    end else if (take && !numbered) begin
-      has_number <= 1'b1;
-    end
-  end
-
   always_ff @(posedge clk_smp) begin
     if (smp_reset || offset_write) begin
       in_run <= 1'b0;
@@ -384,26 +399,7 @@
     end
   end
 
-  // Mark a sector whose number a link clear took
-  // The clear lasts several cycles, so the mark is kept until the reader leaves the sector.
   always_ff @(posedge clk_smp) begin
-    if (smp_reset || offset_write) begin
-      number_cleared <= 1'b0;
-    end else if (word_read && !sector_now) begin
-      number_cleared <= 1'b0;
-    end else if (smp_link_clear && (numbered || take)) begin
-      number_cleared <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk_smp) begin
-    if (take && !numbered) begin
-      number      <= first_drop ? second_sector : slot[0].sector;
-      number_next <= first_drop ? second_after : sector_after[0];
-    end else if (numbered && sector_start_seen) begin
-      number      <= number_next;
-      number_next <= number_next + 8'd1;
-    end
     if (word_read) begin
       next_position <= word_start ? 12'd1 : next_position + 12'd1;
     end
--- a/rtl/tae_reset_ctrl.sv
+++ b/rtl/tae_reset_ctrl.sv
@@ -10,7 +10,8 @@
   output logic smp_link_hold,
   output logic dec_link_hold,
   output logic smp_link_clear,
-  output logic dec_link_clear
+  output logic dec_link_clear,
+  output logic smp_both_reset
 );
 
   typedef enum logic [1:0] {
@@ -177,5 +178,6 @@
   assign smp_reset      = smp_reset_q;
   assign smp_link_hold  = smp_own | dec_in_smp | request_seen | acknowledge;
   assign smp_link_clear = acknowledge;
+  assign smp_both_reset = smp_own & dec_in_smp;
 
 endmodule
