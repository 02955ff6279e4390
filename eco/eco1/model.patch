--- a/model/wtrs_model_pkg.sv
+++ b/model/wtrs_model_pkg.sv
@@ -77,6 +77,7 @@
     int           first;
     int           last;
     bit           ended;
+    int           windows;
     wtrs_config_t configuration;
   } wtrs_swath_t;
 
@@ -372,7 +373,9 @@
     int out_lines;
     int rec_lines;
     int flag_line;
+    int window_last;
     int window_lines;
+    int twice_flagged_swaths;
     int shift_lines;
     int cor_applied;
     int cor_discarded;
@@ -443,11 +446,13 @@
       in_lines = 0;
       out_lines = 0;
       rec_lines = 0;
-      flag_line = 0;
+      window_last = 0;
     endfunction
 
+    // FLAG_LINE clears with WINDOW
     function void clear_status();
       status_window = 1'b0;
+      flag_line = 0;
       status_shift = 1'b0;
       status_divide = 1'b0;
       status_discard = 1'b0;
@@ -504,7 +509,7 @@
       n = in_line;
       if (!in_open) begin
         if (new_swath) begin
-          swaths[n] = '{first: n, last: 0, ended: 1'b0, configuration: held};
+          swaths[n] = '{first: n, last: 0, ended: 1'b0, windows: 0, configuration: held};
           swath_first = n;
           new_swath = 1'b0;
         end
@@ -819,9 +824,16 @@
         out_queue_group.push_back(g);
       end
       if (window) begin
+        if (!status_window) begin
+          flag_line = m;
+        end
         status_window = 1'b1;
-        flag_line = m;
+        window_last = m;
         window_lines++;
+        swaths[first].windows++;
+        if (swaths[first].windows == 2) begin
+          twice_flagged_swaths++;
+        end
       end
       out_lines++;
 
--- a/tests/model_check.sv
+++ b/tests/model_check.sv
@@ -303,7 +303,7 @@
         "flag_line": begin
           int value;
           void'($sscanf(text, "%s %d", keyword, value));
-          expect_word("last flagged line", model.flag_line, value);
+          expect_word("FLAG_LINE", model.flag_line, value);
         end
         "counts": begin
           int in_lines;
--- a/tests/cases/resample.txt
+++ b/tests/cases/resample.txt
@@ -43,7 +43,8 @@
 record 3 00008000 00000000 00000000 1
 status 00000001
 
-# In-scan position of 5.0 lines is clamped to the window, then to the swath's last line 12
+# In-scan position of 5.0 lines is clamped to the window, then to the swath's last line 12.
+# Every line is flagged, and FLAG_LINE keeps the first of them.
 config 9 00050000
 transfer
 ifm 00050000 40000000 80000000
@@ -59,7 +60,7 @@
 output 11 0190 0190 0190 0190
 output 12 0190 0190 0190 0190
 status 00000003
-flag_line 12
+flag_line 9
 
 # One-line swath shifted by X_INIT_2 = 33.0, limited to 32 pixels, pixel p of value p
 config 9 00000000
