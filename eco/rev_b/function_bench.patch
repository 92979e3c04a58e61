--- a/tb/kve_env.sv
+++ b/tb/kve_env.sv
@@ -16,7 +16,7 @@
   localparam bit [7:0] REG_HIT_COUNT = 8'h04;
   localparam bit [7:0] REG_MISS_COUNT = 8'h05;
   localparam bit [7:0] REG_SCRATCH = 8'h06;
-  localparam bit [31:0] BLOCK_ID = 32'h4B56_0001;
+  localparam bit [31:0] BLOCK_ID = 32'h4B56_0002;
   localparam bit [31:0] IDCODE = {4'h1, 16'h4B56, 11'h000, 1'b1};
   localparam real RING_PERIOD_NS = 4.0;
   localparam real TCK_PERIOD_NS = 20.0;
@@ -1611,21 +1611,22 @@
           check_error_register(2'b10, "after a framing error");
         end
       end
+      check_error_register(2'b10, "after framing errors");
       foreach (bad_opcodes[i]) begin
         malformed_followup(raw_entry(bad_opcodes[i], $urandom_range(0, 20), random_key()));
         if (i == 0) begin
-          check_error_register(2'b10, "after an unknown opcode");
+          check_error_register(2'b00, "after an unknown opcode");
         end
       end
       foreach (opcodes[o]) begin
         foreach (bad_lengths[i]) begin
           malformed_followup(raw_entry(opcodes[o], bad_lengths[i], random_key()));
           if (o == 0 && i == 0) begin
-            check_error_register(2'b10, "after a key length of 0");
+            check_error_register(2'b00, "after a key length of 0");
           end
         end
       end
-      check_error_register(2'b10, "after malformed entries");
+      check_error_register(2'b00, "after malformed entries");
 
       // malformed entries mixed into traffic, with mapping engine errors
       kve_log::phase = "errors/mixed";
@@ -1644,7 +1645,7 @@
       end
       wait_quiet(40000);
       mapper.error_permille = 0;
-      check_error_register(2'b10, "after mixed traffic");
+      check_error_register({sb.malformed_flag, 1'b0}, "after mixed traffic");
 
       // stale and out-of-range mapping responses
       kve_log::phase = "errors/stale";
--- a/tb/kve_scoreboard.sv
+++ b/tb/kve_scoreboard.sv
@@ -101,7 +101,7 @@
       if (by_cid.exists(int'(e.cid))) begin
         kve_log::error($sformatf("bench reused CID %04h while outstanding", e.cid));
       end
-      if (e.expect_error != 0) begin
+      if (e.expect_error == ST_FRAMING) begin
         malformed_flag = 1;
       end
       if (e.is_list() && e.exact_list) begin
