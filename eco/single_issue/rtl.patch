diff --git a/rtl/ddsu.v b/rtl/ddsu.v
index c420be0..ffb94bd 100644
--- a/rtl/ddsu.v
+++ b/rtl/ddsu.v
@@ -79,6 +79,7 @@ module ddsu #(
 
     // issue
     wire        unit_enable;
+    wire        single_issue;
     wire [1:0]  slot_release;
     wire [1:0]  slot_held;
     wire        acc_valid;
@@ -94,6 +95,7 @@ module ddsu #(
         .core_reset_n (core_reset_n),
         .core_open    (core_open),
         .unit_enable  (unit_enable),
+        .single_issue (single_issue),
         .iss_valid    (iss_valid),
         .iss_ready    (iss_ready),
         .iss_op_a     (iss_op_a),
@@ -353,6 +355,7 @@ module ddsu #(
         .slot_held        (slot_held),
         .result_pending   (result_pending),
         .unit_enable      (unit_enable),
+        .single_issue_core (single_issue),
         .table_request    (table_request),
         .table_write      (table_write),
         .table_address    (table_address),
diff --git a/rtl/ddsu_issue.v b/rtl/ddsu_issue.v
index 02ce9da..6fef5bb 100644
--- a/rtl/ddsu_issue.v
+++ b/rtl/ddsu_issue.v
@@ -3,6 +3,7 @@ module ddsu_issue (
     input  wire        core_reset_n,
     input  wire        core_open,
     input  wire        unit_enable,
+    input  wire        single_issue,
 
     input  wire        iss_valid,
     output wire        iss_ready,
@@ -32,7 +33,7 @@ module ddsu_issue (
     // core_open falls with rst_n, so the port closes before the next edge. It
     // reaches no register: one taken in the cycles before the clocked reset
     // arrives is cleared by it and never leaves the core.
-    assign ready = core_reset_n & unit_enable & ~(slot_taken[0] & slot_taken[1]);
+    assign ready = core_reset_n & unit_enable & ~(slot_taken[0] & slot_taken[1]) & ~(single_issue & (slot_taken[0] | slot_taken[1]));
     assign iss_ready = core_open & ready;
     assign accept = iss_valid & ready;
     assign allocated_slot = slot_taken[0];
diff --git a/rtl/ddsu_ring.v b/rtl/ddsu_ring.v
index 469c330..9c05d33 100644
--- a/rtl/ddsu_ring.v
+++ b/rtl/ddsu_ring.v
@@ -15,6 +15,7 @@ module ddsu_ring (
     input  wire [1:0]  slot_held,
     input  wire        result_pending,
     output wire        unit_enable,
+    output wire        single_issue_core,
 
     output reg         table_request,
     output reg         table_write,
@@ -104,14 +105,17 @@ module ddsu_ring (
         end
     end
 
-    // control register, of which only the enable has a function
+    // control register: enable and single issue
     reg enable;
+    reg single_issue;
 
     always @(posedge ring_clk) begin
         if (!ring_reset_n) begin
             enable <= 1'b0;
+            single_issue <= 1'b0;
         end else if (control_last) begin
             enable <= ring_in_data[0];
+            single_issue <= ring_in_data[1];
         end
     end
 
@@ -287,11 +291,13 @@ module ddsu_ring (
         .data_out (request_sync)
     );
 
-    ddsu_sync u_enable_sync (
+    ddsu_sync #(
+        .WIDTH (2)
+    ) u_enable_sync (
         .clk      (clk),
         .reset_n  (table_reset_n),
-        .data_in  (enable),
-        .data_out (enable_sync)
+        .data_in  ({single_issue, enable}),
+        .data_out ({single_issue_core, enable_sync})
     );
 
     assign unit_enable = enable_sync & table_reset_n;
@@ -301,7 +307,7 @@ module ddsu_ring (
     wire [63:0] status_word;
 
     assign transfer_begin = request_sync & ~acknowledge & ~table_busy & ~table_request;
-    assign status_word = {58'd0, 1'b0, ~core_reset_n, result_pending, slot_held, unit_enable};
+    assign status_word = {57'd0, single_issue_core, 1'b0, ~core_reset_n, result_pending, slot_held, unit_enable};
 
     always @(posedge clk) begin
         if (!table_reset_n) begin
