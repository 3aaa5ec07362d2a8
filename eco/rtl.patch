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
@@ -67,6 +69,7 @@
   logic        read_pending;
   logic [15:0] write_value;
   logic [15:0] read_value;
+  logic [15:0] revision;
 
   logic [8:0]  offset_high;
   logic [15:0] updates;
@@ -145,6 +148,23 @@
   assign offset = {offset_high, 1'b1};
 
   // Count status events
+  // A write clears a counter, but the events of that cycle still count, so none is lost. A sum
+  // below the old count has wrapped, and the counter then stays at all ones.
+  function automatic logic [15:0] counted(
+    input logic [15:0] count,
+    input logic [15:0] sum,
+    input logic [1:0]  events,
+    input logic        clear
+  );
+    if (clear) begin
+      return {14'd0, events};
+    end
+    if (sum < count) begin
+      return 16'hFFFF;
+    end
+    return sum;
+  endfunction
+
   always_ff @(posedge clk) begin
     if (reset) begin
       updates           <= '0;
@@ -154,12 +174,18 @@
       exports           <= '0;
       predictor_updates <= '0;
     end else begin
-      updates           <= updates + {15'd0, inc_updates};
-      dropped_bits      <= dropped_bits + {14'd0, inc_dropped};
-      skipped_words     <= skipped_words + {15'd0, inc_skipped};
-      parity_errors     <= parity_errors + {15'd0, inc_parity};
-      exports           <= exports + {15'd0, inc_exports};
-      predictor_updates <= predictor_updates + {15'd0, inc_predictor_updates};
+      updates           <= counted(updates, updates + {15'd0, inc_updates}, {1'b0, inc_updates},
+                                   write_done && address == ADDRESS_UPDATES);
+      dropped_bits      <= counted(dropped_bits, dropped_bits + {14'd0, inc_dropped}, inc_dropped,
+                                   write_done && address == ADDRESS_DROPPED_BITS);
+      skipped_words     <= counted(skipped_words, skipped_words + {15'd0, inc_skipped}, {1'b0, inc_skipped},
+                                   write_done && address == ADDRESS_SKIPPED_WORDS);
+      parity_errors     <= counted(parity_errors, parity_errors + {15'd0, inc_parity}, {1'b0, inc_parity},
+                                   write_done && address == ADDRESS_PARITY_ERRORS);
+      exports           <= counted(exports, exports + {15'd0, inc_exports}, {1'b0, inc_exports},
+                                   write_done && address == ADDRESS_EXPORTS);
+      predictor_updates <= counted(predictor_updates, predictor_updates + {15'd0, inc_predictor_updates},
+                                   {1'b0, inc_predictor_updates}, write_done && address == ADDRESS_PREDICTOR_UPDATES);
     end
   end
 
@@ -182,6 +208,9 @@
     endcase
   end
 
+  // Add REVISION beside the multiplexer, whose default is 0 at its address
+  assign revision = address == ADDRESS_REVISION ? REVISION_VALUE : 16'd0;
+
   // Answer a read one cycle after its address byte
   // The register value is picked from the stored address, which keeps the queue head out of
   // the read multiplexer. Bytes wait for that cycle and while the answer is not taken.
@@ -201,7 +230,7 @@
 
   always_ff @(posedge clk) begin
     if (read_pending) begin
-      answer_data <= {2'b01, 38'd0, address, read_value};
+      answer_data <= {2'b01, 38'd0, address, read_value | revision};
     end
   end
 
