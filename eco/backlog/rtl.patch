--- a/rtl/tae.sv
+++ b/rtl/tae.sv
@@ -46,6 +46,7 @@
   logic                dec_link_hold;
   logic                smp_link_clear;
   logic                smp_both_reset;
+  logic                smp_either_reset;
   logic                dec_link_clear;
 
   logic                window_enable;
@@ -61,6 +62,7 @@
   logic [47:0]         word_data;
   logic [7:0]          word_count;
   logic [7:0]          sector_count;
+  logic                sector_begin;
   logic                parity_error;
 
   logic                bits_take;
@@ -166,7 +168,8 @@
     .dec_link_hold  (dec_link_hold),
     .smp_link_clear (smp_link_clear),
     .dec_link_clear (dec_link_clear),
-    .smp_both_reset (smp_both_reset)
+    .smp_both_reset (smp_both_reset),
+    .smp_either_reset (smp_either_reset)
   );
 
   // Open the window branch while a word is in stages 1 to 4 or an update is remembered
@@ -223,6 +226,7 @@
     .word_data    (word_data),
     .word_count   (word_count),
     .sector_count (sector_count),
+    .sector_begin (sector_begin),
     .parity_error (parity_error)
   );
 
@@ -244,7 +248,9 @@
     .word_start        (word_start),
     .word_count        (word_count),
     .sector_count      (sector_count),
+    .sector_begin      (sector_begin),
     .numbering_clear   (smp_both_reset),
+    .either_reset      (smp_either_reset),
     .bits_take         (bits_take),
     .bits              (bits),
     .prev_taken        (prev_taken),
--- a/rtl/tae_config.sv
+++ b/rtl/tae_config.sv
@@ -51,7 +51,7 @@
   localparam logic [7:0] ADDRESS_PARITY_INJECT     = 8'h11;
 
   localparam logic [15:0] ID_VALUE       = 16'h7A00 + 16'(TAPS);
-  localparam logic [15:0] REVISION_VALUE = 16'h0004;
+  localparam logic [15:0] REVISION_VALUE = 16'h0005;
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/tae_history.sv
+++ b/rtl/tae_history.sv
@@ -22,6 +22,7 @@
   output logic [47:0] word_data,
   output logic [7:0]  word_count,
   output logic [7:0]  sector_count,
+  output logic        sector_begin,
   output logic        parity_error
 );
 
@@ -72,8 +73,9 @@
   // Count sector starts at the port
   // The count runs through a reset of either domain alone, since the reader takes each word's
   // sector number from it, and only both resets together clear it.
