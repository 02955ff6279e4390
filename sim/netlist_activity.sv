// Netlist activity runs

module wtrs_netlist_activity;

  timeunit 1ns;
  timeprecision 1ps;

  wainscot_trs_tb bench ();

  // End the run where the window closes
  // The simulator counts activity from the window's start, which its command
  // line gives. Without a window the testbench runs alone and ends itself,
  // which is how the window is found in the first place.
  initial begin
    longint from_ns;
    longint to_ns;
    bit has_from;
    bit has_to;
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
      $display("activity: window opened at %0d ns", from_ns);
      #((to_ns - from_ns) * 1ns);
      $display("activity: window closed at %0d ns", to_ns);
      $finish;
    end
  end

endmodule
