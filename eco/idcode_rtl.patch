--- a/rtl/boreray_kve.sv
+++ b/rtl/boreray_kve.sv
@@ -2,8 +2,8 @@
 module boreray_kve #(
   parameter int          IN_FLIGHT = 34,
   parameter logic [6:0]  RING_NODE_ID = 7'h01,
-  parameter logic [10:0] JEDEC_ID = 11'h000,
-  parameter logic [3:0]  VERSION = 4'h1
+  parameter logic [10:0] JEDEC_ID = 11'h2AA,
+  parameter logic [3:0]  VERSION = 4'h2
 ) (
   input  logic         clk,
   input  logic         rst_n,
