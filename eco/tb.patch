--- a/tb/ttag_tb.sv
+++ b/tb/ttag_tb.sv
@@ -5,6 +5,8 @@
 
   // RUN SETTINGS
   string test_name = "random";
+  string next_test_name = "";
+  string test_names [$];
   int unsigned run_seed = 1;
   real period_ns = 1.176;
   real ring_period_ns = 10.0;
@@ -2663,6 +2665,175 @@
     $display("edge cases: %0d checks", edge_checks);
   endtask
 
+  // RING RESET VALUE OF S[1]
+  // S[1] resets to 1, the reset value of U, so an update that follows a ring reset before any capture or shift keeps
+  // predictor enable at 1. A shift moves S[2], which resets to 0, into S[1], and an update after it clears the enable.
+  int enable_probe_set = 16;        // sets from here up take no random traffic in this test
+  int unsigned reset_update_cases = 0;
+
+  // Capture and read out a snapshot without the closing update, so that U stays as the ring left it
+  task automatic ring_read_without_update(input string what, input bit exact, output logic [97:0] bits);
+    logic [97:0] shift_in;
+    ring_capture_edge();
+    repeat (5) ring_step();
+    high_hits = model_hits_way0 + model_hits_other;
+    high_misses = model_misses;
+    shift_in = 0;
+    shift_in[1] = ring_enable;
+    ring_shift_out(shift_in, bits);
+    check_snapshot(bits, what, exact);
+  endtask
+
+  // Predictor enable as the core sees it. A line in way 1 whose entry holds {1, not confident} is a correctly
+  // predicted hit, 6 cycles from request to quad, when the predictor is enabled. Disabled, it reads way 0 and
+  // mispredicts.
+  task automatic enable_probe(input string what);
+    logic [97:0] start_bits;
+    logic [97:0] end_bits;
+    logic [26:0] line;
+    int bank;
+    bank = enable_probe_set % 2;
+    wait_idle();
+    set_calm();
+    entry_setup(bank, enable_probe_set);
+    line = entry_line(bank, enable_probe_set, 0, 1);
+    enable_probe_set++;
+    ring_read_without_update({what, ", before the probe lookup"}, 1, start_bits);
+    watched_latency.delete();
+    send(watched_pair(2'b01, line, 0));
+    wait_idle();
+    ring_read_without_update({what, ", after the probe lookup"}, 1, end_bits);
+    if (watched_latency.size() != 1) begin
+      fatal($sformatf("%s: %0d probe quads handed over", what, watched_latency.size()));
+    end
+    if (ring_enable) begin
+      check_gain({what, ", probe lookup with the predictor enabled"}, start_bits, end_bits, 1, 0, 0);
+      if (watched_latency[0] != 6) begin
+        error($sformatf("%s: probe lookup took %0d cycles, expected 6 as a correctly predicted hit in way 1", what,
+                        watched_latency[0]));
+      end
+    end else begin
+      check_gain({what, ", probe lookup with the predictor disabled"}, start_bits, end_bits, 0, 1, 0);
+      if (watched_latency[0] <= 6) begin
+        error($sformatf("%s: probe lookup took %0d cycles, expected a mispredict of way 0", what, watched_latency[0]));
+      end
+    end
+  endtask
+
+  // One ring reset in mid-traffic, with U and S[1] at 0 before it.
+  //   absorbed: commands at release edges 1 and 2 (0 none, 1 updates, 2 shifts of a 1)
+  //   first: the first command that acts (0 update, 1 capture and an update after its load, 2 shift and then update)
+  //   idle: edges without a command before the first one, which then comes at edge 3 + idle
+  //   capture_lead: ring cycles from a capture to the reset, or -1 for no capture in flight
+  task automatic reset_update_case(input int absorbed, input int first, input int idle, input int capture_lead);
+    logic [97:0] bits;
+    logic [97:0] expected;
+    logic [97:0] pattern;
+    bit shifted_in;
+    string what;
+    string absorbed_text [3] = '{"no command", "updates", "shifts"};
+    string first_text [3] = '{"update", "capture", "shift"};
+    string then_text [3] = '{"", ", update after the load", ", update at the next edge"};
+    reset_update_cases++;
+    what = $sformatf("reset case %0d (%s at release edges 1 and 2, %s at edge %0d%s%s)", reset_update_cases,
+                     absorbed_text[absorbed], first_text[first], 3 + idle, then_text[first],
+                     capture_lead >= 0 ? $sformatf(", capture %0d cycles before the reset", capture_lead) : "");
+    set_rough();
+    traffic_sets = 4;
+    traffic_set_base = 0;
+    traffic_tags = 14;
+    random_traffic = 1;
+    ring_write_enable(0);
+    wait_cycles(100 + below(200));
+    if (capture_lead >= 0) begin
+      ring_capture_edge();
+      repeat (capture_lead) ring_step();
+    end
+    ring_reset();
+
+    // An absorbed shift would move S[1] into S[0].
+    for (int e = 1; e <= 2; e++) begin
+      ring_command(0, absorbed == 2, absorbed == 1, 1);
+      if (ring_out !== 1'b0) begin
+        error($sformatf("%s: ring_out %b after release edge %0d, expected 0", what, ring_out, e));
+      end
+    end
+    repeat (idle) ring_step();
+
+    // First command that acts
+    pattern = {2'($urandom), $urandom, $urandom, $urandom};
+    if (first == 1) begin
+      ring_capture_edge();
+      repeat (11) ring_step();
+      ring_command(0, 0, 1, 0);
+      high_hits = model_hits_way0 + model_hits_other;
+      high_misses = model_misses;
+      pattern[1] = ring_enable;
+      ring_shift_out(pattern, bits);
+      check_snapshot(bits, what, 0);
+    end else begin
+      expected = 0;
+      if (first == 0) begin
+        ring_command(0, 0, 1, 0);
+        expected[1] = 1;              // S[1] resets to 1, the reset value of U
+      end else begin
+        shifted_in = $urandom;
+        ring_command(0, 1, 0, shifted_in);
+        ring_command(0, 0, 1, 0);
+        expected[0] = 1;              // S[1] reset value, shifted into S[0]
+        expected[97] = shifted_in;
+        ring_enable = 0;
+      end
+      pattern[1] = ring_enable;
+      ring_shift_out(pattern, bits);
+      edge_checks++;
+      if (bits !== expected) begin
+        error($sformatf("%s: S read out as %h, expected %h", what, bits, expected));
+      end
+    end
+
+    // U and its effect on predictions
+    ring_read_without_update({what, ", U read back"}, 0, bits);
+    enable_probe(what);
+    $display("%s: predictor enable %0d", what, ring_enable);
+  endtask
+
+  // Cases of reset_update_case: absorbed, first, idle, capture_lead
+  int reset_update_plan [13][4] = '{
+    '{1, 0, 0, -1}, '{0, 0, 0, -1}, '{2, 0, 0, -1}, '{0, 0, 4, -1}, '{1, 0, 0, 0}, '{1, 0, 0, 3}, '{1, 0, 0, 6},
+    '{2, 0, 1, 7}, '{1, 1, 0, -1}, '{0, 1, 0, 2}, '{2, 2, 0, -1}, '{1, 2, 2, -1}, '{0, 2, 0, 4}
+  };
+
+  task automatic test_ring_reset_update();
+    foreach (reset_update_plan[i]) begin
+      reset_update_case(reset_update_plan[i][0], reset_update_plan[i][1], reset_update_plan[i][2], reset_update_plan[i][3]);
+    end
+    ring_write_enable(1);
+    $display("ring resets with an update as the first command: %0d cases, %0d checks", reset_update_cases, edge_checks);
+  endtask
+
+  // TEST SELECTION
+  task automatic run_test();
+    case (test_name)
+      "workload": test_workload();
+      "random": test_random();
+      "replay": test_replay();
+      "fill_race": test_fill_race();
+      "predictor": test_predictor();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "both_resets": test_both_resets();
+      "capture_reset": begin
+        test_capture_reset();
+        test_edges();
+      end
+      "lanes": test_lanes();
+      "spaced": test_spaced();
+      "ring_reset_update": test_ring_reset_update();
+      default: fatal($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
   // GLOBAL TIME LIMIT
   initial begin
     #2_000_000;
@@ -2688,23 +2859,17 @@
     $display("run %s seed %0d period %0.3f ns", test_name, run_seed, period_ns);
 
     start_run();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "replay": test_replay();
-      "fill_race": test_fill_race();
-      "predictor": test_predictor();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "both_resets": test_both_resets();
-      "capture_reset": begin
-        test_capture_reset();
-        test_edges();
-      end
-      "lanes": test_lanes();
-      "spaced": test_spaced();
-      default: fatal($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Sign-off takes at most twelve runs, so a second test may follow the first in one run, from the state that the
+    // first one leaves.
+    test_names.push_back(test_name);
+    if ($value$plusargs("next_test=%s", next_test_name)) begin
+      test_names.push_back(next_test_name);
+    end
+    foreach (test_names[i]) begin
+      test_name = test_names[i];
+      run_test();
+    end
     finish_run();
   end
 
