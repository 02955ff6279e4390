// Switching activity for power runs

module wtrs_activity_trace;

  timeunit 1ns;
  timeprecision 1ps;

  wainscot_trs_tb bench ();

  // Dump the design's switching over the window that the run names
  initial begin
    string path;
    longint from_ns;
    longint to_ns;
    if (!$value$plusargs("activity=%s", path)) begin
      path = "activity.vcd";
    end
    if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns)) begin
      $fatal(1, "activity window missing: give +from_ns and +to_ns");
    end
    #(from_ns * 1ns);
    $display("activity: dumping %s from %0d ns", path, from_ns);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    #((to_ns - from_ns) * 1ns);
    $display("activity: window closed at %0d ns", to_ns);
    $finish;
  end

endmodule
