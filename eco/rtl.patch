--- a/rtl/tae_config.sv
+++ b/rtl/tae_config.sv
@@ -46,8 +46,10 @@
   localparam logic [7:0] ADDRESS_PARITY_ERRORS     = 8'h0B;
   localparam logic [7:0] ADDRESS_EXPORTS           = 8'h0C;
   localparam logic [7:0] ADDRESS_PREDICTOR_UPDATES = 8'h0D;
+  localparam logic [7:0] ADDRESS_REVISION          = 8'h0E;
 
-  localparam logic [15:0] ID_VALUE = 16'h7A00 + 16'(TAPS);
+  localparam logic [15:0] ID_VALUE       = 16'h7A00 + 16'(TAPS);
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -145,6 +147,18 @@
   assign offset = {offset_high, 1'b1};
 
   // Count status events
+  // A write clears a counter, but the events of that cycle still count, so none is lost.
+  // The sum has a carry bit, and a carry holds the counter at all ones.
+  function automatic logic [15:0] counted(
+    input logic [15:0] count,
+    input logic [1:0]  events,
+    input logic        clear
+  );
+    logic [16:0] sum;
+    sum = {1'b0, clear ? 16'd0 : count} + {15'd0, events};
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
   always_ff @(posedge clk) begin
     if (reset) begin
       updates           <= '0;
@@ -154,12 +168,12 @@
       exports           <= '0;
       predictor_updates <= '0;
     end else begin
-      updates           <= updates + {15'd0, inc_updates};
-      dropped_bits      <= dropped_bits + {14'd0, inc_dropped};
-      skipped_words     <= skipped_words + {15'd0, inc_skipped};
-      parity_errors     <= parity_errors + {15'd0, inc_parity};
-      exports           <= exports + {15'd0, inc_exports};
-      predictor_updates <= predictor_updates + {15'd0, inc_predictor_updates};
+      updates           <= counted(updates, {1'b0, inc_updates}, write_done && address == ADDRESS_UPDATES);
+      dropped_bits      <= counted(dropped_bits, inc_dropped, write_done && address == ADDRESS_DROPPED_BITS);
+      skipped_words     <= counted(skipped_words, {1'b0, inc_skipped}, write_done && address == ADDRESS_SKIPPED_WORDS);
+      parity_errors     <= counted(parity_errors, {1'b0, inc_parity}, write_done && address == ADDRESS_PARITY_ERRORS);
+      exports           <= counted(exports, {1'b0, inc_exports}, write_done && address == ADDRESS_EXPORTS);
+      predictor_updates <= counted(predictor_updates, {1'b0, inc_predictor_updates}, write_done && address == ADDRESS_PREDICTOR_UPDATES);
     end
   end
 
@@ -178,6 +192,7 @@
       ADDRESS_PARITY_ERRORS:     read_value = parity_errors;
       ADDRESS_EXPORTS:           read_value = exports;
       ADDRESS_PREDICTOR_UPDATES: read_value = predictor_updates;
+      ADDRESS_REVISION:          read_value = REVISION_VALUE;
       default:                   read_value = '0;
     endcase
   end
