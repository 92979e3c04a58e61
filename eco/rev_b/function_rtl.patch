--- a/rtl/kve_parser.sv
+++ b/rtl/kve_parser.sv
@@ -251,7 +251,7 @@
 
   // COUNTERS AND DRAIN
   assign entry_counted = stage1_valid;
-  assign entry_malformed = stage1_valid & malformed;
+  assign entry_malformed = stage1_valid & stage1_framing;
   assign busy = stage1_valid | entry_valid | entry_list | ~error_empty;
 
 endmodule
--- a/rtl/kve_ring_node.sv
+++ b/rtl/kve_ring_node.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] MISS_COUNT    = 8'h05;
   localparam logic [7:0] SCRATCH       = 8'h06;
 
-  localparam logic [31:0] BLOCK_ID_VALUE = 32'h4B560001;
+  localparam logic [31:0] BLOCK_ID_VALUE = 32'h4B560002;
 
   logic [7:0]   input_data;
   logic         input_frame;
