// Four-pixel kernel group

module wtrs_kernel_group #(
  parameter int LANES = 4,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                gate_force,
  input  logic                start,
  input  logic [255:0]        operands,
  input  logic [47:0]         weights,
  input  logic [TAG_BITS-1:0] tag,
  output logic                done,
  output logic [63:0]         result,
  output logic [TAG_BITS-1:0] result_tag,
  output logic                busy
);

  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam int PASS_BITS = 2;

  logic [PASS_BITS-1:0] pass;
  logic [PASS_BITS-1:0] pass_now;
  logic                 active;
  logic [PASS_BITS-1:0] slot_pass;
  logic                 slot_active;
  logic [15:0]          lane_result [LANES];
  logic [TAG_BITS-1:0]  tag_hold;
  logic                 tag_clk;
  logic                 result_tag_clk;

  // Step through the passes of a group
  assign pass_now = start ? '0 : pass;
  assign active = start | (pass != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      slot_pass <= '0;
      slot_active <= 1'b0;
      done <= 1'b0;
    end else begin
      if (active & (pass_now != PASS_BITS'(PASSES - 1))) begin
        pass <= pass_now + 1'b1;
      end else begin
        pass <= '0;
      end
      slot_pass <= pass_now;
      slot_active <= active;
      done <= slot_active & (slot_pass == PASS_BITS'(PASSES - 1));
    end
  end

  // Passes or results in flight
  assign busy = (pass != '0) | (slot_pass != '0) | slot_active | done;

  // Lanes, each taking pixel pass * LANES + lane
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [2:0]  pixel_index;
    logic [63:0] pixels;

    assign pixel_index = 3'(lane) + 3'(pass_now * LANES);
    assign pixels = operands[64*pixel_index[1:0] +: 64];

    wtrs_kernel_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .gate_force (gate_force),
      .load       (active & !pixel_index[2]),
      .pixels     (pixels),
      .weights    (weights),
      .result     (lane_result[lane])
    );
  end

  // Result pixels, one clock gate each
  for (genvar pixel = 0; pixel < 4; pixel++) begin : slots
    localparam int LANE = pixel % LANES;
    localparam int PASS = pixel / LANES;

    logic        slot_load;
    logic        slot_clk;
    logic [15:0] value;

    assign slot_load = slot_active & (slot_pass == PASS_BITS'(PASS));

    wtrs_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load | gate_force),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (slot_load) begin
        value <= lane_result[LANE];
      end
    end

    assign result[16*pixel +: 16] = value;
  end

  // Tag alongside the group
  wtrs_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (start | gate_force),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (start) begin
      tag_hold <= tag;
    end
  end

  wtrs_clock_gate u_result_tag_gate (
    .clk         (clk),
    .enable      ((slot_active & (slot_pass == PASS_BITS'(PASSES - 1))) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (result_tag_clk)
  );

  always_ff @(posedge result_tag_clk) begin
    if (slot_active & (slot_pass == PASS_BITS'(PASSES - 1))) begin
      result_tag <= tag_hold;
    end
  end

endmodule
