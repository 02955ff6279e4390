--- a/model/wtrs_model_pkg.sv
+++ b/model/wtrs_model_pkg.sv
@@ -885,6 +885,11 @@
     function logic [31:0] status_word(bit running);
       return {27'd0, status_discard, status_divide, status_shift, status_window, running};
     endfunction
+
+    // FLAG_LINE carries WINDOW in bit 31 above the line
+    function logic [31:0] flag_line_word();
+      return {status_window, 7'd0, 24'(flag_line)};
+    endfunction
   endclass
 
 endpackage
--- a/tests/model_check.sv
+++ b/tests/model_check.sv
@@ -305,6 +305,11 @@
           void'($sscanf(text, "%s %d", keyword, value));
           expect_word("FLAG_LINE", model.flag_line, value);
         end
+        "flag_word": begin
+          logic [31:0] value;
+          void'($sscanf(text, "%s %h", keyword, value));
+          expect_word("FLAG_LINE word", model.flag_line_word(), value);
+        end
         "counts": begin
           int in_lines;
           int out_lines;
--- /dev/null
+++ b/tests/cases/flag_word.txt
@@ -0,0 +1,11 @@
+# Output line 0 leaves the window, so FLAG_LINE reads WINDOW in bit 31 above line 0
+config 9 00050000
+transfer
+ifm 00050000 40000000 80000000
+line 1 0 0064 0064 0064 0064
+ifm 00050000 40000000 80000000
+line 1 1 00C8 00C8 00C8 00C8
+counts 2 2 2
+status 00000003
+flag_line 0
+flag_word 80000000
--- a/tests/cases/passthrough.txt
+++ b/tests/cases/passthrough.txt
@@ -35,3 +35,4 @@
 record 5 00000000 00000000 00000000 1
 counts 7 7 7
 status 00000001
+flag_word 00000000
--- a/tests/cases/resample.txt
+++ b/tests/cases/resample.txt
@@ -61,6 +61,7 @@
 output 12 0190 0190 0190 0190
 status 00000003
 flag_line 9
+flag_word 80000009
 
 # One-line swath shifted by X_INIT_2 = 33.0, limited to 32 pixels, pixel p of value p
 config 9 00000000
