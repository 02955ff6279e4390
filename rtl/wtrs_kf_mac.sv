// Multiply-accumulate pipeline

module wtrs_kf_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_force,

  // Issue with A and B
  input  logic        issue,
  input  logic        issue_subtract,
  input  logic [5:0]  issue_c,
  input  logic [4:0]  issue_dest,
  input  logic [5:0]  issue_seq,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  // C is read in the accumulate stage
  output logic [5:0]  c_select,
  input  logic [31:0] c_value,

  // Result on the bypass in the next cycle
  output logic        wake,
  output logic [5:0]  wake_seq,
  output logic [4:0]  wake_dest,

  // Accumulator, written back a cycle later
  output logic        result_valid,
  output logic [4:0]  result_dest,
  output logic [31:0] result,
  output logic        busy
);

  typedef struct packed {
    logic       subtract;
    logic [5:0] c;
    logic [4:0] dest;
    logic [5:0] seq;
  } control_t;

  logic               valid1_q;
  logic               valid2_q;
  logic               valid3_q;
  logic               result_valid_q;
  control_t           control1_q;
  control_t           control2_q;
  control_t           control3_q;
  logic [31:0]        a_q;
  logic [31:0]        b_q;
  logic signed [31:0] high_high_q;
  logic signed [32:0] high_low_q;
  logic signed [32:0] low_high_q;
  logic [31:0]        low_low_q;
  logic signed [47:0] rounded_q;
  logic [4:0]         result_dest_q;
  logic [31:0]        result_q;
  logic signed [31:0] high_high;
  logic signed [32:0] high_low;
  logic signed [32:0] low_high;
  logic [31:0]        low_low;
  logic signed [63:0] product;
  logic signed [31:0] rounded32;
  logic signed [32:0] sum;
  logic [31:0]        accumulated;
  logic               operand_clk;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               result_clk;

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      valid1_q <= issue;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      result_valid_q <= valid3_q;
    end
  end

  assign busy = valid1_q | valid2_q | valid3_q | result_valid_q;

  // Operands change only when an operation issues
  wtrs_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue | gate_force),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    control1_q <= '{subtract: issue_subtract, c: issue_c, dest: issue_dest, seq: issue_seq};
  end

  // Form four 16x16 partial products
  assign high_high = $signed(a_q[31:16]) * $signed(b_q[31:16]);
  assign high_low = $signed(a_q[31:16]) * $signed({1'b0, b_q[15:0]});
  assign low_high = $signed({1'b0, a_q[15:0]}) * $signed(b_q[31:16]);
  assign low_low = a_q[15:0] * b_q[15:0];

  wtrs_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q | gate_force),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    high_high_q <= high_high;
    high_low_q <= high_low;
    low_high_q <= low_high;
    low_low_q <= low_low;
    control2_q <= control1_q;
  end

  // Add the partial products with half an LSB, keep bits 63:16
  assign product = (64'(high_high_q) <<< 32) + (64'(high_low_q) <<< 16) + (64'(low_high_q) <<< 16)
                 + $signed({32'd0, low_low_q}) + 64'sd32768;

  wtrs_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2_q | gate_force),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    rounded_q <= product[63:16];
    control3_q <= control2_q;
  end

  // Saturate the rounded product, then add or subtract C and saturate again
  assign c_select = control3_q.c;
  assign rounded32 = (rounded_q[47:31] == {17{rounded_q[31]}}) ? rounded_q[31:0]
                   : rounded_q[47] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  assign sum = control3_q.subtract ? $signed({c_value[31], c_value}) - $signed({rounded32[31], rounded32})
                                   : $signed({c_value[31], c_value}) + $signed({rounded32[31], rounded32});
  assign accumulated = (sum[32] == sum[31]) ? sum[31:0]
                     : sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  wtrs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid3_q | gate_force),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= accumulated;
    result_dest_q <= control3_q.dest;
  end

  assign wake = valid3_q;
  assign wake_seq = control3_q.seq;
  assign wake_dest = control3_q.dest;
  assign result_valid = result_valid_q;
  assign result_dest = result_dest_q;
  assign result = result_q;

endmodule
