// Filter operation sequencer

module wtrs_kf_sequencer
  import wtrs_est_pkg::*;
#(
  parameter int WINDOW = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Line program
  input  logic       start,
  input  logic       first_line,
  input  logic       extend,
  output logic       drained,

  // Issue
  output logic       issue_mac,
  output logic       issue_div,
  output logic       issue_subtract,
  output logic [5:0] issue_a,
  output logic [5:0] issue_b,
  output logic [5:0] issue_c,
  output logic [4:0] issue_dest,
  output logic [5:0] issue_seq,
  input  logic       mac_busy,
  input  logic       div_busy,

  // Results about to reach the bypass
  input  logic       mac_wake,
  input  logic [5:0] mac_wake_seq,
  input  logic [4:0] mac_wake_dest,
  input  logic       div_wake,
  input  logic [5:0] div_wake_seq
);

  localparam int SLOT_BITS = $clog2(WINDOW + 1);

  // Pad the program with empty operations to the reach of the 7-bit counter,
  // which reads past the last operation while it stands at the limit
  localparam logic [128*OP_BITS-1:0] PROGRAM_TABLE = (128*OP_BITS)'(PROGRAM);

  typedef struct packed {
    op_t        op;
    logic [5:0] seq;
    logic [5:0] tag_a;
    logic [5:0] tag_b;
    logic [5:0] tag_c;
  } entry_t;

  // Program counter and limit
  logic [6:0] pc_q;
  logic [6:0] limit_q;
  logic       at_limit;
  op_t        next_op;
  logic       dispatch;

  // Window, oldest entry at slot 0
  logic [SLOT_BITS-1:0] count_q;
  entry_t               entry_q [WINDOW];
  logic [5:0]           writer_q [32];
  logic [WINDOW-1:0]    wait_a_q;
  logic [WINDOW-1:0]    wait_b_q;
  logic [WINDOW-1:0]    wait_c_q;
  logic [5:0]           seq_q;

  // Youngest writer of each register and whether its result is still due
  logic [REGISTERS-1:0] due_c_q;
  logic [REGISTERS-1:0] due_ab_q;
  logic [31:0]          due_c;
  logic [31:0]          due_ab;

  logic [WINDOW-1:0]    valid;
  logic [WINDOW-1:0]    conflict;
  logic [WINDOW-1:0]    ready;
  logic [WINDOW-1:0]    woken_a;
  logic [WINDOW-1:0]    woken_b;
  logic [WINDOW-1:0]    woken_c;
  logic                 issue;
  logic [SLOT_BITS-1:0] select;
  entry_t               selected;
  logic [SLOT_BITS-1:0] count_after;
  entry_t               arriving;
  logic                 arriving_wait_a;
  logic                 arriving_wait_b;
  logic                 arriving_wait_c;
  entry_t               entry_next [WINDOW];
  logic [WINDOW-1:0]    wait_a_next;
  logic [WINDOW-1:0]    wait_b_next;
  logic [WINDOW-1:0]    wait_c_next;
  logic [WINDOW-1:0]    entry_load;
  logic [WINDOW-1:0]    entry_clk;
  logic [REGISTERS-1:0] writer_load;
  logic [REGISTERS-1:0] writer_clk;

  // Walk the program up to the limit
  assign next_op = op_t'(PROGRAM_TABLE[32'(pc_q) * OP_BITS +: OP_BITS]);
  assign at_limit = (pc_q == limit_q);
  assign dispatch = !at_limit && ((count_q != SLOT_BITS'(WINDOW)) || issue);
  assign drained = at_limit && (count_q == '0) && !mac_busy && !div_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_q <= '0;
      limit_q <= '0;
      seq_q <= '0;
    end else begin
      if (start) begin
        pc_q <= first_line ? 7'(TIME_OPS) : 7'd0;
        limit_q <= 7'(IFM_END);
      end else begin
        if (dispatch) begin
          pc_q <= pc_q + 7'd1;
        end
        if (extend) begin
          limit_q <= 7'(PROGRAM_OPS);
        end
      end
      if (dispatch) begin
        seq_q <= seq_q + 6'd1;
      end
    end
  end

  // Hold an entry back while an older one still reads or writes its destination
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      valid[k] = (SLOT_BITS'(k) < count_q);
      conflict[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (entry_q[j].op.dest == entry_q[k].op.dest
            || entry_q[j].op.a == {1'b0, entry_q[k].op.dest}
            || entry_q[j].op.b == {1'b0, entry_q[k].op.dest}
            || entry_q[j].op.c == {1'b0, entry_q[k].op.dest}) begin
          conflict[k] = 1'b1;
        end
      end
      ready[k] = valid[k] && !wait_a_q[k] && !wait_b_q[k] && !wait_c_q[k] && !conflict[k]
              && !(entry_q[k].op.divide && div_busy);
    end
  end

  // Select the oldest ready entry
  always_comb begin
    issue = 1'b0;
    select = '0;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (ready[k]) begin
        issue = 1'b1;
        select = SLOT_BITS'(k);
      end
    end
    selected = entry_q[select[$clog2(WINDOW)-1:0]];
  end

  assign issue_mac = issue && !selected.op.divide;
  assign issue_div = issue && selected.op.divide;
  assign issue_subtract = selected.op.subtract;
  assign issue_a = selected.op.a;
  assign issue_b = selected.op.b;
  assign issue_c = selected.op.c;
  assign issue_dest = selected.op.dest;
  assign issue_seq = selected.seq;

  // Wake up on the tag broadcasts: C at issue, A and B when the result reaches the bypass
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      woken_a[k] = mac_wake && (mac_wake_seq == entry_q[k].tag_a);
      woken_b[k] = (mac_wake && (mac_wake_seq == entry_q[k].tag_b))
                || (div_wake && (div_wake_seq == entry_q[k].tag_b));
      woken_c[k] = issue && (selected.seq == entry_q[k].tag_c);
    end
  end

  // Look up the producers of an arriving operation. The tables cover every
  // 5-bit id, with untracked ids never due.
  function automatic logic tracked(logic [5:0] id);
    return (id < 6'(REGISTERS));
  endfunction

  for (genvar r = REGISTERS; r < 32; r++) begin : g_untracked
    assign writer_q[r] = '0;
  end

  assign due_c = {{(32 - REGISTERS){1'b0}}, due_c_q};
  assign due_ab = {{(32 - REGISTERS){1'b0}}, due_ab_q};

  always_comb begin
    arriving.op = next_op;
    arriving.seq = seq_q;
    arriving.tag_a = writer_q[next_op.a[4:0]];
    arriving.tag_b = writer_q[next_op.b[4:0]];
    arriving.tag_c = writer_q[next_op.c[4:0]];
    arriving_wait_a = tracked(next_op.a) && due_ab[next_op.a[4:0]]
                   && !(mac_wake && mac_wake_seq == arriving.tag_a);
    arriving_wait_b = tracked(next_op.b) && due_ab[next_op.b[4:0]]
                   && !(mac_wake && mac_wake_seq == arriving.tag_b)
                   && !(div_wake && div_wake_seq == arriving.tag_b);
    arriving_wait_c = tracked(next_op.c) && due_c[next_op.c[4:0]]
                   && !(issue && selected.seq == arriving.tag_c);
  end

  // Close the gap left by the issued entry and append the arriving one
  assign count_after = count_q - SLOT_BITS'(issue);

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      if (dispatch && SLOT_BITS'(k) == count_after) begin
        entry_load[k] = 1'b1;
        wait_a_next[k] = arriving_wait_a;
        wait_b_next[k] = arriving_wait_b;
        wait_c_next[k] = arriving_wait_c;
      end else if (issue && SLOT_BITS'(k) >= select && k < WINDOW - 1) begin
        entry_load[k] = SLOT_BITS'(k + 1) < count_q;
        wait_a_next[k] = wait_a_q[k+1] && !woken_a[k+1];
        wait_b_next[k] = wait_b_q[k+1] && !woken_b[k+1];
        wait_c_next[k] = wait_c_q[k+1] && !woken_c[k+1];
      end else begin
        entry_load[k] = 1'b0;
        wait_a_next[k] = wait_a_q[k] && !woken_a[k];
        wait_b_next[k] = wait_b_q[k] && !woken_b[k];
        wait_c_next[k] = wait_c_q[k] && !woken_c[k];
      end
    end
  end

  // An entry loads either the arriving operation or its younger neighbour
  always_comb begin
    for (int k = 0; k < WINDOW - 1; k++) begin
      entry_next[k] = (dispatch && SLOT_BITS'(k) == count_after) ? arriving : entry_q[k+1];
    end
    entry_next[WINDOW-1] = arriving;
  end

  for (genvar k = 0; k < WINDOW; k++) begin : g_entry
    wtrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    entry_t value_q;

    always_ff @(posedge entry_clk[k]) begin
      value_q <= entry_next[k];
    end

    assign entry_q[k] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      wait_a_q <= '0;
      wait_b_q <= '0;
      wait_c_q <= '0;
    end else begin
      count_q <= count_after + SLOT_BITS'(dispatch);
      wait_a_q <= wait_a_next;
      wait_b_q <= wait_b_next;
      wait_c_q <= wait_c_next;
    end
  end

  // Track the youngest writer of each register
  for (genvar r = 0; r < REGISTERS; r++) begin : g_writer
    assign writer_load[r] = dispatch && (next_op.dest == 5'(r));

    wtrs_clock_gate u_gate (
      .clk         (clk),
      .enable      (writer_load[r]),
      .test_enable (scan_en),
      .gated_clk   (writer_clk[r])
    );

    logic [5:0] seq_of_q;

    always_ff @(posedge writer_clk[r]) begin
      seq_of_q <= seq_q;
    end

    assign writer_q[r] = seq_of_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        due_c_q[r] <= 1'b0;
        due_ab_q[r] <= 1'b0;
      end else if (writer_load[r]) begin
        due_c_q[r] <= 1'b1;
        due_ab_q[r] <= 1'b1;
      end else begin
        if (issue && selected.seq == writer_q[r]) begin
          due_c_q[r] <= 1'b0;
        end
        if ((mac_wake && mac_wake_dest == 5'(r) && mac_wake_seq == writer_q[r])
            || (div_wake && r == ID_INV && div_wake_seq == writer_q[r])) begin
          due_ab_q[r] <= 1'b0;
        end
      end
    end
  end

endmodule
