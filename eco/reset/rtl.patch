--- a/rtl/tae_config.sv
+++ b/rtl/tae_config.sv
@@ -49,7 +49,7 @@
   localparam logic [7:0] ADDRESS_REVISION          = 8'h0E;
 
   localparam logic [15:0] ID_VALUE       = 16'h7A00 + 16'(TAPS);
-  localparam logic [15:0] REVISION_VALUE = 16'h0001;
+  localparam logic [15:0] REVISION_VALUE = 16'h0002;
 
   typedef enum logic [2:0] {
     IDLE,
--- a/rtl/tae_reset_ctrl.sv
+++ b/rtl/tae_reset_ctrl.sv
@@ -20,6 +20,8 @@
     RELEASE = 2'b10
   } phase_t;
 
+  localparam int OWN_CYCLES = 12;
+
   logic   dec_own;
   logic   smp_in_dec;
   logic   closing_seen;
@@ -38,6 +40,7 @@
   logic   reopening;
   logic   smp_reset_q;
   logic   dec_reset_q;
+  logic [OWN_CYCLES-1:0] own_held;
 
   // Synchronize each raw reset into both clocks
   tae_reset_sync u_dec_own (
@@ -127,11 +130,11 @@
   end
 
   // Answer closing from the edge that closes the ports
-  // The raw rst_smp_n seen here answers early, which saves the trip through closing. While
-  // clk_smp waits to see closed low after closing fell, only closing can raise closed, so
-  // that low is held until clk_smp has seen it, whatever the ratio of the clocks.
+  // The raw rst_smp_n seen here answers early, which saves the trip through closing. closed is
+  // withdrawn while reopening is seen, even if closing has risen again, so clk_smp sees it low
+  // before any answer to a new assertion, whatever the ratio of the clocks.
   always_ff @(posedge clk_dec) begin
-    closed <= closing_seen | (smp_in_dec & !reopening_seen);
+    closed <= !reopening_seen & (closing_seen | smp_in_dec);
   end
 
   assign dec_reset      = dec_reset_q;
@@ -145,16 +148,30 @@
     acknowledge <= request_seen;
   end
 
+  // Count the cycles with smp_own held
+  always_ff @(posedge clk_smp) begin
+    if (smp_own) begin
+      own_held <= {own_held[OWN_CYCLES-2:0], 1'b1};
+    end else begin
+      own_held <= '0;
+    end
+  end
+
   // Reset clk_smp behind closed ports
   // After closing falls it may rise again only once closed has been seen low, so the closed
   // that resets this domain answers this reset and not the one before. clk_dec keeps the
   // ports shut while it sees closing. With the other reset seen too, closing is raised at
   // once, since clk_dec closes the ports for its own reset within three of its edges; that
   // also settles the power-up.
+  // smp_reset waits for reopening to end, since closed_seen is stale until then, and holds
+  // until smp_own falls. reopening also ends OWN_CYCLES cycles into an assertion. Its loop
+  // through closed only clears once one of them is known, so from power-up the count is what
+  // makes it known. The count outlasts the slowest withdrawal of closed, and never stops
+  // reopening from being set on the release that follows a long assertion.
   always_ff @(posedge clk_smp) begin
     closing     <= smp_own & (closing | !reopening | dec_in_smp);
-    reopening   <= (closing & !smp_own) | (reopening & closed_seen);
-    smp_reset_q <= smp_own & closing & closed_seen;
+    reopening   <= (closing & !smp_own) | (reopening & closed_seen & !own_held[OWN_CYCLES-1]);
+    smp_reset_q <= smp_own & (smp_reset_q | (closing & closed_seen & !reopening));
   end
 
   assign smp_reset      = smp_reset_q;
