// In-scan resampler

module wtrs_is_resampler
  import wtrs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,

  // Records
  input  logic [LINE_BITS-1:0] rec_count,
  output logic                 store_req,
  output logic [7:0]           store_addr,
  input  logic                 store_gnt,
  input  logic                 store_rvalid,
  input  logic [127:0]         store_rdata,

  // Written lines
  input  logic                 line_done,
  input  logic [LINE_BITS-1:0] line_done_line,
  input  logic [8:0]           line_done_groups,
  input  logic                 line_done_swath_first,
  input  logic                 line_done_swath_last,

  // Line-buffer reads
  output logic                 read_valid,
  output logic [LINE_BITS-1:0] read_line,
  output logic [7:0]           read_group,
  output logic [7:0]           read_base,
  output logic [3:0]           read_low,
  output logic [3:0]           read_high,
  input  logic                 read_data_valid,
  input  logic [255:0]         read_rows,
  input  logic                 read_window,

  // Resampled groups
  output logic [63:0]          out_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_eol,
  output logic                 out_eos,
  output logic                 flag_window,
  output logic [LINE_BITS-1:0] flag_window_line
);

  localparam int PASSES = (4 + LANES - 1) / LANES;

  // Sixteen credits keep the output free of gaps for a line-buffer latency of up to 10 cycles
  localparam int CREDIT_BITS = 4;
  localparam int CREDITS = 1 << CREDIT_BITS;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQ,
    FETCH_WAIT
  } fetch_state_t;

  // Written lines, by line number mod 8
  logic [7:0]           table_done;
  logic [7:0]           table_first;
  logic [7:0]           table_last;
  logic [8:0]           table_groups [8];
  logic [2:0]           done_index;

  // Next output line and its record
  logic [LINE_BITS-1:0] next_line;
  logic [LINE_BITS-1:0] rec_seen;
  logic [LINE_BITS-1:0] next_age;
  logic                 next_written;
  logic                 started;
  fetch_state_t         fetch_state;
  logic                 fetch_start;
  logic                 fetch_clk;
  logic                 record_load;
  logic                 record_valid;
  logic signed [31:0]   record_x0;
  logic signed [31:0]   record_x3;
  logic                 record_clk;

  // Start check over the next lines
  logic [2:0]           entry [8];
  logic [7:0]           chain;
  logic                 chain_run;
  logic                 start_ok;
  logic                 start_ready;
  logic [3:0]           high_next;
  logic [3:0]           first_distance;
  logic [3:0]           distance_next;
  logic                 start;

  // Issue stage
  logic                 issue_valid;
  logic [7:0]           issue_group;
  logic                 issue_last;
  logic signed [41:0]   x0_shifted;
  logic signed [41:0]   x3_negated;
  logic [21:0]          start_low;
  logic [20:0]          acc_low;
  logic                 acc_carry;
  logic [20:0]          acc_high;
  logic [20:0]          acc_step;
  logic signed [31:0]   acc_x3;
  logic signed [41:0]   step_wide;
  logic [20:0]          high_now;
  logic [7:0]           issue_last_group;
  logic [LINE_BITS-1:0] issue_line;
  logic [3:0]           issue_low;
  logic [3:0]           issue_high;
  logic                 issue_eos;
  logic                 issue_clk;
  logic                 line_clk;
  logic                 advance;
  logic [1:0]           pace;
  logic [CREDIT_BITS:0] reserved;
  logic                 credit_ok;

  // Position of the group
  logic [20:0]          position;
  logic signed [15:0]   position_int;
  logic [4:0]           position_phase;
  logic [7:0]           base_next;
  logic                 read_clk;
  logic                 read_line_clk;

  // Answers from the line buffer
  logic                 meta_valid;
  logic [6:0]           meta_head;
  logic [4:0]           meta_phase;
  logic                 meta_eol;
  logic                 meta_eos;
  logic                 line_window;
  logic [47:0]          weights_next;
  logic [47:0]          weights;
  logic [255:0]         rows;
  logic                 rows_valid;
  logic                 rows_eol;
  logic                 rows_eos;
  logic                 rows_window;
  logic                 rows_clk;
  logic [255:0]         operands;

  // Results
  logic                 result_valid;
  logic [63:0]          result;
  logic [2:0]           result_tag;
  logic [66:0]          out_head;
  logic                 out_window;
  logic                 pop;
  logic [LINE_BITS-1:0] out_line;
  logic                 flag_clk;

  // Unit clock
  logic                 next_written_next;
  logic                 kernel_busy;
  logic                 unit_active;
  logic                 unit_clk;

  // Open the unit's clock for new lines, records and answers, and while any
  // stage holds work. A held record keeps it open while its lines are written,
  // because start_ready follows the table a cycle after line_done. next_written
  // is taken with its next value rather than a delayed copy, so that the term
  // holds in every state and not only in those reached from reset.
  assign unit_active = line_done | read_data_valid | (rec_count != rec_seen) | next_written_next | next_written
                     | (fetch_state != FETCH_IDLE) | record_valid | start_ready | started
                     | issue_valid | (pace != 2'd0) | read_valid | meta_valid | rows_valid | kernel_busy
                     | out_valid | flag_window;

  // Gate the unit's clock while it has no work
  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Table of written lines
  assign done_index = line_done_line[2:0];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (line_done & (done_index == 3'(e))) begin
          table_done[e] <= 1'b1;
        end else if (start & (next_line[2:0] == 3'(e))) begin
          table_done[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : lines
    logic       entry_load;
    logic       entry_clk;
    logic [8:0] groups;
    logic       first;
    logic       last;

    assign entry_load = line_done & (done_index == 3'(e));

    wtrs_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (entry_load | gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        groups <= line_done_groups;
        first <= line_done_swath_first;
        last <= line_done_swath_last;
      end
    end

    assign table_groups[e] = groups;
    assign table_first[e] = first;
    assign table_last[e] = last;
  end

  // Record m is written once rec_count has passed it. The count is taken into a
  // register, and this test and the start test are registered too, so a line start
  // blocks the fetch and the next start for the one cycle in which the tests still
  // belong to the line before.
  assign next_age = rec_seen - next_line;
  assign next_written_next = (next_age != '0) & (next_age <= LINE_BITS'(1 << (LINE_BITS - 1)));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_seen <= '0;
      next_written <= 1'b0;
      start_ready <= 1'b0;
      started <= 1'b0;
    end else begin
      rec_seen <= rec_count;
      next_written <= next_written_next;
      start_ready <= start_ok;
      started <= start;
    end
  end

  assign fetch_start = (fetch_state == FETCH_IDLE) & !record_valid & next_written & !started;
  assign record_load = (fetch_state == FETCH_WAIT) & store_rvalid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= FETCH_REQ;
          end
        end
        FETCH_REQ: begin
          if (store_gnt) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        default: begin
          if (store_rvalid) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  assign store_req = (fetch_state == FETCH_REQ);

  wtrs_clock_gate u_fetch_gate (
    .clk         (unit_clk),
    .enable      (fetch_start | gate_force),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch_start) begin
      store_addr <= next_line[7:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_load) begin
      record_valid <= 1'b1;
    end else if (start) begin
      record_valid <= 1'b0;
    end
  end

  wtrs_clock_gate u_record_gate (
    .clk         (unit_clk),
    .enable      (record_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_load) begin
      record_x0 <= store_rdata[REC_X0 +: 32];
      record_x3 <= store_rdata[REC_X3 +: 32];
    end
  end

  // Line m may start once line m + 3, or its swath's last line if sooner, is written.
  // The chain runs over written lines up to the swath end and gives L - m.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry[k] = next_line[2:0] + 3'(k);
    end
    chain_run = table_done[entry[0]];
    chain[0] = chain_run;
    for (int k = 1; k < 8; k++) begin
      chain_run = chain_run & !table_last[entry[k-1]] & table_done[entry[k]];
      chain[k] = chain_run;
    end
    high_next = 4'd7;
    for (int k = 6; k >= 0; k--) begin
      if (chain[k] & table_last[entry[k]]) begin
        high_next = 4'(k);
      end
    end
  end

  assign start_ok = record_valid & (chain[3] | (high_next < 4'd3));

  // Distance back to the swath's first line, held at 8
  always_comb begin
    if (table_first[entry[0]]) begin
      distance_next = 4'd0;
    end else if (first_distance == 4'd8) begin
      distance_next = 4'd8;
    end else begin
      distance_next = first_distance + 4'd1;
    end
  end

  // Issue stage: switch lines at the last group so that lines follow without a gap
  assign credit_ok = (reserved < (CREDIT_BITS+1)'(CREDITS));
  assign advance = issue_valid & credit_ok & (pace == 2'd0);
  assign start = start_ready & !started & (!issue_valid | (advance & issue_last));
  assign issue_last = (issue_group == issue_last_group);

  // The accumulator holds 256 x0 + x3 (g - 128) + 128 in two 21-bit halves. The
  // upper half lags by one add, taking the carry of the lower half from a register,
  // and is completed in the issue cycle: high_now is bits 41:21 for the group in hand.
  // At a line start the upper half is loaded as two addends, x0 and -x3 shifted.
  assign x0_shifted = 42'(record_x0) <<< 8;
  assign x3_negated = 42'(~record_x3) <<< 7;
  assign start_low = {1'b0, x0_shifted[20:0]} + {1'b0, x3_negated[20:0]} + 22'd256;
  assign step_wide = 42'(acc_x3);
  assign high_now = acc_high + acc_step + 21'(acc_carry);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_group <= '0;
      next_line <= '0;
      first_distance <= '0;
      pace <= '0;
      reserved <= '0;
    end else begin
      if (start) begin
        issue_valid <= 1'b1;
        issue_group <= '0;
        next_line <= next_line + 1'b1;
        first_distance <= distance_next;
      end else if (advance) begin
        issue_valid <= !issue_last;
        issue_group <= issue_group + 8'd1;
      end
      if (advance) begin
        pace <= 2'(PASSES - 1);
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      if (advance & !pop) begin
        reserved <= reserved + 1'b1;
      end else if (pop & !advance) begin
        reserved <= reserved - 1'b1;
      end
    end
  end

  wtrs_clock_gate u_issue_gate (
    .clk         (unit_clk),
    .enable      (start | advance | gate_force),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start) begin
      {acc_carry, acc_low} <= start_low;
      acc_high <= x0_shifted[41:21];
      acc_step <= x3_negated[41:21];
      acc_x3 <= record_x3;
    end else if (advance) begin
      {acc_carry, acc_low} <= {1'b0, acc_low} + {1'b0, step_wide[20:0]};
      acc_high <= high_now;
      acc_step <= step_wide[41:21];
    end
  end

  wtrs_clock_gate u_line_gate (
    .clk         (unit_clk),
    .enable      (start | gate_force),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (start) begin
      issue_last_group <= 8'(table_groups[entry[0]] - 9'd1);
      issue_line <= next_line;
      issue_low <= 4'(-distance_next);
      issue_high <= high_next;
      issue_eos <= table_last[entry[0]];
    end
  end

  // In-scan position d is the accumulator over 256, saturated to 32 bits.
  // Only its bits 31:11 are kept, the integer part and the phase.
  always_comb begin
    if ((high_now[20:18] == 3'b000) | (high_now[20:18] == 3'b111)) begin
      position = {high_now[18:0], acc_low[20:19]};
    end else if (high_now[20]) begin
      position = 21'h100000;
    end else begin
      position = 21'h0fffff;
    end
  end

  assign position_int = position[20:5];
  assign position_phase = position[4:0];

  always_comb begin
    if (position_int > 16'sd127) begin
      base_next = 8'h7f;
    end else if (position_int < -16'sd128) begin
      base_next = 8'h80;
    end else begin
      base_next = 8'(position_int);
    end
  end

  // Read request
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= advance;
    end
  end

  wtrs_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (advance | gate_force),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (advance) begin
      read_group <= issue_group;
      read_base <= base_next;
    end
  end

  wtrs_clock_gate u_read_line_gate (
    .clk         (unit_clk),
    .enable      ((advance & (issue_group == 8'd0)) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (read_line_clk)
  );

  always_ff @(posedge read_line_clk) begin
    if (advance & (issue_group == 8'd0)) begin
      read_line <= issue_line;
      read_low <= issue_low;
      read_high <= issue_high;
    end
  end

  // Phase and line ends wait for the answer
  wtrs_is_fifo #(
    .WIDTH        (7),
    .POINTER_BITS (CREDIT_BITS)
  ) u_meta_fifo (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .push       (advance),
    .push_data  ({issue_last & issue_eos, issue_last, position_phase}),
    .pop        (read_data_valid),
    .head_valid (meta_valid),
    .head_data  (meta_head)
  );

  assign meta_phase = meta_head[4:0];
  assign meta_eol = meta_head[5];
  assign meta_eos = meta_head[6];

  // Hold the checks off until a reset has been applied. Only assertions read
  // this flag, so synthesis drops it, and as a two-state variable it starts at
  // 0 even in simulations that draw random start values.
  bit reset_seen;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Every answer has its phase waiting
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !read_data_valid | meta_valid);

  // Capture the rows and the phase's weights
  wtrs_kernel_weights u_weights (
    .phase   (meta_phase),
    .weights (weights_next)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
      line_window <= 1'b0;
    end else begin
      rows_valid <= read_data_valid;
      if (read_data_valid) begin
        line_window <= (line_window | read_window) & !meta_eol;
      end
    end
  end

  wtrs_clock_gate u_rows_gate (
    .clk         (unit_clk),
    .enable      (read_data_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (read_data_valid) begin
      rows <= read_rows;
      weights <= weights_next;
      rows_eol <= meta_eol;
      rows_eos <= meta_eos;
      rows_window <= line_window | read_window;
    end
  end

  // Pixel q takes pixel q of rows 0 to 3
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        operands[16*(4*q+k) +: 16] = rows[64*k + 16*q +: 16];
      end
    end
  end

  wtrs_kernel_group #(
    .LANES    (LANES),
    .TAG_BITS (3)
  ) u_kernel (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .start      (rows_valid),
    .operands   (operands),
    .weights    (weights),
    .tag        ({rows_window & rows_eol, rows_eos, rows_eol}),
    .done       (result_valid),
    .result     (result),
    .result_tag (result_tag),
    .busy       (kernel_busy)
  );

  // Output FIFO, sized by the credits
  wtrs_is_fifo #(
    .WIDTH        (67),
    .POINTER_BITS (CREDIT_BITS)
  ) u_out_fifo (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .push       (result_valid),
    .push_data  ({result_tag, result}),
    .pop        (pop),
    .head_valid (out_valid),
    .head_data  (out_head)
  );

  assign out_data = out_head[63:0];
  assign out_eol = out_head[64];
  assign out_eos = out_head[65];
  assign out_window = out_head[66];
  assign pop = out_valid & out_ready;

  // Window flag with the output line number
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line <= '0;
      flag_window <= 1'b0;
    end else begin
      if (pop & out_eol) begin
        out_line <= out_line + 1'b1;
      end
      flag_window <= pop & out_eol & out_window;
    end
  end

  wtrs_clock_gate u_flag_gate (
    .clk         (unit_clk),
    .enable      ((pop & out_eol & out_window) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (pop & out_eol & out_window) begin
      flag_window_line <= out_line;
    end
  end

endmodule
