// Reset synchronizer

module wtrs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic settled;

  // Assert at once, release two edges after the input rises
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta <= 1'b1;
      settled <= meta;
    end
  end

  // Scan test drives the reset straight from its port
  assign rst_n_out = test_mode ? rst_n_in : settled;

endmodule
