diff --git a/tb/ddsu_tb.sv b/tb/ddsu_tb.sv
index 8b383d2..d6bac9f 100644
--- a/tb/ddsu_tb.sv
+++ b/tb/ddsu_tb.sv
@@ -204,11 +204,42 @@ module ddsu_tb;
     ring_wait_armed();
   endtask
 
-  task automatic enable_unit(string where);
-    ring_enable();
+  task automatic enable_unit(string where, bit single = 1'b0);
+    ring_enable(single);
     wait_enable(where);
   endtask
 
+  // bit 1 written while the enable stays set, then given time to pass the synchronizer
+  task automatic write_single_issue(bit single);
+    ring_enable(single);
+    while (cycle < single_from)
+      @(posedge clk);
+  endtask
+
+  // two divides offered together from an idle unit are accepted on consecutive edges
+  task automatic check_back_to_back(int count, string where);
+    int first;
+    int second;
+    first = first_of_kind(1'b0, 0);
+    second = first_of_kind(1'b0, first + 1);
+    if (first < 0 || second < 0 || second >= count)
+      fail("bench: no two divides among the chosen vectors");
+    else begin
+      ready_mode = 0;
+      accept_history.delete();
+      record_accepts = 1'b1;
+      issue_queue.push_back(first);
+      issue_queue.push_back(second);
+      wait_drained(1000, where);
+      record_accepts = 1'b0;
+      if (accept_history.size() != 2)
+        fail($sformatf("bench: %s: %0d acceptances recorded, not 2", where, accept_history.size()));
+      else if (accept_history[1] - accept_history[0] != 1)
+        fail($sformatf("%s: two divides offered together accepted %0d cycles apart, not 1", where,
+                       accept_history[1] - accept_history[0]));
+    end
+  endtask
+
   function automatic int first_of_kind(bit sqrt, int after);
     for (int v = after; v < vector_count; v++)
       if (vector_sqrt(v) == sqrt)
@@ -301,32 +332,80 @@ module ddsu_tb;
       if (vector_sqrt(v))
         issue_queue.push_back(v);
     wait_drained(20000, "workload square roots");
+
+    // the same divides with single issue set
+    write_single_issue(1'b1);
+    check_status(64'h41, '1, "status with single issue set");
+    lone(divides[0], latency);
+    if (latency != worst)
+      fail($sformatf("lone divide latency %0d with single issue set, %0d without", latency, worst));
+    ready_mode = 0;
+    accept_history.delete();
+    record_accepts = 1'b1;
+    foreach (divides[i])
+      issue_queue.push_back(divides[i]);
+    wait_drained(200 * divides.size(), "back-to-back divides with single issue set");
+    record_accepts = 1'b0;
+    if (accept_history.size() != divides.size())
+      fail($sformatf("bench: %0d of %0d acceptances recorded", accept_history.size(), divides.size()));
+    else begin
+      int off;
+      off = 0;
+      for (int i = 1; i < accept_history.size(); i++)
+        if (accept_history[i] - accept_history[i - 1] != SINGLE_INTERVAL) begin
+          if (off == 0)
+            fail($sformatf("back-to-back divides %0d and %0d accepted %0d cycles apart with single issue set, not %0d",
+                           i - 1, i, accept_history[i] - accept_history[i - 1], SINGLE_INTERVAL));
+          off++;
+        end
+      interval = real'(accept_history[$] - accept_history[0]) / real'(accept_history.size() - 1);
+      $display("FIGURE single_issue_interval_cycles %0g", interval);
+      if (off > 0 || interval != real'(SINGLE_INTERVAL))
+        fail($sformatf("back-to-back divides %0.2f cycles apart with single issue set, %0d gaps not %0d", interval,
+                       off, SINGLE_INTERVAL));
+    end
+    write_single_issue(1'b0);
+    check_status(64'h1, '1, "status with single issue cleared");
   endtask
 
-  // one vector file, back to back then stalled
+  // one vector file, back to back then stalled, and the same again with single issue set
   task automatic run_cases(string name, int lone_count);
-    int divide_latency;
-    int sqrt_latency;
+    int divide_latency[2];
+    int sqrt_latency[2];
     int half;
     load_vectors(name);
     need_vectors(0, vector_count);
     start_up();
     boot_table(1'b0);
     enable_unit("enable after boot");
-    lone_latencies(lone_count, divide_latency, sqrt_latency);
-    print_latencies(divide_latency, sqrt_latency);
-
     half = vector_count / 2;
-    ready_mode = 0;
-    issue_range(lone_count, half - lone_count);
-    wait_drained(200 * half, "back to back");
+    for (int pass = 0; pass < 2; pass++) begin
+      string mode;
+      mode = (pass == 0) ? "" : " with single issue set";
+      if (pass == 1) begin
+        write_single_issue(1'b1);
+        check_status(64'h41, '1, "status with single issue set");
+      end
+      issue_gap_percent = 0;
+      issue_withdraw_percent = 0;
+      lone_latencies(lone_count, divide_latency[pass], sqrt_latency[pass]);
+      if (pass == 0)
+        print_latencies(divide_latency[0], sqrt_latency[0]);
+      else if (divide_latency[1] != divide_latency[0] || sqrt_latency[1] != sqrt_latency[0])
+        fail($sformatf("lone latencies %0d and %0d with single issue set, %0d and %0d without", divide_latency[1],
+                       sqrt_latency[1], divide_latency[0], sqrt_latency[0]));
+
+      ready_mode = 0;
+      issue_range(lone_count, half - lone_count);
+      wait_drained(200 * half, {"back to back", mode});
 
-    ready_mode = 1;
-    ready_percent = 70;
-    issue_gap_percent = 20;
-    issue_withdraw_percent = 5;
-    issue_range(half, vector_count - half);
-    wait_drained(300 * (vector_count - half), "with stalls");
+      ready_mode = 1;
+      ready_percent = 70;
+      issue_gap_percent = 20;
+      issue_withdraw_percent = 5;
+      issue_range(half, vector_count - half);
+      wait_drained(300 * (vector_count - half), {"with stalls", mode});
+    end
   endtask
 
   // long result stalls, gaps and withdrawn offers
@@ -659,6 +738,53 @@ module ddsu_tb;
     ready_mode = 1;
     ready_percent = 80;
     wait_drained(100000, "traffic after a reset with results waiting");
+
+    // single issue kept through core resets, iss_valid held so that edge 5 accepts
+    write_single_issue(1'b1);
+    check_status(64'h41, '1, "status with single issue set");
+    begin
+      int accepts_before;
+      int gaps;
+      accepts_before = edge5_accepts;
+      expect_edge5_accept = 1'b1;
+      ready_mode = 0;
+      issue_range(0, 48);
+      for (int r = 0; r < 3; r++) begin
+        wait_cycles(60 + random_below(90));
+        core_reset_pulse(holds[r], 0.25 + 0.3 * r);
+        wait_cycles(6);
+      end
+      wait_cycles(50);
+      @(posedge clk);
+      #0.3;
+      rst_n = 1'b0;
+      ring_step();
+      check_status(64'h51, '1, "status with rst_n low and single issue set");
+      accept_history.delete();
+      record_accepts = 1'b1;
+      @(posedge clk);
+      #0.45;
+      rst_n = 1'b1;
+      wait_cycles(6);
+      if (edge5_accepts != accepts_before + 4)
+        fail($sformatf("%0d of 4 core resets with single issue set had their first acceptance at edge 5",
+                       edge5_accepts - accepts_before));
+      expect_edge5_accept = 1'b0;
+      ring_step();
+      check_status(64'h41, 64'hFFFF_FFFF_FFFF_FFF1, "status after core resets with single issue set");
+      wait_drained(100000, "traffic after core resets with single issue set");
+      record_accepts = 1'b0;
+      gaps = 0;
+      for (int i = 1; i < accept_history.size(); i++) begin
+        if (accept_history[i] - accept_history[i - 1] < SINGLE_INTERVAL)
+          fail($sformatf("acceptances %0d cycles apart after a core reset with single issue set",
+                         accept_history[i] - accept_history[i - 1]));
+        gaps++;
+      end
+      if (gaps < 8)
+        fail($sformatf("bench: %0d acceptances after the core reset with single issue set", gaps + 1));
+    end
+    write_single_issue(1'b0);
     ring_step();
     check_status(64'h1, '1, "idle at the end");
     foreach (booted[i])
@@ -717,13 +843,15 @@ module ddsu_tb;
     needed[spare] = 1'b1;
     start_up();
     boot_table(1'b0);
-    enable_unit("enable after boot");
+    enable_unit("enable after boot", 1'b1);
 
-    // in traffic, then the first packet allowed
+    // in traffic with single issue set, then the first packet allowed
     ready_mode = 1;
     ready_percent = 80;
     issue_range(0, 40);
-    wait_cycles(150);
+    wait_cycles(20);
+    check_status(64'h41, 64'hFFFF_FFFF_FFFF_FFF1, "single issue set in traffic");
+    wait_cycles(20);
     ring_reset_pulse(3);
     ring_step();
     ring_wait_armed();
@@ -736,6 +864,17 @@ module ddsu_tb;
     check_status(64'h0, '1, "status with the enable clear");
     enable_unit("enable after a ring reset in traffic");
     wait_drained(100000, "traffic after a ring reset");
+    check_back_to_back(count, "after a ring reset cleared single issue");
+
+    // a control write in the first cycle after a ring reset sets single issue
+    ring_reset_pulse(2);
+    ring_wait_armed();
+    enable_unit("enable in the first cycle after a ring reset", 1'b1);
+    if (last_byte_cycle != ring_release_cycle + 5)
+      fail($sformatf("bench: control write ended %0d ring cycles after the release",
+                     last_byte_cycle - ring_release_cycle));
+    ring_step();
+    check_status(64'h41, '1, "status after a control write in the first cycle after a ring reset");
 
     // table write cut at each byte
     for (int k = 0; k <= 10; k++) begin
@@ -745,7 +884,7 @@ module ddsu_tb;
       check_entry(target, image[target], $sformatf("table write cut by a ring reset at byte %0d", k));
       check_entry(spare, spare_word, $sformatf("first table write after a cut at byte %0d", k));
       check_status(64'h0, '1, $sformatf("enable after a table write cut at byte %0d", k));
-      enable_unit($sformatf("enable after a table write cut at byte %0d", k));
+      enable_unit($sformatf("enable after a table write cut at byte %0d", k), 1'(k % 2));
     end
 
     // control write cut at each byte, its extra bytes shaped like control writes
@@ -760,7 +899,7 @@ module ddsu_tb;
       ring_write(spare, spare_word, 1'(k), k % 2 ? 4'(k) : 4'd0);
       check_entry(spare, spare_word, $sformatf("first table write after a control write cut at byte %0d", k));
       check_status(64'h0, '1, $sformatf("enable after a control write cut at byte %0d", k));
-      enable_unit($sformatf("enable after a control write cut at byte %0d", k));
+      enable_unit($sformatf("enable after a control write cut at byte %0d", k), 1'(k % 2));
     end
 
     // during a table write transfer, whole word or nothing
@@ -872,7 +1011,7 @@ module ddsu_tb;
     start_up();
     check_status(64'h0, '1, "status before the enable");
     boot_table(1'b1);
-    ring_control({7'h55, 1'b1}, 1'b1, 4'd7);
+    ring_control({7'h54, 1'b1}, 1'b1, 4'd7);
     wait_enable("broadcast enable with a hop count");
     ring_step();
     check_status(64'h1, '1, "idle status");
@@ -885,7 +1024,7 @@ module ddsu_tb;
     ring_wait_transfer(11);
     ring_send(write_packet(spare[0], 64'h0123_4567_89ab_cdef, 1'b0, 4'd3, 6'd0));
     check_entry(spare[0], image[spare[0]], "table write with hop count 3, not broadcast");
-    ring_control(8'h00, 1'b0, 4'd2);
+    ring_control(8'h02, 1'b0, 4'd2);
     wait_cycles(30);
     if (!iss_ready)
       fail("control write with hop count 2 cleared the enable");
@@ -1067,6 +1206,106 @@ module ddsu_tb;
     wait_enable("enable by a broadcast control write");
     wait_drained(100000, "traffic after the enable was set again");
 
+    // status bit 6 after single issue is set and cleared
+    write_single_issue(1'b1);
+    check_status(64'h41, '1, "status with single issue set");
+    write_single_issue(1'b0);
+    check_status(64'h1, '1, "status with single issue cleared");
+
+    // single issue set with two divides in flight: the header of the control write starts them, so that both are
+    // accepted before its second byte is stored, and a third waits until both slots are free
+    begin
+      int chosen[3];
+      logic [5:0] tags[3];
+      int accepted_before;
+      chosen[0] = first_of_kind(1'b0, 0);
+      chosen[1] = first_of_kind(1'b0, chosen[0] + 1);
+      chosen[2] = first_of_kind(1'b0, chosen[1] + 1);
+      ready_mode = 0;
+      accepted_before = accepted_total;
+      fork
+        ring_enable(1'b1);
+        begin
+          do
+            @(byte_sampled);
+          while (sent_bytes != 1);
+          issue_queue.push_back(chosen[0]);
+          wait (accepted_total != accepted_before);
+          tags[0] = offer_tag;
+          @(posedge clk);
+          #0.1;
+          issue_queue.push_back(chosen[1]);
+          issue_queue.push_back(chosen[2]);
+          wait (accepted_total != accepted_before + 1);
+          tags[1] = offer_tag;
+        end
+      join
+      wait (accepted_total != accepted_before + 2);
+      tags[2] = offer_tag;
+      if (accept_cycle[tags[1]] - accept_cycle[tags[0]] != 2 || accept_cycle[tags[1]] >= single_write_cycle)
+        fail($sformatf("bench: divides accepted at cycles %0d and %0d, control write at %0d", accept_cycle[tags[0]],
+                       accept_cycle[tags[1]], single_write_cycle));
+      if (!single_ordered[tags[2]])
+        fail("bench: third divide accepted before single issue was in effect");
+      if (accept_cycle[tags[2]] - accept_cycle[tags[1]] < SINGLE_INTERVAL)
+        fail($sformatf("third divide accepted %0d cycles after the second with single issue set",
+                       accept_cycle[tags[2]] - accept_cycle[tags[1]]));
+      wait_drained(2000, "single issue set with two divides in flight");
+    end
+
+    // single issue cleared with a square root in flight lets a divide be accepted beside it
+    begin
+      int chosen[2];
+      logic [5:0] tags[2];
+      int accepted_before;
+      chosen[0] = first_of_kind(1'b1, 0);
+      chosen[1] = first_of_kind(1'b0, 0);
+      if (chosen[0] < 0)
+        fail("bench: no square root in random.hex");
+      accepted_before = accepted_total;
+      issue_queue.push_back(chosen[0]);
+      wait (accepted_total != accepted_before);
+      tags[0] = offer_tag;
+      issue_queue.push_back(chosen[1]);
+      ring_enable(1'b0);
+      while (accepted_total == accepted_before + 1 && cycle < single_from + 40)
+        @(posedge clk);
+      tags[1] = offer_tag;
+      if (accepted_total != accepted_before + 2)
+        fail("divide not accepted after single issue was cleared");
+      else if (accept_cycle[tags[1]] > single_from || accept_cycle[tags[1]] - accept_cycle[tags[0]] >= SINGLE_INTERVAL)
+        fail($sformatf("divide accepted %0d cycles after single issue was cleared and %0d after the square root",
+                       accept_cycle[tags[1]] - single_write_cycle, accept_cycle[tags[1]] - accept_cycle[tags[0]]));
+      wait_drained(2000, "single issue cleared with a square root in flight");
+    end
+
+    // single issue toggled under load, with the status read after each change
+    begin
+      bit single;
+      int toggles;
+      single = 1'b0;
+      toggles = 0;
+      ready_mode = 2;
+      stall_max = 40;
+      issue_gap_percent = 10;
+      issue_withdraw_percent = 5;
+      issue_range(count, 200);
+      while ((issue_queue.size() > 0 || issue_offered) && toggles < 400) begin
+        ring_idle(random_below(12));
+        single = !single;
+        ring_enable(single);
+        if (toggles % 3 == 0)
+          check_status({57'd0, single, 6'h01}, 64'hFFFF_FFFF_FFFF_FFF1, "status bit 6 under load");
+        toggles++;
+      end
+      if (single)
+        write_single_issue(1'b0);
+      wait_drained(100000, "traffic with single issue toggled");
+      $display("[%0.3f ns] single issue toggled %0d times under load", $realtime, toggles);
+      issue_gap_percent = 0;
+      issue_withdraw_percent = 0;
+    end
+
     // overrun, cleared by a ring reset
     ring_step();
     ring_wait_transfer(11);
@@ -1092,7 +1331,7 @@ module ddsu_tb;
 
     // a packet one cycle too early after a ring reset is neither decoded nor forwarded
     for (int k = 0; k < 2; k++) begin
-      ring_reset_early(bytes_of2(header(OP_CONTROL, 1'(k), 4'd0), 8'h01), 1 + k);
+      ring_reset_early(bytes_of2(header(OP_CONTROL, 1'(k), 4'd0), 8'h03), 1 + k);
       wait_cycles(30);
       if (iss_ready)
         fail("control write in the first cycle after a ring reset set the enable");
diff --git a/tb/ddsu_tb_core.svh b/tb/ddsu_tb_core.svh
index f477adf..a0d28dc 100644
--- a/tb/ddsu_tb_core.svh
+++ b/tb/ddsu_tb_core.svh
@@ -58,14 +58,43 @@ int unsigned enable_clear_from = 2;
 bit expect_edge5_accept = 1'b0;
 int edge5_accepts = 0;
 
+// single issue as written, and the cycle from which it has surely passed the synchronizer
+localparam int SINGLE_INTERVAL = 34;
+// a control write is stored at most one ring cycle after its last byte, then takes up to 4 clk cycles to pass
+localparam int SINGLE_SETTLE = 10;
+bit single_value = 1'b0;
+bit single_before = 1'b0;
+int unsigned single_write_cycle = 0;
+int unsigned single_from = 0;
+bit single_last_valid = 1'b0;
+int unsigned single_last_accept = 0;
+bit single_ordered[64];
+
+// acceptance cycles, kept while record_accepts is set
+bit record_accepts = 1'b0;
+int unsigned accept_history[$];
+
 initial
   for (int t = 0; t < 64; t++) begin
     outstanding[t] = 1'b0;
     expect_vector[t] = 0;
     accept_cycle[t] = 0;
     blocked_until[t] = 0;
+    single_ordered[t] = 1'b0;
   end
 
+// inside the settling window either rule may apply, so the rule is held only where both old and new value set it
+function automatic bit single_in_effect();
+  return single_value && (cycle >= single_from || single_before);
+endfunction
+
+function automatic void single_written(bit value);
+  single_before = single_in_effect();
+  single_value = value;
+  single_write_cycle = cycle;
+  single_from = cycle + SINGLE_SETTLE;
+endfunction
+
 // tags removed by a core reset stay unused for a while, so a stale result cannot match a new operation
 function automatic logic [5:0] allocate_tag();
   logic [5:0] tag;
@@ -173,6 +202,14 @@ function automatic void check_result();
                      tag, res_data, res_flags));
     return;
   end
+  // an operation accepted under single issue found both slots free, so every earlier one has completed
+  if (single_ordered[tag])
+    for (int t = 0; t < 64; t++)
+      if (outstanding[t] && t != int'(tag) && accept_cycle[t] < accept_cycle[tag]) begin
+        fail($sformatf("tag %0d, accepted under single issue, returned before tag %0d accepted %0d cycles earlier",
+                       tag, t, accept_cycle[tag] - accept_cycle[t]));
+        break;
+      end
   v = expect_vector[tag];
   if (res_data !== vector_result(v) || res_flags !== vector_flags(v)) begin
     mismatch_total++;
@@ -224,6 +261,10 @@ always @(posedge clk) begin : core_monitor
     enable_rise_cycle = cycle;
   end
 
+  // with single issue set, at most one operation iterates, so acceptances are 34 or more cycles apart
+  if (rst_n && iss_ready && single_last_valid && single_in_effect() && cycle - single_last_accept < SINGLE_INTERVAL)
+    fail($sformatf("iss_ready high %0d cycles after an acceptance with single issue set", cycle - single_last_accept));
+
   // acceptance
   if (iss_valid && iss_ready && rst_n) begin
     if (outstanding[offer_tag])
@@ -231,6 +272,11 @@ always @(posedge clk) begin : core_monitor
     outstanding[offer_tag] = 1'b1;
     expect_vector[offer_tag] = offer_vector;
     accept_cycle[offer_tag] = cycle;
+    single_ordered[offer_tag] = single_in_effect();
+    single_last_valid = 1'b1;
+    single_last_accept = cycle;
+    if (record_accepts)
+      accept_history.push_back(cycle);
     outstanding_count++;
     accepted_total++;
     if (outstanding_count > outstanding_peak)
@@ -266,6 +312,7 @@ always @(negedge rst_n)
         cancelled_total++;
       end
     outstanding_count = 0;
+    single_last_valid = 1'b0;
     // 1 ps is the bench's precision, so this is the first time step after the fall
     #0.001;
     if (iss_ready || res_valid)
diff --git a/tb/ddsu_tb_ring.svh b/tb/ddsu_tb_ring.svh
index 4b07d3b..694aacb 100644
--- a/tb/ddsu_tb_ring.svh
+++ b/tb/ddsu_tb_ring.svh
@@ -102,6 +102,7 @@ always @(negedge ring_rst_n)
     ring_reset_event = 1'b1;
     enable_clear = 1'b1;
     enable_clear_from = cycle + 4;
+    single_written(1'b0);
     #0.001;
     if (ring_out_valid)
       fail("ring_out_valid high just after ring_rst_n fell");
@@ -155,7 +156,7 @@ task automatic master_wait_transfer(int length);
     master_step();
 endtask
 
-// enable_action 1 or 2 marks a control write that sets or clears the enable
+// enable_action 1 or 2 marks a control write that the node acts on, setting or clearing the enable
 task automatic master_send(byte_list bytes, int enable_action);
   foreach (bytes[i]) begin
     ring_in_valid = 1'b1;
@@ -174,6 +175,8 @@ task automatic master_send(byte_list bytes, int enable_action);
         enable_clear = 1'b1;
         enable_clear_from = cycle + 12;
       end
+      if (enable_action != 0)
+        single_written(bytes[1][1]);
       ->last_byte_sampled;
     end
     #(RING_SKEW);
@@ -430,8 +433,12 @@ task automatic ring_control(logic [7:0] value, logic broadcast = 1'b0, logic [3:
   ring_call(RING_CONTROL);
 endtask
 
-task automatic ring_enable();
-  ring_control({7'(random_word()), 1'b1}, 1'(random_word()), 4'd0);
+// bits 7:2 are random and ignored, bit 1 selects single issue
+task automatic ring_enable(bit single = 1'b0);
+  logic [7:0] value;
+  value = {7'(random_word()), 1'b1};
+  value[1] = single;
+  ring_control(value, 1'(random_word()), 4'd0);
 endtask
 
 task automatic ring_request(int address, logic [3:0] hop = 4'd0);
