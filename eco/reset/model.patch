--- a/model/tae_model_pkg.sv
+++ b/model/tae_model_pkg.sv
@@ -49,7 +49,7 @@
   localparam bit [15:0] RESET_STEP       = 16'h888A;
   localparam bit [15:0] RESET_STEP2      = 16'h0016;
   localparam bit [15:0] SWEEP_POWER      = 16'h0100;
-  localparam bit [15:0] REVISION         = 16'h0001;
+  localparam bit [15:0] REVISION         = 16'h0002;
   localparam int        COUNT_LIMIT      = 'hFFFF;
 
   function automatic longint sat16(longint value);
