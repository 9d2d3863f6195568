deliberate test bug: the select stage's age rule of releases 1.0 to 1.6 in release 1.7's
patched copy, which the ordering test in the back-pressure run must catch

--- a/build/eco/ordering/tree/rtl/ddsu_iter.v
+++ b/build/eco/ordering/tree/rtl/ddsu_iter.v
@@ -790,10 +790,8 @@
             slot_release <= 2'b00;
         end else begin
             slot_release <= release_now;
-            if (unp_valid && (!active[~unp_slot] || release_now[~unp_slot])) begin
+            if (unp_valid && !active[~unp_slot]) begin
                 older <= unp_slot;
-            end else if (release_now[older]) begin
-                older <= ~older;
             end
             for (i = 0; i < 2; i = i + 1) begin
                 if (unpack_write[i]) begin
