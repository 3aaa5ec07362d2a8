--- a/rtl/tae.sv
+++ b/rtl/tae.sv
@@ -73,6 +73,7 @@
   logic [2:0]          control;
   logic [9:0]          offset;
   logic                offset_write;
+  logic                parity_inject;
   logic [3:0]          align;
   logic [15:0]         step;
   logic [6:0]          step2;
@@ -207,6 +208,7 @@
     .smp_gate     (smp_gate),
     .offset       (offset),
     .offset_write (offset_write),
+    .parity_inject (parity_inject),
     .read_access  (read_access),
     .word_read    (word_read),
     .word_gate    (word_gate),
@@ -264,6 +266,7 @@
     .control               (control),
     .offset                (offset),
     .offset_write          (offset_write),
+    .parity_inject         (parity_inject),
     .align                 (align),
     .step                  (step),
     .step2                 (step2),
--- a/rtl/tae_config.sv
+++ b/rtl/tae_config.sv
@@ -15,6 +15,7 @@
   output logic [2:0]  control,
   output logic [9:0]  offset,
   output logic        offset_write,
+  output logic        parity_inject,
   output logic [3:0]  align,
   output logic [15:0] step,
   output logic [6:0]  step2,
@@ -47,9 +48,10 @@
   localparam logic [7:0] ADDRESS_EXPORTS           = 8'h0C;
   localparam logic [7:0] ADDRESS_PREDICTOR_UPDATES = 8'h0D;
   localparam logic [7:0] ADDRESS_REVISION          = 8'h0E;
+  localparam logic [7:0] ADDRESS_PARITY_INJECT     = 8'h11;
 
   localparam logic [15:0] ID_VALUE       = 16'h7A00 + 16'(TAPS);
-  localparam logic [15:0] REVISION_VALUE = 16'h0002;
+  localparam logic [15:0] REVISION_VALUE = 16'h0003;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -120,19 +122,21 @@
   // Write registers on the last byte of a packet
   always_ff @(posedge clk) begin
     if (reset) begin
-      control     <= 3'h7;
-      offset_high <= 9'(401 >> 1);
-      align       <= 4'h0;
-      step        <= 16'h888A;
-      step2       <= 7'h16;
+      control       <= 3'h7;
+      offset_high   <= 9'(401 >> 1);
+      align         <= 4'h0;
+      step          <= 16'h888A;
+      step2         <= 7'h16;
+      parity_inject <= 1'b0;
     end else if (write_done) begin
       case (address)
-        ADDRESS_CONTROL:    control     <= write_value[2:0];
-        ADDRESS_OFFSET:     offset_high <= write_value[9:1];
-        ADDRESS_ALIGN:      align       <= write_value[3:0];
-        ADDRESS_STEP:       step        <= write_value;
-        ADDRESS_STEP2:      step2       <= write_value[6:0];
-        default:            ;
+        ADDRESS_CONTROL:       control       <= write_value[2:0];
+        ADDRESS_OFFSET:        offset_high   <= write_value[9:1];
+        ADDRESS_ALIGN:         align         <= write_value[3:0];
+        ADDRESS_STEP:          step          <= write_value;
+        ADDRESS_STEP2:         step2         <= write_value[6:0];
+        ADDRESS_PARITY_INJECT: parity_inject <= write_value[0];
+        default:               ;
       endcase
     end
   end
@@ -204,6 +208,7 @@
       ADDRESS_PARITY_ERRORS:     read_value = parity_errors;
       ADDRESS_EXPORTS:           read_value = exports;
       ADDRESS_PREDICTOR_UPDATES: read_value = predictor_updates;
+      ADDRESS_PARITY_INJECT:     read_value = {15'd0, parity_inject};
       default:                   read_value = '0;
     endcase
   end
--- a/rtl/tae_history.sv
+++ b/rtl/tae_history.sv
@@ -10,6 +10,7 @@
 
   input  logic [9:0]  offset,
   input  logic        offset_write,
+  input  logic        parity_inject,
 
   output logic        read_access,
   output logic        word_read,
@@ -61,7 +62,8 @@
     store <= !reset;
   end
 
-  assign write_word = {6'd0, port_parity, port_gate, port_valid, port_data};
+  // Store sample A0 with wrong parity while injection is on
+  assign write_word = {6'd0, port_parity[7:1], port_parity[0] ^ parity_inject, port_gate, port_valid, port_data};
 
   // Advance the write pointer on every stored word
   always_ff @(posedge clk) begin
