diff --git a/rtl/wtrs_ahb_core.sv b/rtl/wtrs_ahb_core.sv
index 939b969..bf00440 100644
--- a/rtl/wtrs_ahb_core.sv
+++ b/rtl/wtrs_ahb_core.sv
@@ -269,7 +269,7 @@ module wtrs_ahb_core
       3'd3: status_value = {8'd0, in_line_count};
       3'd4: status_value = {8'd0, out_line_count};
       3'd5: status_value = {8'd0, rec_count};
-      default: status_value = {8'd0, flag_line_q};
+      default: status_value = {sticky_q[0], 7'd0, flag_line_q};
     endcase
   end
 
