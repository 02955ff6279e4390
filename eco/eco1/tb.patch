--- a/tb/wtrs_bench_pkg.sv
+++ b/tb/wtrs_bench_pkg.sv
@@ -11,6 +11,8 @@
   localparam int AHB_WAIT_LIMIT = 400;
   localparam int ERROR_LIMIT = 20;
   localparam int SKID_GROUPS = 3;
+  localparam int START_SWEEP = 9;
+  localparam int START_RELEASE = 1;
 
   // Bank selects, counted by the bank watch of the white-box bench
   longint line_bank_selects = 0;
@@ -109,6 +111,7 @@
     bit in_line_open = 1'b0;
     longint out_line_start[$];
     realtime out_line_time[$];
+    longint last_group_cycle = 0;
 
     // Output checks
     bit core_stopped = 1'b1;
@@ -128,11 +131,17 @@
     bit cor_offered = 1'b0;
     int sink_burst = 0;
     bit sink_ready = 1'b0;
+    bit sink_hold = 1'b0;
     bit ahb_data_phase = 1'b0;
     bit ahb_error_first = 1'b0;
     realtime last_fabric_edge = 0.0;
+    realtime last_core_edge = 0.0;
     int reset_edges = 0;
 
+    // FLAG_LINE checks made while WINDOW was set, and those with a later flagged line
+    int window_checks = 0;
+    int window_checks_apart = 0;
+
     // Debug output and the error limit, from plusargs
     bit trace_ahb = 1'b0;
     bit trace_lines = 1'b0;
@@ -319,6 +328,7 @@
       out_in_line = !vif.pix_out_eol;
       if (vif.pix_out_eol) begin
         out_lines_done++;
+        last_group_cycle = cycle;
       end
     endfunction
 
@@ -487,13 +497,14 @@
         sink_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
         sink_burst = (ready_burst > 0) ? $urandom_range(ready_burst) : 0;
       end
-      vif.pix_out_ready <= sink_ready;
+      vif.pix_out_ready <= sink_ready && !sink_hold;
     endfunction
 
     // Everything in the core domain, in a fixed order at each edge
     task automatic core_loop();
       forever begin
         @(posedge vif.core_clk);
+        last_core_edge = $realtime;
         monitor_edge();
         pixel_sender_edge();
         word_sender_edge();
@@ -1055,9 +1066,38 @@
       if (value != model.flag_line) begin
         fail($sformatf("%s: FLAG_LINE %0d, expected %0d", what, value, model.flag_line));
       end
