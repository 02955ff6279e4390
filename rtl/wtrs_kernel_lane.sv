// Four-tap kernel lane

module wtrs_kernel_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        gate_force,
  input  logic        load,
  input  logic [63:0] pixels,
  input  logic [47:0] weights,
  output logic [15:0] result
);

  // Any 12-bit weights keep a pair of products in 29 bits and all four in 30
  localparam int PAIR_BITS = 29;
  localparam int SUM_BITS = 30;

  logic signed [16:0]          pixel [4];
  logic signed [11:0]          weight [4];
  logic signed [27:0]          product [4];
  logic signed [PAIR_BITS-1:0] low_pair;
  logic signed [PAIR_BITS-1:0] high_pair;
  logic signed [SUM_BITS-1:0]  sum;
  logic                        pair_clk;

  // Multiply, then add the products two by two with the rounding term in the upper pair.
  // The pairs are registered so that the final add and the clamp get a cycle of their own.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pixel[k] = {1'b0, pixels[16*k +: 16]};
      weight[k] = weights[12*k +: 12];
      product[k] = pixel[k] * weight[k];
    end
  end

  wtrs_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (load) begin
      low_pair <= PAIR_BITS'(product[0]) + PAIR_BITS'(product[1]);
      high_pair <= PAIR_BITS'(product[2]) + PAIR_BITS'(product[3]) + PAIR_BITS'(512);
    end
  end

  // Add the pairs, shift out the fraction and clamp to the pixel range
  assign sum = SUM_BITS'(low_pair) + SUM_BITS'(high_pair);

  always_comb begin
    if (sum[SUM_BITS-1]) begin
      result = 16'd0;
    end else if (sum[SUM_BITS-2:26] != '0) begin
      result = 16'hffff;
    end else begin
      result = sum[25:10];
    end
  end

endmodule
