// Reciprocal divider, radix 4

module wtrs_kf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start with S
  input  logic        start,
  input  logic [31:0] divisor,
  input  logic [5:0]  start_seq,
  output logic        busy,

  // Quotient on the last step, then held until the next start
  output logic        finish,
  output logic [5:0]  finish_seq,
  output logic [23:0] quotient,
  output logic        flag
);

  localparam int STEPS = 12;

  logic        busy_q;
  logic [3:0]  step_q;
  logic        saturate_q;
  logic [31:0] divisor_q;
  logic [5:0]  seq_q;
  logic [32:0] triple_q;
  logic [30:0] remainder_q;
  logic [23:0] quotient_q;
  logic        setup;
  logic        iterate;
  logic        saturate;
  logic [32:0] shifted;
  logic [33:0] minus1;
  logic [33:0] minus2;
  logic [33:0] minus3;
  logic [1:0]  digit;
  logic [30:0] remainder_next;
  logic        operand_clk;
  logic        triple_clk;
  logic        state_clk;

  assign setup = busy_q & (step_q == 4'd0);
  assign iterate = busy_q & (step_q != 4'd0) & !saturate_q;
  assign finish = busy_q & (step_q == 4'(STEPS));
  assign busy = busy_q;
  assign finish_seq = seq_q;
  assign quotient = quotient_q;

  // Capture the operand only when a divide starts
  wtrs_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor_q <= divisor;
    seq_q <= start_seq;
  end

  // Count the setup step and twelve digit steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
      saturate_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (finish) begin
        busy_q <= 1'b0;
      end else if (busy_q) begin
        step_q <= step_q + 4'd1;
      end
      if (setup) begin
        saturate_q <= saturate;
      end
    end
  end

  // S of 256 or less gives a quotient of 2^24 or more, and S <= 0 is flagged
  assign saturate = ($signed(divisor_q) <= 32'sd256);
  assign flag = setup & ($signed(divisor_q) <= 32'sd0);

  // Keep 3S for the digit selection
  wtrs_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    triple_q <= {1'b0, divisor_q} + {divisor_q, 1'b0};
  end

  // Select the largest digit whose multiple fits
  assign shifted = {remainder_q, 2'b00};
  assign minus1 = {1'b0, shifted} - {2'b00, divisor_q};
  assign minus2 = {1'b0, shifted} - {1'b0, divisor_q, 1'b0};
  assign minus3 = {1'b0, shifted} - {1'b0, triple_q};

  always_comb begin
    if (!minus3[33]) begin
      digit = 2'd3;
      remainder_next = minus3[30:0];
    end else if (!minus2[33]) begin
      digit = 2'd2;
      remainder_next = minus2[30:0];
    end else if (!minus1[33]) begin
      digit = 2'd1;
      remainder_next = minus1[30:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[30:0];
    end
  end

  // Start from 2^32 >> 24 and shift in two quotient bits a step
  wtrs_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (setup | iterate),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (setup) begin
      remainder_q <= 31'd256;
      quotient_q <= saturate ? 24'hFF_FFFF : 24'h00_0000;
    end else begin
      remainder_q <= remainder_next;
      quotient_q <= {quotient_q[21:0], digit};
    end
  end

endmodule
