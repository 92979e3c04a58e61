--- a/tb/kve_env.sv
+++ b/tb/kve_env.sv
@@ -17,7 +17,7 @@
   localparam bit [7:0] REG_MISS_COUNT = 8'h05;
   localparam bit [7:0] REG_SCRATCH = 8'h06;
   localparam bit [31:0] BLOCK_ID = 32'h4B56_0001;
-  localparam bit [31:0] IDCODE = {4'h1, 16'h4B56, 11'h000, 1'b1};
+  localparam bit [31:0] IDCODE = {4'h2, 16'h4B56, 11'h2AA, 1'b1};
   localparam real RING_PERIOD_NS = 4.0;
   localparam real TCK_PERIOD_NS = 20.0;
   localparam int RING_RESET_CYCLES = 25;
--- a/tb/kve_tap.sv
+++ b/tb/kve_tap.sv
@@ -27,9 +27,9 @@
   localparam bit [3:0] IR_SCAN_CFG = 4'hA;
   localparam bit [3:0] IR_BYPASS = 4'hF;
 
-  localparam bit [3:0] IDCODE_VERSION = 4'h1;
+  localparam bit [3:0] IDCODE_VERSION = 4'h2;
   localparam bit [15:0] IDCODE_PART = 16'h4B56;
-  localparam bit [10:0] IDCODE_MANUFACTURER = 11'h000;
+  localparam bit [10:0] IDCODE_MANUFACTURER = 11'h2AA;
   localparam bit [31:0] STATUS_DRAINING = 32'h1;
   localparam bit [31:0] STATUS_RUNNING = 32'h2;
   localparam bit [31:0] STATUS_DONE = 32'h4;
