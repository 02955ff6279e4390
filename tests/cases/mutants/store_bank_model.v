// Trajectory-store bank as plain memory

// Stands in for the 256x64 macro in the mutant proofs, in both designs alike, so
// that an access the design makes while idle is judged by what it does to the
// record and to the read data, and not by the macro's pins.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] read_q;

  // Write with the bit mask, read into the output register
  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && A_REN && !A_WEN) begin
      read_q <= memory[A_ADDR];
    end
  end

  assign A_DOUT = read_q;

endmodule