-  assign port_start = port_gate && !gate_before;
-  assign port_count = sector_count + {7'd0, port_start};
+  assign port_start   = port_gate && !gate_before;
+  assign port_count   = sector_count + {7'd0, port_start};
+  assign sector_begin = port_start;
 
   always_ff @(posedge clk) begin
     gate_before <= port_gate;
--- a/rtl/tae_link_rx.sv
+++ b/rtl/tae_link_rx.sv
@@ -19,7 +19,9 @@
   input  logic        word_start,
   input  logic [7:0]  word_count,
   input  logic [7:0]  sector_count,
+  input  logic        sector_begin,
   input  logic        numbering_clear,
+  input  logic        either_reset,
   output logic        bits_take,
   output logic [3:0]  bits,
   output logic        prev_taken,
@@ -81,12 +83,24 @@
   logic [7:0] link_sector;
   logic       link_start;
   logic [7:0] start_sector;
-  logic [7:0] start_age;
-  logic       start_valid;
+  logic signed [7:0] number_step;
+  logic signed [16:0] number_age;
+  logic signed [16:0] next_age;
+  logic       start_broken;
+  logic signed [16:0] start_age;
+  logic       start_old;
   logic       start_stale;
   logic       known;
-  logic [7:0] number_offset;
-  logic [7:0] boundary;
+  logic       restarted;
+  logic       overrun;
+  logic [7:0] last_number;
+  logic signed [16:0] behind;
+  logic       behind_full;
+  logic [3:0] write_count_seen;
+  logic [3:0] queue_used;
+  logic [3:0] starts_queued;
+  logic       clear_before;
+  logic       clear_begin;
   logic [7:0] stale_count;
   logic [7:0] stale_age;
   logic       stale_watch;
@@ -211,21 +225,29 @@
   assign link_start = pop && head[9:8] == TYPE_START;
 
   // Give each start its sector's count
-  // With the numbering known, the count is the start's number less the offset. Without it, the
-  // first start after the boundary belongs to the first sector counted after the boundary. A
-  // start 64 or more sectors from the present count, on either side, means the numbers broke
-  // their rules.
-  assign start_sector = known ? head[7:0] - number_offset : boundary + 8'd1;
-  assign start_age    = sector_count - start_sector;
-  assign start_valid  = start_age[7] == start_age[6];
+  // behind counts the sectors begun since the last start's sector, so a start's age below the
+  // present count stays exact however long a reset held the link. A start lies from the last one
+  // by the difference of their numbers, and the first start after both resets is the first
+  // sector after the boundary. A number that takes the start more than 64 sectors ahead of the
+  // count, or falls back to 64 or more below it, broke the rules, and that start is taken as the
+  // next sector.
+  assign number_step  = head[7:0] - last_number;
+  assign number_age   = behind - $signed({{9{number_step[7]}}, number_step});
+  assign next_age     = behind - 17'sd1;
+  assign start_broken = number_age < -17'sd64 || (number_step <= 8'sd0 && number_age >= 17'sd64);
+  assign start_age    = known && !start_broken ? number_age : next_age;
+  assign start_sector = sector_count - start_age[7:0];
+  assign start_old    = start_age >= 17'sd64;
   assign stale_age    = stale_count - start_sector;
   assign start_stale  = stale_watch && !stale_age[7];
 
+  // Drop a start that a reset held back
+  // A start 64 or more sectors old can't be paired, and its bits are dropped here as they come.
   always_ff @(posedge clk_smp) begin
     if (smp_reset || smp_link_clear) begin
       link_numbered <= 1'b0;
     end else if (link_start) begin
-      link_numbered <= start_valid && !start_stale;
+      link_numbered <= !overrun && !start_old && !start_stale;
     end
   end
 
@@ -240,23 +262,77 @@
 
   // Keep the numbering
   // It lasts through a reset of either domain alone and through OFFSET writes, and only both
-  // resets together clear it. Until it is learned, the boundary follows the count while the
-  // link is held.
+  // resets together clear it.
   always_ff @(posedge clk_smp) begin
     if (numbering_clear) begin
-      known         <= 1'b0;
-      number_offset <= '0;
-    end else if (link_start && !start_valid) begin
-      known         <= 1'b0;
-    end else if (link_start && !known) begin
-      known         <= 1'b1;
-      number_offset <= head[7:0] - start_sector;
+      known <= 1'b0;
+    end else if (link_start) begin
+      known <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_smp) begin
+    if (link_start) begin
+      last_number <= head[7:0];
+    end
+  end
+
+  // Count the starts that a clear takes
+  // Before the first start after both resets, the count behind moves past each start that a
+  // reset clears from the queue, so that the next start is placed after it. The clear comes a
+  // cycle after the request that follows the last push, so the write pointer has crossed.
+  assign write_count_seen[3] = write_gray_seen[3];
+  assign write_count_seen[2] = write_count_seen[3] ^ write_gray_seen[2];
+  assign write_count_seen[1] = write_count_seen[2] ^ write_gray_seen[1];
+  assign write_count_seen[0] = write_count_seen[1] ^ write_gray_seen[0];
+  assign queue_used          = write_count_seen - read_count;
+
+  always_comb begin
+    starts_queued = '0;
+    for (int i = 0; i < DEPTH; i++) begin
+      if (4'(i) < queue_used && storage[read_count[2:0] + 3'(i)][9:8] == TYPE_START) begin
+        starts_queued = starts_queued + 4'd1;
+      end
     end
   end
 
+  assign clear_begin = smp_link_clear && !clear_before;
+
   always_ff @(posedge clk_smp) begin
-    if (smp_link_hold || (link_start && !start_valid)) begin
-      boundary <= sector_count;
+    clear_before <= smp_link_clear;
+  end
+
+  // Count the sectors behind the last start
+  // After both resets the detector numbers no sector that starts before both are released, so
+  // the boundary follows the count until then. The count stops at its top, and from then on
+  // every start is dropped until both resets.
+  assign behind_full = behind == 17'sd65535;
+
+  always_ff @(posedge clk_smp) begin
+    if (numbering_clear) begin
+      restarted <= 1'b1;
+    end else if (!either_reset) begin
+      restarted <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_smp) begin
+    if (numbering_clear || restarted) begin
+      behind <= '0;
+    end else if (link_start) begin
+      behind <= start_age + $signed({16'd0, sector_begin});
+    end else if (clear_begin && !known) begin
+      behind <= behind - $signed({13'd0, starts_queued}) + $signed({16'd0, sector_begin});
+    end else if (sector_begin && !behind_full) begin
+      behind <= behind + 17'sd1;
+    end
+  end
+
+  always_ff @(posedge clk_smp) begin
+    if (numbering_clear) begin
+      overrun <= 1'b0;
+    end else if (sector_begin && behind_full) begin
+      overrun <= 1'b1;
     end
   end
 
--- a/rtl/tae_reset_ctrl.sv
+++ b/rtl/tae_reset_ctrl.sv
@@ -11,7 +11,8 @@
   output logic dec_link_hold,
   output logic smp_link_clear,
   output logic dec_link_clear,
-  output logic smp_both_reset
+  output logic smp_both_reset,
+  output logic smp_either_reset
 );
 
   typedef enum logic [1:0] {
@@ -179,5 +180,6 @@
   assign smp_link_hold  = smp_own | dec_in_smp | request_seen | acknowledge;
   assign smp_link_clear = acknowledge;
   assign smp_both_reset = smp_own & dec_in_smp;
+  assign smp_either_reset = smp_own | dec_in_smp;
 
 endmodule
