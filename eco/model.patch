--- a/model/tae_model_pkg.sv
+++ b/model/tae_model_pkg.sv
@@ -49,6 +49,8 @@
   localparam bit [15:0] RESET_STEP       = 16'h888A;
   localparam bit [15:0] RESET_STEP2      = 16'h0016;
   localparam bit [15:0] SWEEP_POWER      = 16'h0100;
+  localparam bit [15:0] REVISION         = 16'h0001;
+  localparam int        COUNT_LIMIT      = 'hFFFF;
 
   function automatic longint sat16(longint value);
     if (value > 32767)
@@ -66,6 +68,11 @@
     return longint'($signed(value));
   endfunction
 
+  // Count one status event; the counters stop at 0xFFFF
+  function automatic int count_up(int count);
+    return (count < COUNT_LIMIT) ? count + 1 : COUNT_LIMIT;
+  endfunction
+
   // Word read from the history, waiting for stage 2
   typedef struct {
     int        cycle;
@@ -337,6 +344,7 @@
       endcase
     endfunction
 
+    // A counter write clears the counter at the handshake, some cycles ahead of the block
     local function void write_register(bit [7:0] address, bit [15:0] value);
       case (address)
         8'h01: control = value[2:0];
@@ -344,6 +352,12 @@
         8'h03: align_written = value[3:0];
         8'h04: step_written = value;
         8'h05: step2_written = value[6:0];
+        8'h08: updates = 0;
+        8'h09: dropped_bits = 0;
+        8'h0A: skipped_words = 0;
+        8'h0B: parity_errors = 0;
+        8'h0C: exports = 0;
+        8'h0D: predictor_updates = 0;
         default: ;
       endcase
     endfunction
@@ -375,6 +389,7 @@
         'h0B: return 16'(parity_errors);
         'h0C: return 16'(exports);
         'h0D: return 16'(predictor_updates);
+        'h0E: return REVISION;
         default: return '0;
       endcase
     endfunction
@@ -468,7 +483,7 @@
           void'(bit_buffer.pop_front());
         end else if (action == ENTRY_DROP) begin
           void'(bit_buffer.pop_front());
-          dropped_bits++;
+          dropped_bits = count_up(dropped_bits);
         end
         if (action != ENTRY_DROP)
           break;
@@ -476,7 +491,7 @@
       if (start)
         entered_with_number = has_number;
       if (in_sector && !taken)
-        skipped_words++;
+        skipped_words = count_up(skipped_words);
 
       // shift the window
       for (int i = WINDOW_WORDS - 1; i > 0; i--) begin
@@ -600,7 +615,7 @@
         latest_state[p.ctx] = p.new_state;
         state_history[p.ctx].push_back(p.new_state);
         written[p.ctx] = 1'b1;
-        predictor_updates++;
+        predictor_updates = count_up(predictor_updates);
       end
       p = position_at(cycle - STAGE_WRITEBACK);
       if (p != null && p.predictor_update)
@@ -657,7 +672,7 @@
         ra[j] = sat16(ra[j] + p.delta_ra[j]);
         rb[j] = sat16(rb[j] + p.delta_rb[j]);
       end
-      updates++;
+      updates = count_up(updates);
     endfunction
 
     local function void emit_eqw();
@@ -768,7 +783,7 @@
         if (state_history[ctx][i] == state) begin
           for (int j = 0; j < i; j++)
             void'(state_history[ctx].pop_front());
-          exports++;
+          exports = count_up(exports);
           return 1'b1;
         end
       return 1'b0;
