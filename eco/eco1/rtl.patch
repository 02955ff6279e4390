--- a/rtl/wtrs_ahb_core.sv
+++ b/rtl/wtrs_ahb_core.sv
@@ -239,10 +239,12 @@
     end
   end
 
-  // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
+  // Load the line that sets WINDOW and clear it with WINDOW. The gate opens in
+  // reset too, so that the reset value loads even from a reset held since
+  // power-up.
   wtrs_clock_gate u_flag_line_gate (
     .clk         (unit_clk),
-    .enable      (flag_window | !rst_n),
+    .enable      ((flag_window & !sticky_q[0]) | start_accepted | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (flag_line_clk)
   );
@@ -250,6 +252,8 @@
   always_ff @(posedge flag_line_clk or negedge rst_n) begin
     if (!rst_n) begin
       flag_line_q <= '0;
+    end else if (start_accepted) begin
+      flag_line_q <= '0;
     end else begin
       flag_line_q <= flag_window_line;
     end
