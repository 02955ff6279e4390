// Bank watch of the white-box bench

// Count every select of a line-buffer or trajectory-store bank
module wtrs_bank_watch #(
  parameter bit STORE = 1'b0
) (
  input logic clock,
  input logic select
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge clock) begin
    if (select === 1'b1) begin
      wtrs_bench_pkg::count_bank_select(STORE);
    end
  end

endmodule

// Attach a watch to each bank macro, so that it finds the banks in the RTL and in a netlist alike
bind RM_IHPSG13_1P_512x64_c2_bm_bist wtrs_bank_watch #(.STORE(1'b0)) line_watch (
  .clock  (A_CLK),
  .select (A_MEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist wtrs_bank_watch #(.STORE(1'b1)) store_watch (
  .clock  (A_CLK),
  .select (A_MEN)
);
