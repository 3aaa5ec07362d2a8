--- a/tb/tae_tb.sv
+++ b/tb/tae_tb.sv
@@ -103,9 +103,12 @@
   tae_tb_eqw_monitor eqw_monitor (
     .clk_smp   (clk_smp),
     .rst_smp_n (rst_smp_n),
+    .rst_dec_n (rst_dec_n),
     .eqw_data  (eqw_data),
     .eqw_addr  (eqw_addr),
-    .eqw_valid (eqw_valid)
+    .eqw_valid (eqw_valid),
+    .vb_ready  (vb_ready),
+    .pc_valid  (pc_valid)
   );
 
   tae_tb_port_checks port_checks (
@@ -872,6 +875,109 @@
     check_counters("after the resets", -1, -1, -1, -1, 1'b0);
   endtask
 
+  // Queue gate-low words, then a gated run that falls in a reset window and must not be stored
+  function automatic void queue_unstored_run(int lead, int tail);
+    void'(queue_gap(lead));
+    for (int i = 0; i < 12; i++) begin
+      void'(front_end.add_word({draw(), draw()}, 1'b1, 1'b1));
+      valid_history.push_back(1'b1);
+    end
+    void'(queue_gap(tail));
+  endfunction
+
+  // dec_lag of rst_dec_n falling 10 cycles into the first assertion
+  localparam int ACROSS_RELEASE = 1000;
+
+  // Pulse rst_smp_n and assert it again gap clk_smp cycles after its release, a fraction of a cycle
+  // past the edge. rst_dec_n falls dec_lag cycles after the second fall and is held for its own
+  // minimum length.
+  task automatic reset_twice(int gap, int dec_lag, real fraction);
+    clocks.assert_smp();
+    queue_unstored_run(10, 8);
+    fork
+      begin
+        clocks.release_smp_after(MIN_RESET_CYCLES);
+        clocks.smp_cycles(gap);
+        #(smp_period_ns * fraction);
+        clocks.assert_smp();
+        queue_unstored_run(16, 60);
+        clocks.release_smp_after(MIN_RESET_CYCLES);
+      end
+      begin
+        if (dec_lag == ACROSS_RELEASE)
+          clocks.smp_cycles(10);
+        else begin
+          clocks.smp_cycles(MIN_RESET_CYCLES + gap + dec_lag);
+          #(smp_period_ns * fraction);
+        end
+        clocks.assert_dec();
+        clocks.release_dec_after(MIN_RESET_CYCLES);
+      end
+    join
+  endtask
+
+  // rst_smp_n asserted again 1 to 5 cycles after its release, with rst_dec_n across the release or
+  // falling 2 cycles before, with, or 1 or 3 cycles after the second fall. Each first fall comes in
+  // mid-sector with bits and exports moving, and a sector after the resets must pair and adapt.
+  task automatic run_reassert();
+    int dec_lags[$];
+    real fractions[$];
+    int rounds;
+    int checked;
+    int interrupted;
+    sector_plan_t plan;
+    int reset_addresses[7];
+    bit [15:0] reset_values[7];
+
+    detector.latency = 340;
+    detector.stall_pct = 10;
+    pc_receiver.ready_pct = 80;
+    start_run();
+    eqw_monitor.check_window = 1'b1;
+
+    // Move STEP2 off its reset value, which the first reset must restore
+    write(REG_STEP2, 16'h0025);
+
+    dec_lags = '{ACROSS_RELEASE, -2, 0, 1, 3};
+    fractions = '{0.05, 0.33, 0.6, 0.95};
+    rounds = 0;
+    void'(queue_gap(40));
+    for (int gap = 1; gap <= 5; gap++)
+      foreach (dec_lags[i]) begin
+        // Queue a sector to check, then one that the resets cut
+        checked = queue_sector(plain_sector(100));
+        void'(queue_gap(10));
+        plan = plain_sector(200);
+        plan.check_counts = 1'b0;
+        interrupted = queue_sector(plan);
+        void'(queue_gap(40));
+        check_sector(checked);
+
+        // Reset in mid-sector
+        wait_reader_past(sectors[interrupted].first_tag + 100);
+        note($sformatf("rst_smp_n asserted in mid-sector and again at k = %0d, rst_dec_n %s", gap,
+                       (dec_lags[i] == ACROSS_RELEASE) ? "across the release"
+                       : (dec_lags[i] == 0) ? "falling with it"
+                       : $sformatf("falling %0d cycle%s %s it", (dec_lags[i] < 0) ? -dec_lags[i] : dec_lags[i],
+                                   (dec_lags[i] == 1 || dec_lags[i] == -1) ? "" : "s",
+                                   (dec_lags[i] < 0) ? "before" : "after")));
+        reset_twice(gap, dec_lags[i], fractions[rounds % fractions.size()]);
+        rounds++;
+      end
+    note($sformatf("%0d rounds done", rounds));
+
+    // Traffic and register values after the last reset
+    checked = queue_sector(plain_sector(200));
+    void'(queue_gap(40));
+    check_sector(checked);
+    flush_and_check_contexts();
+    check_counters("after the resets", -1, -1, -1, -1, 1'b1);
+    reset_addresses = '{REG_ID, REG_CONTROL, REG_OFFSET, REG_ALIGN, REG_STEP, REG_STEP2, REG_REVISION};
+    reset_values = '{16'h7A00 + TAPS, 16'h0007, 16'(RESET_OFFSET), 16'h0000, 16'h888A, 16'h0016, REVISION_VALUE};
+    foreach (reset_addresses[i])
+      expect_register(reset_addresses[i], reset_values[i], "reset value after the resets");
+  endtask
+
   // Gaps in smp_valid inside and between sectors
   task automatic run_gaps();
     int indices[$];
@@ -1474,7 +1580,7 @@
 
     // Reset values, and zero for unlisted addresses
     reset_values = '{16'h7A00 + TAPS, 16'h0007, 16'd401, 16'h0000, 16'h888A, 16'h0016, 16'h0000, 16'h0000,
-                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0001, 16'h0000};
+                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, REVISION_VALUE, 16'h0000};
     for (int address = 0; address < 16; address++)
       expect_register(address, reset_values[address], "reset value");
     expect_register(8'h10, 16'h0000, "unlisted address");
@@ -1513,7 +1619,7 @@
     write(8'h06, 16'h0230);
     write(8'h42, 16'hFFFF);
     expect_register(REG_ID, 16'h7A00 + TAPS, "ID after a write");
-    expect_register(REG_REVISION, 16'h0001, "REVISION after a write");
+    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
     expect_register(8'h07, 16'h0000, "unlisted address after a write");
     expect_register(8'h06, 16'h0000, "unlisted address after a write");
     note("writes read back");
@@ -1652,7 +1758,7 @@
     foreach (addresses[i])
       write(addresses[i], 16'hFFFF ^ 16'(i));
     foreach (addresses[i]) begin
-      expected = (addresses[i] == REG_ID) ? 16'h7A00 + TAPS : (addresses[i] == REG_REVISION) ? 16'h0001 : 16'h0000;
+      expected = (addresses[i] == REG_ID) ? 16'h7A00 + TAPS : (addresses[i] == REG_REVISION) ? REVISION_VALUE : 16'h0000;
       expect_register(addresses[i], expected, "read-only or unlisted address after a write");
     end
     check_counters("after writes to read-only and unlisted addresses", -1, -1, 0, 0, 1'b1);
@@ -2002,6 +2108,7 @@
       "reset_smp": run_reset_smp();
       "reset_dec": run_reset_dec();
       "resets": run_resets();
+      "reassert": run_reassert();
       "gaps": run_gaps();
       "pairing": run_pairing();
       "stale": run_stale();
--- a/tb/tae_tb_eqw_monitor.sv
+++ b/tb/tae_tb_eqw_monitor.sv
@@ -3,9 +3,12 @@
 module tae_tb_eqw_monitor (
   input logic        clk_smp,
   input logic        rst_smp_n,
+  input logic        rst_dec_n,
   input logic [63:0] eqw_data,
   input logic [4:0]  eqw_addr,
-  input logic        eqw_valid
+  input logic        eqw_valid,
+  input logic        vb_ready,
+  input logic        pc_valid
 );
   timeunit 1ns;
   timeprecision 1ps;
@@ -34,6 +37,19 @@
   logic [4:0]  eqw_addr_sampled;
   logic [63:0] eqw_data_sampled;
 
+  // Reset window, in clk_smp edges
+  bit         check_window;
+  int         released_edges;
+  int         reset_edges;
+  int         reopen_gap;
+  int         dec_edge;
+  int         window_edge;
+  int         cleared_edge;
+  int         last_write_edge;
+  bit         port_live;
+  realtime    previous_edge_time;
+  realtime    closed_time;
+
   initial begin
     writes = 0;
     writes_since_reset = 0;
@@ -46,6 +62,12 @@
     epoch = 0;
     held_addr = '0;
     held_data = '0;
+    check_window = 1'b0;
+    released_edges = 0;
+    reset_edges = 0;
+    port_live = 1'b0;
+    previous_edge_time = 0.0;
+    closed_time = -1.0;
   end
 
   // Sample the outputs just ahead of each clk_smp edge
@@ -141,6 +163,68 @@
     end
   end
 
+  // Latest edge for the clk_smp registers to be reset, counted from the fall of rst_smp_n, for a
+  // fall gap cycles after the release before and rst_dec_n falling after edge dec_after (-1 for
+  // none). c is the number of clk_smp edges that can fall within three clk_dec cycles.
+  function automatic int latest_reset_edge(int gap, int dec_after);
+    int c;
+    int latest;
+    c = int'($ceil(3.0 * dec_period_ns / smp_period_ns));
+    latest = (gap <= c + 3) ? 2 * c + 8 - gap : c + 4;
+    if (dec_after >= 0 && dec_after + c + 6 < latest)
+      latest = dec_after + c + 6;
+    return latest;
+  endfunction
+
+  // Time the east ports last closed, -1 while either is open
+  always @(vb_ready or pc_valid)
+    closed_time = (vb_ready === 1'b0 && pc_valid === 1'b0) ? $realtime : -1.0;
+
+  // Hold the eqw port to the reset window of each rst_smp_n assertion
+  always @(posedge clk_smp) begin
+    bit port_clear;
+    port_clear = eqw_valid_sampled === 1'b0 && eqw_addr_sampled === '0 && eqw_data_sampled === '0;
+    if (rst_smp_n === 1'b1) begin
+      if (check_window && reset_edges > 0)
+        note($sformatf("rst_smp_n released: k = %0d, rst_dec_n %s, reset due by edge %0d, eqw port %s, last eqw write %s",
+                       reopen_gap, (dec_edge < 0) ? "high" : $sformatf("low from edge %0d", dec_edge), window_edge,
+                       (cleared_edge < 0) ? "already clear" : $sformatf("cleared on edge %0d", cleared_edge),
+                       (last_write_edge == 0) ? "none" : $sformatf("on edge %0d", last_write_edge)));
+      reset_edges = 0;
+      released_edges++;
+    end
+    else begin
+      reset_edges++;
+      if (reset_edges == 1) begin
+        reopen_gap = released_edges;
+        released_edges = 0;
+        dec_edge = (rst_dec_n !== 1'b1) ? 0 : -1;
+        cleared_edge = -1;
+        last_write_edge = 0;
+      end
+      else if (dec_edge < 0 && rst_dec_n !== 1'b1)
+        dec_edge = reset_edges - 1;
+      window_edge = latest_reset_edge(reopen_gap, dec_edge);
+      if (eqw_valid_sampled === 1'b1)
+        last_write_edge = reset_edges;
+
+      // The port shows the reset one edge after the registers took it. vb_ready and pc_valid must
+      // be low by then.
+      if (cleared_edge < 0 && port_live && port_clear && reset_edges >= 2) begin
+        cleared_edge = reset_edges - 1;
+        if (check_window && !(closed_time >= 0.0 && closed_time < previous_edge_time))
+          fail($sformatf("clk_smp registers reset on edge %0d of rst_smp_n at %0.3f ns, %s", cleared_edge, previous_edge_time,
+                         (closed_time < 0.0) ? "with vb_ready or pc_valid still high"
+                                             : $sformatf("before vb_ready and pc_valid fell at %0.3f ns", closed_time)));
+      end
+      if (check_window && reset_edges > window_edge && !port_clear)
+        fail($sformatf("eqw_valid %b addr %0d data 0x%016x after edge %0d of rst_smp_n, but the clk_smp registers must be reset by edge %0d",
+                       eqw_valid_sampled, eqw_addr_sampled, eqw_data_sampled, reset_edges - 1, window_edge));
+    end
+    port_live = !port_clear;
+    previous_edge_time = $realtime;
+  end
+
   // Writes seen in a window of cycles
   function automatic int writes_between(longint first, longint last);
     int count;
--- a/tb/tae_tb_pkg.sv
+++ b/tb/tae_tb_pkg.sv
@@ -27,6 +27,7 @@
   localparam int REG_EXPORTS = 8'h0C;
   localparam int REG_PREDICTOR_UPDATES = 8'h0D;
   localparam int REG_REVISION = 8'h0E;
+  localparam bit [15:0] REVISION_VALUE = 16'h0002;
 
   // vb_type values
   localparam bit [1:0] KIND_BITS = 2'd0;
