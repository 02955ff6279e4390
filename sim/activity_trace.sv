// Switching activity for power runs

module wtrs_activity_trace;

  timeunit 1ns;
  timeprecision 1ps;

  wainscot_trs_tb bench ();

  // Dump the design's switching over the window that the run names
  // Without a window the testbench runs alone and ends itself, which is how
  // the window is found in the first place.
  initial begin
    string path;
    longint from_ns;
    longint to_ns;
    bit has_from;
    bit has_to;
    if (!$value$plusargs("activity=%s", path)) begin
      path = "activity.vcd";
    end
    has_from = $value$plusargs("from_ns=%d", from_ns);
    has_to = $value$plusargs("to_ns=%d", to_ns);
    if (has_from != has_to) begin
      $fatal(1, "activity window incomplete: give both +from_ns and +to_ns");
    end
    if (has_from) begin
      if (to_ns <= from_ns) begin
        $fatal(1, "activity window empty: %0d ns to %0d ns", from_ns, to_ns);
      end
      #(from_ns * 1ns);
      $display("activity: dumping %s from %0d ns", path, from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("activity: window closed at %0d ns", to_ns);
      $finish;
    end
  end

endmodule
