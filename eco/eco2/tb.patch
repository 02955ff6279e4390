--- a/tb/wtrs_bench_pkg.sv
+++ b/tb/wtrs_bench_pkg.sv
@@ -142,6 +142,10 @@
     int window_checks = 0;
     int window_checks_apart = 0;
 
+    // FLAG_LINE reads compared, by bit 31
+    int flag_reads_set = 0;
+    int flag_reads_clear = 0;
+
     // Debug output and the error limit, from plusargs
     bit trace_ahb = 1'b0;
     bit trace_lines = 1'b0;
@@ -1044,11 +1048,12 @@
     // Status and counts against the model
     task automatic check_status(string what);
       logic [31:0] value;
+      logic [31:0] status;
       wtrs_model model;
       model = models[0];
-      ahb_read(REG_STATUS, value);
-      if (value[4:0] !== model.status_word(1'b1)) begin
-        fail($sformatf("%s: STATUS %02h, expected %02h", what, value[4:0], model.status_word(1'b1)));
+      ahb_read(REG_STATUS, status);
+      if (status !== model.status_word(1'b1)) begin
+        fail($sformatf("%s: STATUS %08h, expected %08h", what, status, model.status_word(1'b1)));
       end
       ahb_read(REG_IN_LINE, value);
       if (value != model.in_lines) begin
@@ -1063,15 +1068,30 @@
         fail($sformatf("%s: REC_LINE %0d, expected %0d", what, value, model.rec_lines));
       end
       ahb_read(REG_FLAG_LINE, value);
-      if (value != model.flag_line) begin
-        fail($sformatf("%s: FLAG_LINE %0d, expected %0d", what, value, model.flag_line));
-      end
-      count_window_check(model);
-      $display("[%0t] %s: status %02h, FLAG_LINE %0d, %0d lines in, %0d out, %0d records, %0d window and %0d shift lines, %0d correlation messages applied, %0d discarded",
-               $realtime, what, model.status_word(1'b1), model.flag_line, model.in_lines, model.out_lines,
+      check_flag_word(what, status, value, model);
+      $display("[%0t] %s: status %02h, FLAG_LINE %08h, %0d lines in, %0d out, %0d records, %0d window and %0d shift lines, %0d correlation messages applied, %0d discarded",
+               $realtime, what, model.status_word(1'b1), model.flag_line_word(), model.in_lines, model.out_lines,
                model.rec_lines, model.window_lines, model.shift_lines, model.cor_applied, model.cor_discarded);
     endtask
 
+    // FLAG_LINE against the model, and against a STATUS read made just before it. WINDOW
+    // cannot clear between the two reads, so a set WINDOW must show in bit 31.
+    function automatic void check_flag_word(string what, logic [31:0] status, logic [31:0] flag, wtrs_model model);
+      if (flag !== model.flag_line_word()) begin
+        fail($sformatf("%s: FLAG_LINE %08h, expected %08h (WINDOW %0b, line %0d)", what, flag,
+                       model.flag_line_word(), model.status_window, model.flag_line));
+      end
+      if (status[1] === 1'b1 && flag[31] !== 1'b1) begin
+        fail($sformatf("%s: STATUS read WINDOW set, then FLAG_LINE %08h has bit 31 clear", what, flag));
+      end
+      if (flag[31]) begin
+        flag_reads_set++;
+      end else begin
+        flag_reads_clear++;
+      end
+      count_window_check(model);
+    endfunction
+
     // Count a FLAG_LINE check made while WINDOW is set
     function automatic void count_window_check(wtrs_model model);
       if (model.status_window) begin
@@ -1091,12 +1111,11 @@
       model = models[0];
       ahb_read(REG_STATUS, status);
       ahb_read(REG_FLAG_LINE, flag);
-      if (status[1] !== model.status_window || flag != model.flag_line) begin
-        fail($sformatf("%s: WINDOW %0b and FLAG_LINE %0d, expected %0b and %0d", what, status[1], flag,
-                       model.status_window, model.flag_line));
+      if (status[1] !== model.status_window) begin
+        fail($sformatf("%s: WINDOW %0b, expected %0b", what, status[1], model.status_window));
       end
-      count_window_check(model);
-      $display("[%0t] %s: WINDOW %0b, FLAG_LINE %0d, last flagged line %0d", $realtime, what, status[1], flag,
+      check_flag_word(what, status, flag, model);
+      $display("[%0t] %s: WINDOW %0b, FLAG_LINE %08h, last flagged line %0d", $realtime, what, status[1], flag,
                model.window_last);
     endtask
 
@@ -1584,17 +1603,14 @@
       end
       wait_core_seen();
       ahb_read(REG_FLAG_LINE, value);
-      if (value != models[0].flag_line) begin
-        fail($sformatf("FLAG_LINE %0d after a core reset at the end of flagged line %0d, expected %0d", value, last,
-                       models[0].flag_line));
-      end
+      check_flag_word($sformatf("core reset at the end of flagged line %0d", last), 32'd0, value, models[0]);
       ahb_read(REG_STATUS, value);
       if (value[4:0] !== models[0].status_word(1'b0)) begin
         fail($sformatf("STATUS %02h after a core reset at the end of flagged line %0d, expected %02h", value[4:0],
                        last, models[0].status_word(1'b0)));
       end
-      $display("[%0t] FLAG_LINE as the first access after the core reset: ERROR, and once the core is seen, %0d with STATUS %02h",
-               $realtime, models[0].flag_line, models[0].status_word(1'b0));
+      $display("[%0t] FLAG_LINE as the first access after the core reset: ERROR, and once the core is seen, %08h with STATUS %02h",
+               $realtime, models[0].flag_line_word(), models[0].status_word(1'b0));
     endtask
 
     // Fabric reset cuts a configuration transfer while a swath starts
@@ -2063,16 +2079,16 @@
         ahb_read(REG_STATUS, status);
         ahb_read(REG_FLAG_LINE, flag);
         foreach (models[i]) begin
-          agrees.push_back(status[4:0] === models[i].status_word(1'b1) && flag == models[i].flag_line);
+          agrees.push_back(status[4:0] === models[i].status_word(1'b1) && flag === models[i].flag_line_word());
         end
-        keep_candidates(agrees, $sformatf("START around the end of flagged output line %0d: STATUS %02h and FLAG_LINE %0d, expected %02h and %0d or %02h and %0d",
-                                          line, status[4:0], flag, late.status_word(1'b1), late.flag_line,
-                                          early.status_word(1'b1), early.flag_line));
-        count_window_check(models[0]);
+        keep_candidates(agrees, $sformatf("START around the end of flagged output line %0d: STATUS %02h and FLAG_LINE %08h, expected %02h and %08h or %02h and %08h",
+                                          line, status[4:0], flag, late.status_word(1'b1), late.flag_line_word(),
+                                          early.status_word(1'b1), early.flag_line_word()));
+        check_flag_word($sformatf("START around the end of flagged output line %0d", line), status, flag, models[0]);
         kept.push_back(status[1]);
         ends.push_back(last_group_cycle - write_cycle);
         lines.push_back(line);
-        $display("[%0t] START written at cycle %0d, flagged line %0d taken %0d cycles later: STATUS %02h, FLAG_LINE %0d",
+        $display("[%0t] START written at cycle %0d, flagged line %0d taken %0d cycles later: STATUS %02h, FLAG_LINE %08h",
                  $realtime, write_cycle, line, last_group_cycle - write_cycle, status[4:0], flag);
       end
 
@@ -2593,6 +2609,206 @@
       check_records(next_line - 8, next_line - 1, "correlation");
     endtask
 
+    // Swath whose every line leaves the window
+    function automatic int queue_flagged_swath(int lines, int groups);
+      swath_plan_t p;
+      p = plan(lines, groups);
+      p.cor_per_line = 0;
+      p.z0 = 32'h0005_0000;
+      p.z0_spread = 32'h0000_2000;
+      return queue_swath(p);
+    endfunction
+
+    // STATUS is read while a flagged swath waits at the output, and FLAG_LINE once its first
+    // line is out, as a driver may meet them. WINDOW then reads clear, so bit 31 of FLAG_LINE
+    // alone tells that the line was flagged.
+    task automatic flag_between_reads(int groups, string what);
+      logic [31:0] status;
+      logic [31:0] flag;
+      longint start;
+      int first;
+      sink_hold = 1'b1;
+      first = queue_flagged_swath(3, groups);
+
+      // Hold the swath's first output line at the port
+      start = cycle;
+      while (!(lines_completed == first + 3 && ifm_queue.size() == 0 && vif.pix_out_valid)) begin
+        @(posedge vif.core_clk);
+        if (cycle - start > 10000) begin
+          fail($sformatf("%s: output line %0d never reached the port", what, first));
+          finish_run();
+        end
+      end
+      repeat (40) @(posedge vif.core_clk);
+
+      // STATUS first, with the line still held
+      ahb_read(REG_STATUS, status);
+      if (status[4:0] !== models[0].status_word(1'b1) || status[1] !== 1'b0) begin
+        fail($sformatf("%s: STATUS %02h with output line %0d held at the port, expected %02h", what, status[4:0],
+                       first, models[0].status_word(1'b1)));
+      end
+
+      // Let the line out, then FLAG_LINE
+      sink_hold = 1'b0;
+      start = cycle;
+      while (out_lines_done < first + 1) begin
+        @(posedge vif.core_clk);
+        if (cycle - start > 5000) begin
+          fail($sformatf("%s: output line %0d never ended", what, first));
+          finish_run();
+        end
+      end
+      repeat (8) @(posedge vif.core_clk);
+      if (!(models[0].status_window && models[0].flag_line == first)) begin
+        fail($sformatf("%s: output line %0d does not set WINDOW in the model", what, first));
+      end
+      ahb_read(REG_FLAG_LINE, flag);
+      check_flag_word(what, status, flag, models[0]);
+      if (flag[31] !== 1'b1 || flag[23:0] !== 24'(first)) begin
+        fail($sformatf("%s: STATUS read WINDOW clear, then FLAG_LINE %08h, expected bit 31 set above line %0d", what,
+                       flag, first));
+      end
+      $display("[%0t] %s: STATUS %02h read with output line %0d held, then FLAG_LINE %08h", $realtime, what,
+               status[4:0], first, flag);
+      wait_drained(10000, what);
+      check_status(what);
+    endtask
+
+    // FLAG_LINE in the first fabric cycle after a reset ends must get ERROR
+    task automatic flag_first_access(string what);
+      logic [31:0] value;
+      bit error;
+      int waits;
+      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
+      if (!error) begin
+        fail($sformatf("FLAG_LINE read in the first cycle after the %s gave OKAY %08h", what, value));
+      end
+      $display("[%0t] FLAG_LINE read in the first cycle after the %s: %s", $realtime, what, error ? "ERROR" : "OKAY");
+    endtask
+
+    task automatic wait_lines_out(int count, int limit_cycles, string what);
+      longint start;
+      start = cycle;
+      while (out_lines_done < count) begin
+        @(posedge vif.core_clk);
+        if (cycle - start > limit_cycles) begin
+          fail($sformatf("%s: only %0d of %0d output lines out after %0d cycles", what, out_lines_done, count,
+                         limit_cycles));
+          finish_run();
+        end
+      end
+    endtask
+
+    // Write START to the running core, which clears the sticky flags
+    task automatic clear_flags();
+      write_register(REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1});
+      settle_config();
+      foreach (models[i]) begin
+        models[i].start();
+      end
+    endtask
+
+    // FLAG_LINE bit 31 against WINDOW through reads, START and both resets
+    task automatic run_flag_line();
+      wtrs_config_t flagged;
+      wtrs_config_t unflagged;
+      int first;
+      int window_before;
+      longint start;
+      unflagged = base_config();
+      flagged = unflagged;
+      flagged.x_init[0] = 32'h0005_0000;
+      bring_up(flagged);
+      ready_percent = 100;
+
+      // Output line 0, and later a line of a later swath, flagged between the two reads
+      flag_between_reads(16, "output line 0 flagged between STATUS and FLAG_LINE");
+      clear_flags();
+      flag_between_reads(24, "later output line flagged between STATUS and FLAG_LINE");
+
+      // START accepted with WINDOW set, while a swath inside the window runs
+      write_config(unflagged);
+      settle_config();
+      window_before = models[0].window_lines;
+      first = queue_swath(plan(6, 32));
+      wait_lines_started(first + 2, 20000, "swath inside the window");
+      check_window("WINDOW set before START");
+      clear_flags();
+      if (out_lines_done >= first + 6) begin
+        fail("the swath inside the window ended before START was accepted, so START did not meet traffic");
+      end
+      $display("[%0t] START accepted with %0d of 6 lines of the swath out", $realtime, out_lines_done - first);
+      check_window("START accepted with WINDOW set");
+      wait_drained(20000, "swath inside the window across START");
+      if (models[0].window_lines != window_before) begin
+        fail("the swath inside the window left it in the model");
+      end
+      check_status("START accepted with WINDOW set");
+
+      // Fabric reset alone with WINDOW clear, FLAG_LINE first after it
+      @(posedge vif.fabric_clk);
+      #1;
+      fabric_reset_assert();
+      repeat (3) @(posedge vif.fabric_clk);
+      fabric_reset_release();
+      flag_first_access("fabric reset with WINDOW clear");
+      settle_config(40);
+      wait_core_seen();
+      check_window("fabric reset with WINDOW clear");
+
+      // Fabric reset alone in mid-traffic with WINDOW set: the core keeps WINDOW and FLAG_LINE
+      write_config(flagged);
+      settle_config();
+      first = queue_flagged_swath(8, 48);
+      wait_lines_out(first + 2, 20000, "flagged swath before a fabric reset");
+      check_window("flagged swath before a fabric reset");
+      @(posedge vif.fabric_clk);
+      #1;
+      fabric_reset_assert();
+      repeat (3) @(posedge vif.fabric_clk);
+      fabric_reset_release();
+      flag_first_access("fabric reset with WINDOW set");
+      settle_config(40);
+      wait_core_seen();
+      if (out_lines_done >= first + 8) begin
+        fail("the flagged swath ended before the fabric reset was over, so the reset did not meet traffic");
+      end
+      check_window("flagged swath after a fabric reset");
+      wait_drained(20000, "flagged swath across a fabric reset");
+      check_status("flagged swath across a fabric reset");
+
+      // Core reset alone in mid-line of a flagged swath, FLAG_LINE first after it
+      clear_flags();
+      first = queue_flagged_swath(12, 48);
+      wait_lines_out(first + 1, 20000, "flagged swath before a core reset");
+      check_window("flagged swath before a core reset");
+      start = cycle;
+      while (!(in_line_open && in_groups_in_line >= 8)) begin
+        @(posedge vif.core_clk);
+        if (cycle - start > 20000) begin
+          fail("the flagged swath never reached the middle of an input line");
+          finish_run();
+        end
+      end
+      #(core_period * 0.4);
+      $display("[%0t] core reset during input line %0d with %0d output lines out, WINDOW set", $realtime,
+               lines_started - 1, out_lines_done);
+      core_reset_assert();
+      drop_unfinished_swath();
+      repeat (6) @(posedge vif.core_clk);
+      core_reset_release();
+      @(posedge vif.fabric_clk);
+      flag_first_access("core reset with WINDOW set");
+      wait_core_seen();
+      check_window("core reset with WINDOW set");
+
+      // After the restart, output line 0 of the new count is flagged again
+      start_core();
+      flag_between_reads(16, "output line 0 flagged after a core reset");
+      require_case(window_checks, 6, "FLAG_LINE checks with WINDOW set");
+      require_case(flag_reads_set, 6, "FLAG_LINE reads with bit 31 set");
+    endtask
+
     function new(virtual wtrs_tb_if bus, real period);
       vif = bus;
       core_period = period;
@@ -2632,12 +2848,15 @@
         "ahb": run_ahb();
         "rounding": run_rounding();
         "correlation": run_correlation();
+        "flag_line": run_flag_line();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
       // A swath with two flagged lines must have been read with its first told from its last
       $display("FLAG_LINE checked %0d times with WINDOW set, %0d of them after a later flagged line", window_checks,
                window_checks_apart);
+      $display("FLAG_LINE read %0d times with bit 31 set and %0d times with it clear", flag_reads_set,
+               flag_reads_clear);
       if (models.size() > 0 && models[0].twice_flagged_swaths > 0) begin
         require_case(window_checks_apart, 1, "FLAG_LINE checks with WINDOW set after a later flagged line");
       end
