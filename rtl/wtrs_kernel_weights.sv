// Catmull-Rom weight table

module wtrs_kernel_weights (
  input  logic [4:0]  phase,
  output logic [47:0] weights
);

  // Four 12-bit weights of one phase
  function automatic logic [47:0] phase_weights(input int k);
    int          w0;
    logic [11:0] w1;
    int          w2;
    int          w3;
    w0 = (-k * k * k + 64 * k * k - 1024 * k + 32) >>> 6;
    w2 = (-3 * k * k * k + 128 * k * k + 1024 * k + 32) >>> 6;
    w3 = (k * k * k - 32 * k * k + 32) >>> 6;
    w1 = 12'(1024 - w0 - w2 - w3);
    return {w3[11:0], w2[11:0], w1, w0[11:0]};
  endfunction

  function automatic logic [32*48-1:0] build_table();
    logic [32*48-1:0] entries;
    for (int k = 0; k < 32; k++) begin
      entries[48*k +: 48] = phase_weights(k);
    end
    return entries;
  endfunction

  localparam logic [32*48-1:0] TABLE = build_table();

  assign weights = TABLE[48*phase +: 48];

endmodule
