// Clock gate for the proofs

// The gate stays a black box, and the proof's own script turns every gate into
// the enable of the registers on its gated clock.
module wtrs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
