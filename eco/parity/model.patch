--- a/model/tae_model_pkg.sv
+++ b/model/tae_model_pkg.sv
@@ -49,7 +49,7 @@
   localparam bit [15:0] RESET_STEP       = 16'h888A;
   localparam bit [15:0] RESET_STEP2      = 16'h0016;
   localparam bit [15:0] SWEEP_POWER      = 16'h0100;
-  localparam bit [15:0] REVISION         = 16'h0002;
+  localparam bit [15:0] REVISION         = 16'h0003;
   localparam int        COUNT_LIMIT      = 'hFFFF;
 
   function automatic longint sat16(longint value);
@@ -79,6 +79,7 @@
     bit [47:0] data;
     bit        valid;
     bit        gate;
+    bit        parity_bad;
     bit        consecutive;
     bit        stale;
   } read_t;
@@ -109,12 +110,13 @@
     pc_word_t  answer_queue[$];
     int updates, predictor_updates, dropped_bits, skipped_words;
     int parity_errors, exports;
+    bit parity_inject;
 
     local int tap_count;
     local int eqw_words;
 
     // history store
-    local bit [49:0] history[HISTORY_WORDS];
+    local bit [50:0] history[HISTORY_WORDS];
     local int        write_pointer;
     local int        cycle;
 
@@ -222,6 +224,7 @@
       skipped_words = 0;
       parity_errors = 0;
       exports = 0;
+      parity_inject = 1'b0;
 
       // reset the taps
       foreach (fa[k]) begin
@@ -358,6 +361,7 @@
         8'h0B: parity_errors = 0;
         8'h0C: exports = 0;
         8'h0D: predictor_updates = 0;
+        8'h11: parity_inject = value[0];
         default: ;
       endcase
     endfunction
@@ -390,6 +394,7 @@
         'h0C: return 16'(exports);
         'h0D: return 16'(predictor_updates);
         'h0E: return REVISION;
+        'h11: return {15'd0, parity_inject};
         default: return '0;
       endcase
     endfunction
@@ -397,8 +402,8 @@
     // One clk_smp cycle
 
     function void store_word(bit [47:0] data, bit valid, bit gate);
-      // write the history
-      history[write_pointer] = {gate, valid, data};
+      // write the history, with wrong parity while injection is on
+      history[write_pointer] = {parity_inject, gate, valid, data};
 
       // finish stage 2 of the word read two cycles ago
       if (reads.size() > 0 && reads[0].cycle == cycle - STAGE_ACCEPT)
@@ -427,7 +432,8 @@
       read.consecutive = read_last_cycle && !offset_moved;
       read.stale = 1'b0;
       read.data = history[address][47:0];
-      read.valid = history[address][48];
+      read.parity_bad = history[address][50];
+      read.valid = history[address][48] && !read.parity_bad;
       read.gate = history[address][49];
       reads.push_back(read);
       read_last_cycle = 1'b1;
@@ -450,6 +456,10 @@
       bit window_ok;
       bit tap_update;
 
+      // count a parity mismatch, also in a word read at an old OFFSET
+      if (read.parity_bad)
+        parity_errors = count_up(parity_errors);
+
       // find the sector start on the word side
       start = !read.stale && read.gate && read.consecutive && !previous_gate;
       previous_gate = read.gate;