-      $display("[%0t] %s: status %02h, %0d lines in, %0d out, %0d records, %0d window and %0d shift lines, %0d correlation messages applied, %0d discarded",
-               $realtime, what, model.status_word(1'b1), model.in_lines, model.out_lines, model.rec_lines,
-               model.window_lines, model.shift_lines, model.cor_applied, model.cor_discarded);
+      count_window_check(model);
+      $display("[%0t] %s: status %02h, FLAG_LINE %0d, %0d lines in, %0d out, %0d records, %0d window and %0d shift lines, %0d correlation messages applied, %0d discarded",
+               $realtime, what, model.status_word(1'b1), model.flag_line, model.in_lines, model.out_lines,
+               model.rec_lines, model.window_lines, model.shift_lines, model.cor_applied, model.cor_discarded);
+    endtask
+
+    // Count a FLAG_LINE check made while WINDOW is set
+    function automatic void count_window_check(wtrs_model model);
+      if (model.status_window) begin
+        window_checks++;
+        if (model.window_last != model.flag_line) begin
+          window_checks_apart++;
+        end
+      end
+    endfunction
+
+    // WINDOW and FLAG_LINE alone. Once the first flagged line of a swath has ended, further
+    // lines leave both unchanged, so they can be read while the swath is still in flight.
+    task automatic check_window(string what);
+      logic [31:0] status;
+      logic [31:0] flag;
+      wtrs_model model;
+      model = models[0];
+      ahb_read(REG_STATUS, status);
+      ahb_read(REG_FLAG_LINE, flag);
+      if (status[1] !== model.status_window || flag != model.flag_line) begin
+        fail($sformatf("%s: WINDOW %0b and FLAG_LINE %0d, expected %0b and %0d", what, status[1], flag,
+                       model.status_window, model.flag_line));
+      end
+      count_window_check(model);
+      $display("[%0t] %s: WINDOW %0b, FLAG_LINE %0d, last flagged line %0d", $realtime, what, status[1], flag,
+               model.window_last);
     endtask
 
     // Read records back over TRAJ and compare with every candidate
@@ -1418,7 +1458,7 @@
           finish_run();
         end
       end
-      if (!(models[0].status_window && models[0].flag_line == cut_line)) begin
+      if (!(models[0].status_window && models[0].window_last == cut_line)) begin
         fail($sformatf("output line %0d does not leave the window in the model", cut_line));
       end
       #(core_period * 0.4);
@@ -1465,6 +1505,96 @@
       if (!seen) begin
         fail("XFER bit 1 stayed clear for 16 fabric cycles after the core reset ended");
       end
+
+      // Core resets as the last flagged line of a swath ends
+      for (int lead = -1; lead <= 1; lead++) begin
+        reset_meets_flag(lead);
+      end
+    endtask
+
+    // Core reset around the end of the last flagged line of a swath: lead -1 while the line's
+    // last group still waits, 0 while it is offered with ready high, and 1 a cycle after it is taken
+    task automatic reset_meets_flag(int lead);
+      swath_plan_t p;
+      logic [31:0] value;
+      bit error;
+      int waits;
+      int first;
+      int last;
+      longint start;
+      string when;
+      start_core();
+
+      // The first line stays in the window, and each later one measures five lines further
+      p = plan(5, 16);
+      p.cor_per_line = 0;
+      p.z0 = 32'h0000_4000;
+      p.z0_step = 32'h0005_0000;
+      p.z0_spread = 32'h0000_1000;
+      first = queue_swath(p);
+      last = first + 4;
+
+      // Read both once two flagged lines are out, while the swath runs on
+      start = cycle;
+      while (out_lines_done < first + 3) begin
+        @(posedge vif.core_clk);
+        if (cycle - start > 20000) begin
+          fail($sformatf("output line %0d of the out-of-window swath never ended", first + 2));
+          finish_run();
+        end
+      end
+      check_window($sformatf("out-of-window swath from line %0d", first));
+
+      // Look just after each core edge for the group on the port
+      start = cycle;
+      forever begin
+        @(posedge vif.core_clk);
+        #(core_period * 0.1);
+        if (lead <= 0 && out_lines_done == last && out_in_line && out_line_groups == p.groups - 1 + lead
+            && vif.pix_out_valid && vif.pix_out_ready) begin
+          break;
+        end
+        if (lead > 0 && out_lines_done == last + 1 && last_group_cycle == cycle - 1) begin
+          break;
+        end
+        if (cycle - start > 20000) begin
+          fail($sformatf("the last group of output line %0d never reached the port", last));
+          finish_run();
+        end
+      end
+      if (!(models[0].status_window && models[0].window_last == last)) begin
+        fail($sformatf("output line %0d does not leave the window in the model", last));
+      end
+      case (lead)
+        -1: when = $sformatf("a cycle before the last group of flagged output line %0d is taken", last);
+        0: when = $sformatf("while the last group of flagged output line %0d is offered with ready high", last);
+        default: when = $sformatf("a cycle after the last group of flagged output line %0d was taken", last);
+      endcase
+      $display("[%0t] core reset %s", $realtime, when);
+      core_reset_assert();
+      drop_unfinished_swath();
+      repeat (6) @(posedge vif.core_clk);
+      core_reset_release();
+
+      // FLAG_LINE first, before the fabric domain can see the core out of reset
+      @(posedge vif.fabric_clk);
+      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
+      if (!error) begin
+        fail($sformatf("FLAG_LINE read in the first fabric cycle after the core reset gave OKAY %0d", value));
+      end
+      wait_core_seen();
+      ahb_read(REG_FLAG_LINE, value);
+      if (value != models[0].flag_line) begin
+        fail($sformatf("FLAG_LINE %0d after a core reset at the end of flagged line %0d, expected %0d", value, last,
+                       models[0].flag_line));
+      end
+      ahb_read(REG_STATUS, value);
+      if (value[4:0] !== models[0].status_word(1'b0)) begin
+        fail($sformatf("STATUS %02h after a core reset at the end of flagged line %0d, expected %02h", value[4:0],
+                       last, models[0].status_word(1'b0)));
+      end
+      $display("[%0t] FLAG_LINE as the first access after the core reset: ERROR, and once the core is seen, %0d with STATUS %02h",
+               $realtime, models[0].flag_line, models[0].status_word(1'b0));
     endtask
 
     // Fabric reset cuts a configuration transfer while a swath starts
@@ -1522,6 +1652,42 @@
                delay, (models[0].swaths[first].configuration.x_init[0] == next.x_init[0]) ? "new" : "previous");
     endtask
 
+    // Flagged lines, then a fabric reset with FLAG_LINE as the first access after it. The
+    // transfer that follows carries no START, so WINDOW and FLAG_LINE keep their values.
+    task automatic fabric_reset_keeps_flag();
+      wtrs_config_t configuration;
+      swath_plan_t p;
+      logic [31:0] value;
+      bit error;
+      int waits;
+      int first;
+      configuration = current_config();
+      configuration.x_init[0] = 32'h0005_0000;
+      write_config(configuration);
+      settle_config();
+      p = plan(4, 16);
+      p.cor_per_line = 0;
+      p.z0 = 32'h0005_0000;
+      p.z0_spread = 32'h0000_2000;
+      first = queue_swath(p);
+      wait_drained(20000, "out-of-window swath");
+      check_status("out-of-window swath");
+      @(posedge vif.fabric_clk);
+      #1;
+      fabric_reset_assert();
+      repeat (3) @(posedge vif.fabric_clk);
+      fabric_reset_release();
+      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
+      if (!error) begin
+        fail($sformatf("FLAG_LINE read in the first cycle after the fabric reset gave OKAY %0d", value));
+      end
+      $display("[%0t] FLAG_LINE read in the first cycle after the fabric reset: %s", $realtime,
+               error ? "ERROR" : "OKAY");
+      settle_config(40);
+      wait_core_seen();
+      check_status("out-of-window swath after a fabric reset");
+    endtask
+
     // Fabric reset alone, in mid-traffic and with an access in the first cycle after it
     task automatic run_fabric_reset();
       wtrs_config_t configuration;
@@ -1597,6 +1763,7 @@
         cut_transfer(cuts[i]);
       end
       check_status("cut transfers");
+      fabric_reset_keeps_flag();
     endtask
 
     // Configuration takes effect at the next swath only
@@ -1818,6 +1985,118 @@
       shift_limit(32'hFFE0_0000, 1'b0);
       shift_limit(32'h0020_0001, 1'b1);
       shift_limit(32'hFFDF_FFFF, 1'b1);
+      start_meets_flag();
+    endtask
+
+    // START accepted around the end of a flagged line. The sink holds a flagged one-line swath,
+    // then lets it go a set number of cycles after a START write, and that number is swept a
+    // cycle at a time across the acceptance.
+    task automatic start_meets_flag();
+      wtrs_config_t configuration;
+      bit kept[$];
+      longint ends[$];
+      int lines[$];
+      int turns;
+      int meeting;
+      ready_percent = 100;
+      configuration = current_config();
+      configuration.x_init = '{32'h0005_0000, 0, 0, 0};
+      write_config(configuration);
+      settle_config();
+      for (int offset = 0; offset < START_SWEEP; offset++) begin
+        wtrs_model late;
+        wtrs_model early;
+        logic [31:0] status;
+        logic [31:0] flag;
+        logic [31:0] unused;
+        bit agrees[$];
+        bit error;
+        int waits;
+        int line;
+        longint start;
+        longint write_cycle;
+
+        // Hold a flagged one-line swath at the output
+        sink_hold = 1'b1;
+        line = queue_line(8, 1'b1, 0, 1, 1'b1);
+        queue_ifm(32'h0005_0000, 0, 0, line + 1);
+        start = cycle;
+        while (!(lines_completed == line + 1 && ifm_queue.size() == 0 && vif.pix_out_valid)) begin
+          @(posedge vif.core_clk);
+          if (cycle - start > 5000) begin
+            fail($sformatf("flagged output line %0d never reached the port", line));
+            finish_run();
+          end
+        end
+        repeat (40) @(posedge vif.core_clk);
+
+        // One candidate takes START before the line ends, the other after it
+        late = models[0];
+        early = late.clone();
+        early.start();
+        models.delete();
+        models.push_back(late);
+        models.push_back(early);
+
+        // Write START at a fabric edge in the first half of a core cycle, so that every step
+        // sees the same acceptance delay, and release the sink offset cycles later
+        do begin
+          @(posedge vif.fabric_clk);
+        end while ($realtime - last_core_edge > core_period / 2.0);
+        write_cycle = cycle;
+        transfer_pending = 1'b1;
+        fork
+          ahb_access(1'b1, REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1}, unused, error, waits, 3'd2, 1'b1);
+          begin
+            wait (cycle >= write_cycle + START_RELEASE + offset);
+            sink_hold = 1'b0;
+          end
+        join
+        if (error) begin
+          fail("START write during a held output line gave ERROR");
+        end
+        wait_drained(5000, $sformatf("START %0d cycles ahead of the sink's release", START_RELEASE + offset));
+        settle_config();
+        late.start();
+
+        // Either outcome may stand, but FLAG_LINE must follow WINDOW
+        ahb_read(REG_STATUS, status);
+        ahb_read(REG_FLAG_LINE, flag);
+        foreach (models[i]) begin
+          agrees.push_back(status[4:0] === models[i].status_word(1'b1) && flag == models[i].flag_line);
+        end
+        keep_candidates(agrees, $sformatf("START around the end of flagged output line %0d: STATUS %02h and FLAG_LINE %0d, expected %02h and %0d or %02h and %0d",
+                                          line, status[4:0], flag, late.status_word(1'b1), late.flag_line,
+                                          early.status_word(1'b1), early.flag_line));
+        count_window_check(models[0]);
+        kept.push_back(status[1]);
+        ends.push_back(last_group_cycle - write_cycle);
+        lines.push_back(line);
+        $display("[%0t] START written at cycle %0d, flagged line %0d taken %0d cycles later: STATUS %02h, FLAG_LINE %0d",
+                 $realtime, write_cycle, line, last_group_cycle - write_cycle, status[4:0], flag);
+      end
+
+      // Lines that end before the acceptance are cleared by it and later ones are kept, so the
+      // outcome turns once. If it turns between two lines that ended one cycle apart, one of them
+      // ended in the very cycle of the acceptance (the first, as its flag is dropped).
+      turns = 0;
+      meeting = -1;
+      for (int i = 1; i < kept.size(); i++) begin
+        if (kept[i] != kept[i - 1]) begin
+          turns++;
+          if (!kept[i - 1] && ends[i] == ends[i - 1] + 1) begin
+            meeting = i - 1;
+          end
+        end
+      end
+      if (turns != 1) begin
+        fail($sformatf("the outcome of the START sweep turned %0d times, once expected", turns));
+      end else if (meeting < 0) begin
+        fail("the outcome of the START sweep turned between lines that did not end one cycle apart, so the cycle of the acceptance was not met");
+      end else begin
+        $display("[%0t] START sweep: flagged lines %0d and %0d, taken %0d and %0d cycles after the write, ended one cycle apart on either side of the turn, so one of them met the START acceptance",
+                 $realtime, lines[meeting], lines[meeting + 1], ends[meeting], ends[meeting + 1]);
+      end
     endtask
 
     function automatic wtrs_config_t random_config();
@@ -2355,6 +2634,13 @@
         "correlation": run_correlation();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
+
+      // A swath with two flagged lines must have been read with its first told from its last
+      $display("FLAG_LINE checked %0d times with WINDOW set, %0d of them after a later flagged line", window_checks,
+               window_checks_apart);
+      if (models.size() > 0 && models[0].twice_flagged_swaths > 0) begin
+        require_case(window_checks_apart, 1, "FLAG_LINE checks with WINDOW set after a later flagged line");
+      end
       finish_run();
     endtask
 
