// Measurement message receiver

module wtrs_est_stream
  import wtrs_pkg::*;
#(
  parameter int  FIRST_BITS = 30,
  parameter bit  TAGGED = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Port
  input  logic [31:0]           in_data,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  core_run,
  output logic                  busy,

  // Completed messages
  input  logic [LINE_BITS-1:0]  tag,
  output logic                  complete,

  // Oldest message
  output logic                  head_valid,
  output logic [FIRST_BITS-1:0] head_word0,
  output logic [29:0]           head_word1,
  output logic [29:0]           head_word2,
  output logic [LINE_BITS-1:0]  head_tag,
  input  logic                  pop
);

  localparam int DEPTH = 4;

  logic                  ready_q;
  logic                  word_valid_q;
  logic [31:0]           word_q;
  logic [1:0]            expect_q;
  logic [FIRST_BITS-1:0] held0_q;
  logic [29:0]           held1_q;
  logic [1:0]            head_q;
  logic [1:0]            tail_q;
  logic [2:0]            count_q;
  logic [2:0]            count_next;
  logic                  accept;
  logic [1:0]            index;
  logic                  take0;
  logic                  take1;
  logic [FIRST_BITS-1:0] slot0 [DEPTH];
  logic [29:0]           slot1 [DEPTH];
  logic [29:0]           slot2 [DEPTH];
  logic                  word_clk;
  logic                  held0_clk;
  logic                  held1_clk;
  logic [DEPTH-1:0]      slot_clk;

  assign accept = in_valid & ready_q;
  assign in_ready = ready_q;

  // Register the port word
  wtrs_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= in_data;
  end

  // Frame by the index in bits 31:30
  assign index = word_q[31:30];
  assign take0 = word_valid_q & (index == 2'd0);
  assign take1 = word_valid_q & (index == 2'd1) & (expect_q == 2'd1);
  assign complete = word_valid_q & (index == 2'd2) & (expect_q == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      expect_q <= 2'd0;
    end else begin
      word_valid_q <= accept;
      if (take0) begin
        expect_q <= 2'd1;
      end else if (take1) begin
        expect_q <= 2'd2;
      end else if (word_valid_q) begin
        expect_q <= 2'd0;
      end
    end
  end

  // Hold words 0 and 1 of the partial message
  wtrs_clock_gate u_held0_gate (
    .clk         (clk),
    .enable      (take0),
    .test_enable (scan_en),
    .gated_clk   (held0_clk)
  );

  always_ff @(posedge held0_clk) begin
    held0_q <= word_q[FIRST_BITS-1:0];
  end

  wtrs_clock_gate u_held1_gate (
    .clk         (clk),
    .enable      (take1),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  always_ff @(posedge held1_clk) begin
    held1_q <= word_q[29:0];
  end

  // Store a completed message at the tail
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic [FIRST_BITS-1:0] word0_q;
    logic [29:0]           word1_q;
    logic [29:0]           word2_q;

    wtrs_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((complete & (tail_q == 2'(s)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      word0_q <= held0_q;
      word1_q <= held1_q;
      word2_q <= word_q[29:0];
    end

    assign slot0[s] = word0_q;
    assign slot1[s] = word1_q;
    assign slot2[s] = word2_q;
  end

  // Tag each message with the count given in its completing cycle
  if (TAGGED) begin : g_tag
    logic [LINE_BITS-1:0] slot_tag [DEPTH];

    for (genvar s = 0; s < DEPTH; s++) begin : g_slot_tag
      logic [LINE_BITS-1:0] tag_q;

      always_ff @(posedge slot_clk[s]) begin
        tag_q <= tag;
      end

      assign slot_tag[s] = tag_q;
    end

    assign head_tag = slot_tag[head_q];
  end else begin : g_untagged
    assign head_tag = '0;
  end

  // Count messages; ready follows the count a cycle later
  assign count_next = count_q + {2'b0, complete} - {2'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (complete) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_next;
      ready_q <= core_run & (count_next != 3'(DEPTH));
    end
  end

  // Report work while a word is framed or ready has yet to follow core_run
  assign busy = word_valid_q | (ready_q != (core_run & (count_q != 3'(DEPTH))));

  assign head_valid = (count_q != 3'd0);
  assign head_word0 = slot0[head_q];
  assign head_word1 = slot1[head_q];
  assign head_word2 = slot2[head_q];

  // Hold the checks off until a reset has been applied. Only assertions read
  // this flag, so synthesis drops it, and as a two-state variable it starts at
  // 0 even in simulations that draw random start values.
  bit reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // A completed message never finds the queue full, because ready was low
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(complete && count_q == 3'(DEPTH)));

endmodule
