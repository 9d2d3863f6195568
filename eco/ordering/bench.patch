diff --git a/tb/ddsu_tb.sv b/tb/ddsu_tb.sv
index d6bac9f..aad918c 100644
--- a/tb/ddsu_tb.sv
+++ b/tb/ddsu_tb.sv
@@ -59,6 +59,7 @@ module ddsu_tb;
 
   // run settings
   string test = "workload";
+  bit ordering_after = 1'b0;
   string cases_folder = "tests/cases";
   string table_file = "model/seed_table.hex";
   int unsigned seed = 1;
@@ -481,6 +482,137 @@ module ddsu_tb;
     wait_drained(400 * vector_count, "shuffled vectors");
   endtask
 
+  // a finite word with its exponent replaced and its coefficient kept
+  function automatic logic [63:0] with_exponent(logic [63:0] word, int exponent);
+    logic [9:0] biased;
+    biased = 10'(exponent + 398);
+    if (word[62:61] == 2'b11)
+      word[60:59] = biased[9:8];
+    else
+      word[62:61] = biased[9:8];
+    word[57:50] = biased[7:0];
+    return word;
+  endfunction
+
+  // an inexact divide of two 16-digit operands in mode 0, moved to exponent 0 with its quotient
+  function automatic bit divide_at_exponent_zero(int v);
+    logic [63:0] a;
+    logic [63:0] b;
+    logic [63:0] a_digits;
+    logic [63:0] b_digits;
+    int shift;
+    a = vector_a(v);
+    b = vector_b(v);
+    if (vector_sqrt(v) || vector_rm(v) != 3'd0 || vector_flags(v) != 5'b00001 || is_special(a) || is_special(b))
+      return 1'b0;
+    a_digits = coefficient_digits(a);
+    b_digits = coefficient_digits(b);
+    if (a_digits[63:60] == 4'd0 || b_digits[63:60] == 4'd0)
+      return 1'b0;
+    shift = unbiased_exponent(b) - unbiased_exponent(a);
+    vectors[v][207:144] = with_exponent(a, 0);
+    vectors[v][143:80] = with_exponent(b, 0);
+    vectors[v][71:8] = with_exponent(vector_result(v), unbiased_exponent(vector_result(v)) + shift);
+    return 1'b1;
+  endfunction
+
+  // six divides under a stopped result port, then one result taken every 150 cycles while eight more follow,
+  // with edges counted from the first acceptance
+  task automatic run_ordering();
+    int chosen[$];
+    int intended[6] = '{0, 45, 90, 135, 180, 225};
+    int errors_before;
+    int accepted_before;
+    int unsigned start;
+    errors_before = error_count;
+    load_vectors("workload");
+    for (int v = 0; v < vector_count && chosen.size() < 14; v++)
+      if (divide_at_exponent_zero(v))
+        chosen.push_back(v);
+    if (chosen.size() < 14) begin
+      fail($sformatf("bench: %0d divides of 16-digit operands in mode 0, 14 are needed", chosen.size()));
+      $display("ordering FAIL");
+      return;
+    end
+    issue_gap_percent = 0;
+    issue_withdraw_percent = 0;
+    // after another test both resets are pulsed, the ring first so that the enable stays clear, and the test
+    // starts from the state it has when run alone
+    if (rst_n) begin
+      ring_reset_pulse(2);
+      ring_wait_armed();
+      core_reset_pulse(4, 0.3);
+    end else
+      start_up();
+    boot_table(1'b1);
+    ring_control(8'h01, 1'b1, 4'd0);
+    wait_enable("enable after boot");
+
+    ready_mode = 3;
+    accept_history.delete();
+    accept_tags.delete();
+    return_tags.delete();
+    record_accepts = 1'b1;
+    accepted_before = accepted_total;
+    issue_queue.push_back(chosen[0]);
+    wait (accepted_total != accepted_before);
+    start = accept_history[0];
+    ready_from = start + 416;
+    ready_every = 150;
+    ready_mode = 4;
+    for (int k = 1; k < 14; k++) begin
+      int unsigned offer_from;
+      offer_from = start + (k < 6 ? intended[k] : 416);
+      while (cycle < offer_from) begin
+        @(posedge clk);
+        #0.1;
+      end
+      issue_queue.push_back(chosen[k]);
+    end
+    wait_drained(4000, "divides under result back-pressure");
+    record_accepts = 1'b0;
+
+    if (accept_tags.size() != 14 || return_tags.size() != 14)
+      fail($sformatf("bench: %0d acceptances and %0d results recorded, not 14", accept_tags.size(),
+                     return_tags.size()));
+    else begin
+      int accepted[14];
+      int offered[14];
+      int left[14];
+      string order;
+      order = "";
+      foreach (return_tags[i]) begin
+        for (int k = 0; k < 14; k++)
+          if (accept_tags[k] == return_tags[i])
+            left[k] = i;
+        order = {order, $sformatf(" %0d", accept_cycle[return_tags[i]] - start)};
+      end
+      for (int k = 0; k < 14; k++) begin
+        accepted[k] = accept_history[k] - start;
+        offered[k] = accepted[k] + result_latency[accept_tags[k]];
+        $display("[%0.3f ns] divide accepted at edge %0d, res_valid from cycle %0d, left %0d of 14", $realtime,
+                 accepted[k], offered[k], left[k] + 1);
+      end
+      for (int k = 0; k < 6; k++)
+        if (accepted[k] != intended[k])
+          fail($sformatf("bench: divide %0d accepted at edge %0d, not %0d", k, accepted[k], intended[k]));
+      if (accepted[6] < 416 || offered[5] <= accepted[6])
+        fail($sformatf("bench: divide accepted at edge %0d, the one from edge 225 offered its result from cycle %0d",
+                       accepted[6], offered[5]));
+      if (left[5] > left[6])
+        fail($sformatf("divide accepted at edge 225 left after the one accepted at edge %0d", accepted[6]));
+      for (int k = 0; k < 14; k++)
+        if (left[k] != k) begin
+          fail($sformatf("divides left out of acceptance order, accepted at edges%s", order));
+          break;
+        end
+    end
+    if (error_count == errors_before)
+      $display("ordering PASS");
+    else
+      $display("ordering FAIL %0d errors", error_count - errors_before);
+  endtask
+
   // a reset pin falls a few ps before an edge, just after one or mid-cycle
   function automatic realtime pin_phase(int kind, realtime period);
     case (kind)
@@ -1348,6 +1480,7 @@ module ddsu_tb;
     void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("table=%s", table_file));
     void'($value$plusargs("seed=%d", seed));
+    ordering_after = $test$plusargs("ordering");
     random_state = random_state ^ (seed * 32'h9e37_79b9);
     if (random_state == 0)
       random_state = 1;
@@ -1362,6 +1495,8 @@ module ddsu_tb;
       "ring": watchdog = 600_000.0;
       default: watchdog = 500_000.0;
     endcase
+    if (ordering_after)
+      watchdog += 100_000.0;
     fork
       begin
         #(watchdog);
@@ -1384,9 +1519,12 @@ module ddsu_tb;
       run_ring_reset();
     else if (test == "ring")
       run_ring();
-    else
+    else if (test != "ordering")
       fail($sformatf("unknown test %s", test));
     wait_drained(20000, "end of run");
+    // the ordering test, alone or after the selected one with +ordering
+    if (test == "ordering" || ordering_after)
+      run_ordering();
     wait_cycles(20);
     finish_run();
   end
diff --git a/tb/ddsu_tb_core.svh b/tb/ddsu_tb_core.svh
index a0d28dc..5c8c5c7 100644
--- a/tb/ddsu_tb_core.svh
+++ b/tb/ddsu_tb_core.svh
@@ -33,6 +33,8 @@ int result_latency[64];
 int ready_mode = 0;
 int ready_percent = 100;
 int stall_max = 0;
+int unsigned ready_from = 0;
+int unsigned ready_every = 1;
 int unsigned res_valid_since = 0;
 bit result_waiting = 1'b0;
 logic [74:0] result_held = '0;
@@ -73,6 +75,8 @@ bit single_ordered[64];
 // acceptance cycles, kept while record_accepts is set
 bit record_accepts = 1'b0;
 int unsigned accept_history[$];
+logic [5:0] accept_tags[$];
+logic [5:0] return_tags[$];
 
 initial
   for (int t = 0; t < 64; t++) begin
@@ -185,6 +189,7 @@ initial begin : result_consumer
           res_ready = 1'b0;
         end else
           res_ready = 1'b1;
+      4: res_ready = cycle >= ready_from && (cycle - ready_from) % ready_every == 0;
       default: res_ready = 1'b0;
     endcase
   end
@@ -220,6 +225,8 @@ function automatic void check_result();
   outstanding[tag] = 1'b0;
   outstanding_count--;
   returned_total++;
+  if (record_accepts)
+    return_tags.push_back(tag);
   last_latency = int'(res_valid_since - accept_cycle[tag]) - 1;
   result_latency[tag] = last_latency;
   if (measure) begin
@@ -275,8 +282,10 @@ always @(posedge clk) begin : core_monitor
     single_ordered[offer_tag] = single_in_effect();
     single_last_valid = 1'b1;
     single_last_accept = cycle;
-    if (record_accepts)
+    if (record_accepts) begin
       accept_history.push_back(cycle);
+      accept_tags.push_back(offer_tag);
+    end
     outstanding_count++;
     accepted_total++;
     if (outstanding_count > outstanding_peak)
