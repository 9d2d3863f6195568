--- a/rtl/ddsu_pack.v
+++ b/rtl/ddsu_pack.v
@@ -182,11 +182,15 @@
     wire inexact;
     wire half_up;
     wire half_even;
+    wire half_down;
+    wire last_zero_or_five;
     reg  increment;
 
     assign inexact = stage1_sticky | (stage1_round_digit != 4'd0);
     assign half_up = stage1_round_digit > 4'd4;
     assign half_even = (stage1_round_digit > 4'd5) | ((stage1_round_digit == 4'd5) & (stage1_sticky | stage1_kept[0]));
+    assign half_down = (stage1_round_digit > 4'd5) | ((stage1_round_digit == 4'd5) & stage1_sticky);
+    assign last_zero_or_five = (stage1_kept[3:0] == 4'd0) | (stage1_kept[3:0] == 4'd5);
 
     always @(*) begin
         case (stage1_rm)
@@ -194,6 +198,9 @@
             3'd2:    increment = inexact & ~stage1_sign;
             3'd3:    increment = inexact & stage1_sign;
             3'd4:    increment = half_up;
+            3'd5:    increment = half_down;
+            3'd6:    increment = inexact;
+            3'd7:    increment = inexact & last_zero_or_five;
             default: increment = half_even;
         endcase
     end
@@ -240,7 +247,7 @@
     wire overflow_to_infinity;
 
     assign overflow = stage1_huge | (stage1_top & carry_out);
-    assign overflow_to_infinity = (stage1_rm == 3'd0) | (stage1_rm == 3'd4) | ((stage1_rm == 3'd2) & ~stage1_sign) | ((stage1_rm == 3'd3) & stage1_sign);
+    assign overflow_to_infinity = (stage1_rm == 3'd0) | (stage1_rm == 3'd4) | (stage1_rm == 3'd5) | (stage1_rm == 3'd6) | ((stage1_rm == 3'd2) & ~stage1_sign) | ((stage1_rm == 3'd3) & stage1_sign);
 
     // stage 2 register
     reg        stage2_sign;
--- a/rtl/ddsu_unpack.v
+++ b/rtl/ddsu_unpack.v
@@ -261,7 +261,7 @@
     always @(posedge clk) begin
         stage_slot <= acc_slot;
         stage_sqrt <= acc_sqrt;
-        stage_rm <= (acc_rm > 3'd4) ? 3'd0 : acc_rm;
+        stage_rm <= acc_rm;
         stage_tag <= acc_tag;
         stage_sign <= quotient_sign & ~acc_sqrt;
         stage_special <= special;
