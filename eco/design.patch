--- a/design.json
+++ b/design.json
@@ -41,7 +41,7 @@
       "+test=fill_race +seed=4",
       "+test=predictor +seed=5",
       "+test=core_reset +seed=6",
-      "+test=ring_reset +seed=7",
+      "+test=ring_reset +seed=7 +next_test=ring_reset_update",
       "+test=both_resets +seed=8 +random_start +verilator+rand+reset+2",
       "+test=capture_reset +seed=9",
       "+test=lanes +seed=10",
