--- a/rtl/ttag_counters.sv
+++ b/rtl/ttag_counters.sv
@@ -32,6 +32,17 @@
   );
 
   // COUNTERS
+  // Each counter saturates: where the count plus the cycle's increment would
+  // reach 2^32, it loads 2^32 - 1 and holds it until a core reset, so that a
+  // snapshot of all ones means the counter overflowed.
+  logic [32:0] hit_sum;
+  logic [32:0] mispredict_sum;
+  logic [32:0] miss_sum;
+
+  assign hit_sum = {1'b0, hit_count} + 33'(hit_increment);
+  assign mispredict_sum = {1'b0, mispredict_count} + 33'(mispredict_increment);
+  assign miss_sum = {1'b0, miss_count} + 33'(miss_increment);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       hit_count <= '0;
@@ -39,9 +50,9 @@
       miss_count <= '0;
     end
     else begin
-      hit_count <= hit_count + 32'(hit_increment);
-      mispredict_count <= mispredict_count + 32'(mispredict_increment);
-      miss_count <= miss_count + 32'(miss_increment);
+      hit_count <= hit_sum[32] ? '1 : hit_sum[31:0];
+      mispredict_count <= mispredict_sum[32] ? '1 : mispredict_sum[31:0];
+      miss_count <= miss_sum[32] ? '1 : miss_sum[31:0];
     end
   end
 
--- a/rtl/ttag_ring.sv
+++ b/rtl/ttag_ring.sv
@@ -74,10 +74,12 @@
 
   // SHIFT REGISTER
   // The snapshot is sampled only once the synchronized acknowledge is high,
-  // when the core holds it still.
+  // when the core holds it still. S[1] resets to 1, the update register's
+  // reset value, so that an update before any capture or shift keeps the
+  // predictor enabled.
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
-      shift_register <= '0;
+      shift_register <= 98'b10;
     end
     else if (ring_capture) begin
       shift_register <= {96'b0, ring_predictor_enable, 1'b0};
