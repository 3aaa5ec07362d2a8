--- a/model/tae_model_pkg.sv
+++ b/model/tae_model_pkg.sv
@@ -50,7 +50,7 @@
   localparam bit [15:0] RESET_STEP       = 16'h888A;
   localparam bit [15:0] RESET_STEP2      = 16'h0016;
   localparam bit [15:0] SWEEP_POWER      = 16'h0100;
-  localparam bit [15:0] REVISION         = 16'h0004;
+  localparam bit [15:0] REVISION         = 16'h0005;
   localparam int        COUNT_LIMIT      = 'hFFFF;
 
   function automatic longint sat16(longint value);
@@ -145,11 +145,13 @@
     local bit [7:0]   port_count;
     local bit         port_gate_before;
     local bit         known;
-    local bit [7:0]   number_offset;
+    local bit         restarted;
+    local bit         overrun;
+    local bit [7:0]   last_number;
+    local int         behind;
     local bit         link_held;
     local int         held_words;
     local bit         dec_low;
-    local bit [7:0]   boundary;
     local bit [7:0]   stale_count;
     local bit         stale_watch;
 
@@ -189,8 +191,10 @@
       port_count = '0;
       port_gate_before = 1'b0;
       known = 1'b0;
-      number_offset = '0;
-      boundary = '0;
+      restarted = 1'b1;
+      overrun = 1'b0;
+      last_number = '0;
+      behind = 0;
       dec_low = 1'b0;
       reset_smp();
     endfunction
@@ -294,8 +298,8 @@
         link_held = 1'b1;
       else
         link_held = 1'b0;
-      if (link_held)
-        boundary = port_count;
+      if (!in_reset && !dec_low)
+        restarted = 1'b0;
       if (in_reset) begin
         stale_count = port_count;
         stale_watch = 1'b1;
@@ -305,9 +309,20 @@
       if (both_resets) begin
         port_count = '0;
         known = 1'b0;
-        number_offset = '0;
+        overrun = 1'b0;
+        restarted = 1'b1;
+        behind = 0;
+      end else if (restarted) begin
+        // after both resets no sector before their release is numbered
+        behind = 0;
+        if (gate && !port_gate_before)
+          port_count += 8'd1;
       end else if (gate && !port_gate_before) begin
         port_count += 8'd1;
+        if (behind < 65535)
+          behind += 1;
+        else
+          overrun = 1'b1;
       end
       port_gate_before = gate;
     endfunction
@@ -364,25 +379,29 @@
           end
         end
         KIND_SECTOR: begin
-          // give the start its sector's count, and check that the count can be
+          // place the start by its step from the last one and the sectors
+          // begun since, which a held link can make many. A number that lands
+          // far ahead, or falls back far below the count, makes the start the
+          // next sector.
+          byte step;
+          int number_age;
+          int age;
           bit [7:0] start_sector;
-          bit [7:0] start_age;
           bit [7:0] stale_age;
-          bit valid;
-          start_sector = known ? transfer.data - number_offset : boundary + 8'd1;
-          start_age = port_count - start_sector;
+          step = byte'(transfer.data - last_number);
+          number_age = behind - int'(step);
+          if (known && number_age >= -64 && !(step <= 0 && number_age >= 64))
+            age = number_age;
+          else
+            age = behind - 1;
+          start_sector = port_count - 8'(age);
           stale_age = stale_count - start_sector;
-          valid = start_age <= 8'd63 || start_age >= 8'd192;
-          receiver_has_sector = valid && !(stale_watch && stale_age <= 8'd127);
+          receiver_has_sector = !overrun && age < 64 && !(stale_watch && stale_age <= 8'd127);
           receiver_sector = start_sector;
           receiver_position = '0;
-          if (!valid) begin
-            known = 1'b0;
-            boundary = port_count;
-          end else if (!known) begin
-            known = 1'b1;
-            number_offset = transfer.data - start_sector;
-          end
+          last_number = transfer.data;
+          behind = age;
+          known = 1'b1;
         end
         KIND_HEADER: begin
           packet_open = 1'b1;
