// Cross-scan resampler

module wtrs_xs_resampler
  import wtrs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,

  // Groups from the pixel input
  input  logic [63:0]          group_data,
  input  logic                 group_valid,
  output logic                 group_ready,
  input  logic                 group_eol,
  input  logic                 group_eos,
  input  logic                 group_first,
  input  logic [LINE_BITS-1:0] group_line,
  input  logic [1:0]           group_swath_pos,

  // Offsets and records
  input  logic [31:0]          init_cross,
  input  logic [LINE_BITS-1:0] rec_count,
  output logic                 store_req,
  output logic [7:0]           store_addr,
  input  logic                 store_gnt,
  input  logic                 store_rvalid,
  input  logic [127:0]         store_rdata,

  // Line-buffer writes
  output logic                 write_valid,
  output logic [LINE_BITS-1:0] write_line,
  output logic [7:0]           write_group,
  output logic [63:0]          write_data,
  output logic                 line_done,
  output logic [LINE_BITS-1:0] line_done_line,
  output logic [8:0]           line_done_groups,
  output logic                 line_done_swath_first,
  output logic                 line_done_swath_last,
  output logic                 flag_shift
);

  localparam int PASSES = (4 + LANES - 1) / LANES;
  localparam logic signed [31:0] SHIFT_MAX = 32'sh0020_0000;
  localparam logic signed [31:0] SHIFT_MIN = -32'sh0020_0000;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_RUN,
    LINE_TAIL
  } line_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQ,
    FETCH_WAIT
  } fetch_state_t;

  line_state_t          state;
  fetch_state_t         fetch_state;

  logic                 accept;
  logic                 accept_first;
  logic                 first_ready;
  logic                 pace_ready;
  logic [1:0]           pace;

  // Record fetch
  logic                 want_valid;
  logic [LINE_BITS-1:0] want_line;
  logic                 want_load;
  logic                 want_changed;
  logic [LINE_BITS-1:0] rec_seen;
  logic [LINE_BITS-1:0] want_age;
  logic                 want_written;
  logic                 want_held;
  logic                 demand;
  logic                 want_clk;
  logic [LINE_BITS-1:0] fetch_line;
  logic                 fetch_start;
  logic                 fetch_clk;
  logic                 held_valid;
  logic [LINE_BITS-1:0] held_line;
  logic [31:0]          held_cross;
  logic                 held_clk;

  // Offset of the line
  logic signed [31:0]   cross_source;
  logic                 cross_high;
  logic                 cross_low;
  logic [31:0]          init_held;
  logic                 init_clk;
  logic [11:0]          line_cross;
  logic                 line_clk;
  logic [LINE_BITS-1:0] line_number;
  logic                 line_first;
  logic [15:0]          first_pixel;
  logic [8:0]           group_count;
  logic                 end_clk;
  logic [8:0]           line_groups;
  logic                 line_last;
  logic [15:0]          last_pixel;

  // Line constants from the offset
  logic signed [6:0]    cross_int;
  logic signed [7:0]    tap_start;
  logic signed [5:0]    group_offset;
  logic [1:0]           tap_shift;
  logic [3:0]           lag;
  logic [2:0]           span_base;
  logic [47:0]          weights_next;
  logic [47:0]          weights;
  logic                 weight_clk;

  // Input register and window
  logic                 in_valid;
  logic [63:0]          in_data;
  logic                 in_first;
  logic                 in_eol;
  logic                 in_clk;
  logic [639:0]         window;
  logic [191:0]         window_high;
  logic [447:0]         window_low;
  logic                 window_clk;
  logic                 window_low_clk;

  // Steps through the window
  logic                 step_real;
  logic                 step_tail;
  logic                 step;
  logic [8:0]           step_index;
  logic [8:0]           step_count;
  logic [8:0]           step_group;
  logic                 step_emits;
  logic                 step_last;
  logic [3:0]           tail_left;
  logic [5:0]           settle;
  logic                 line_written;
  logic                 line_end;

  // Emission and taps
  logic                 emit_valid;
  logic [7:0]           emit_group;
  logic signed [11:0]   emit_base;
  logic                 emit_last;
  logic                 emit_clk;
  logic [191:0]         span;
  logic [15:0]          tap_next [7];
  logic [15:0]          taps [7];
  logic                 tap_valid;
  logic [7:0]           tap_group;
  logic                 tap_last;
  logic                 tap_clk;
  logic [255:0]         operands;
  logic                 write_last;

  // Unit clock
  logic                 want_written_next;
  logic                 kernel_busy;
  logic                 unit_active;
  logic                 unit_clk;

  // Open the unit's clock for offered groups and records, and while any stage
  // holds work. A written record that is not yet held starts a fetch, and
  // want_written is compared with its next value so that the term holds in
  // every state and not only in those reached from reset.
  assign unit_active = group_valid | (rec_count != rec_seen) | (want_written_next != want_written) | want_changed
                     | (want_valid & want_written & !want_held) | (fetch_state != FETCH_IDLE)
                     | (state != LINE_IDLE) | flag_shift | in_valid | (pace != 2'd0) | emit_valid | tap_valid
                     | kernel_busy | (settle != '0) | line_written | line_done;

  // Gate the unit's clock while it has no work
  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Handshake
  assign first_ready = (group_swath_pos != 2'd2) | (held_valid & (held_line == group_line));
  assign pace_ready = (PASSES == 1) | (!in_valid & (pace <= 2'd1));

  always_comb begin
    case (state)
      LINE_IDLE: group_ready = group_first & first_ready & pace_ready;
      LINE_RUN:  group_ready = pace_ready;
      default:   group_ready = 1'b0;
    endcase
  end

  assign accept = group_valid & group_ready;
  assign accept_first = accept & group_first;

  // Line state
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINE_IDLE;
    end else begin
      case (state)
        LINE_IDLE: begin
          if (accept) begin
            state <= group_eol ? LINE_TAIL : LINE_RUN;
          end
        end
        LINE_RUN: begin
          if (accept & group_eol) begin
            state <= LINE_TAIL;
          end
        end
        default: begin
          if (line_end) begin
            state <= LINE_IDLE;
          end
        end
      endcase
    end
  end

  // Wanted record, fetched ahead for the next line once this one is a swath's second or later
  assign demand = (state == LINE_IDLE) & group_valid & group_first & (group_swath_pos == 2'd2)
                  & !first_ready & !(want_valid & (want_line == group_line));

  assign want_load = (accept_first & (group_swath_pos != 2'd0)) | demand;

  // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
  wtrs_clock_gate u_want_gate (
    .clk         (unit_clk),
    .enable      (want_load | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (want_clk)
  );

  always_ff @(posedge want_clk or negedge rst_n) begin
    if (!rst_n) begin
      want_valid <= 1'b0;
      want_line <= '0;
    end else if (accept_first & (group_swath_pos != 2'd0)) begin
      want_valid <= 1'b1;
      want_line <= group_line + 1'b1;
    end else if (demand) begin
      want_valid <= 1'b1;
      want_line <= group_line;
    end
  end

  // Record n - 2 is written once rec_count has passed it. The count is taken into a
  // register and the test is registered too, so a new wanted line blocks the fetch
  // for the one cycle in which the test still belongs to the line before.
  assign want_age = rec_seen - want_line + LINE_BITS'(2);
  assign want_written_next = (want_age != '0) & (want_age <= LINE_BITS'(1 << (LINE_BITS - 1)));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_seen <= '0;
      want_written <= 1'b0;
      want_changed <= 1'b0;
    end else begin
      rec_seen <= rec_count;
      want_written <= want_written_next;
      want_changed <= want_load;
    end
  end

  assign want_held = held_valid & (held_line == want_line);
  assign fetch_start = (fetch_state == FETCH_IDLE) & want_valid & !want_held & want_written & !want_changed;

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
      fetch_line <= want_line;
      store_addr <= want_line[7:0] - 8'd2;
    end
  end

  // Held record
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if ((fetch_state == FETCH_WAIT) & store_rvalid) begin
      held_valid <= 1'b1;
    end
  end

  wtrs_clock_gate u_held_gate (
    .clk         (unit_clk),
    .enable      (((fetch_state == FETCH_WAIT) & store_rvalid) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if ((fetch_state == FETCH_WAIT) & store_rvalid) begin
      held_line <= fetch_line;
      held_cross <= store_rdata[REC_X2 +: 32];
    end
  end

  // Choose and limit the offset at the first group. Only bits 22:11 of a
  // limited offset matter: the integer part fits in 7 bits and the phase in 5.
  always_comb begin
    case (group_swath_pos)
      2'd0:    cross_source = init_cross;
      2'd1:    cross_source = init_held;
      default: cross_source = held_cross;
    endcase
  end

  assign cross_high = cross_source > SHIFT_MAX;
  assign cross_low = cross_source < SHIFT_MIN;

  wtrs_clock_gate u_init_gate (
    .clk         (unit_clk),
    .enable      ((accept_first & (group_swath_pos == 2'd0)) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (accept_first & (group_swath_pos == 2'd0)) begin
      init_held <= init_cross;
    end
  end

  wtrs_clock_gate u_line_gate (
    .clk         (unit_clk),
    .enable      (accept_first | gate_force),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (accept_first) begin
      if (cross_high) begin
        line_cross <= SHIFT_MAX[22:11];
      end else if (cross_low) begin
        line_cross <= SHIFT_MIN[22:11];
      end else begin
        line_cross <= cross_source[22:11];
      end
      line_number <= group_line;
      line_first <= (group_swath_pos == 2'd0);
      first_pixel <= group_data[15:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_shift <= 1'b0;
    end else begin
      flag_shift <= accept_first & (cross_high | cross_low);
    end
  end

  // Count groups and keep the line end
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else if (accept) begin
      group_count <= group_first ? 9'd1 : group_count + 9'd1;
    end
  end

  wtrs_clock_gate u_end_gate (
    .clk         (unit_clk),
    .enable      (accept_first | (accept & group_eol) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  // A line holds 256 groups until its end is seen, which keeps the right edge clear
  always_ff @(posedge end_clk) begin
    if (accept & group_eol) begin
      line_groups <= group_first ? 9'd1 : group_count + 9'd1;
      line_last <= group_eos;
      last_pixel <= group_data[63:48];
    end else if (accept_first) begin
      line_groups <= 9'd256;
      line_last <= 1'b0;
    end
  end

  assign write_line = line_number;
  assign line_done_line = line_number;
  assign line_done_groups = line_groups;
  assign line_done_swath_first = line_first;
  assign line_done_swath_last = line_last;

  // Split the offset into tap start, window lag and span. Output group g reads
  // input groups g + a to g + a + 2 (a = floor((ci - 1) / 4), -9 to 7), so it is
  // made lag = max(a + 2, 0) steps after group g came in, from three groups of
  // the ten-group window that the span selects.
  assign cross_int = line_cross[11:5];
  assign tap_start = 8'(cross_int) - 8'sd1;
  assign group_offset = 6'(tap_start >>> 2);
  assign tap_shift = tap_start[1:0];

  always_comb begin
    if (group_offset > -6'sd2) begin
      lag = 4'(group_offset + 6'sd2);
      span_base = 3'd7;
    end else begin
      lag = 4'd0;
      span_base = 3'(6'sd7 + group_offset + 6'sd2);
    end
  end

  // Weights of the line's phase
  wtrs_kernel_weights u_weights (
    .phase   (line_cross[4:0]),
    .weights (weights_next)
  );

  wtrs_clock_gate u_weight_gate (
    .clk         (unit_clk),
    .enable      ((in_valid & in_first) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (in_valid & in_first) begin
      weights <= weights_next;
    end
  end

  // Input register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  wtrs_clock_gate u_in_gate (
    .clk         (unit_clk),
    .enable      (accept | gate_force),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (accept) begin
      in_data <= group_data;
      in_first <= group_first;
      in_eol <= group_eol;
    end
  end

  // Steps: every input group, then one per group still owed after the line end
  assign step_real = in_valid;
  assign step_tail = (state == LINE_TAIL) & !in_valid & (tail_left != 4'd0) & (pace == 2'd0);
  assign step = step_real | step_tail;
  assign step_index = (in_valid & in_first) ? 9'd0 : step_count;
  assign step_group = step_index - 9'(lag);
  assign step_emits = (step_index >= 9'(lag));
  assign step_last = (step_real & in_eol & (lag == 4'd0)) | (step_tail & (tail_left == 4'd1));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      tail_left <= '0;
      pace <= '0;
      emit_valid <= 1'b0;
    end else begin
      if (step) begin
        step_count <= step_index + 9'd1;
      end
      if (step_real & in_eol) begin
        tail_left <= lag;
      end else if (step_tail) begin
        tail_left <= tail_left - 4'd1;
      end
      if (step) begin
        pace <= 2'(PASSES - 1);
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
      emit_valid <= step & step_emits;
    end
  end

  // Window, newest group at the top
  wtrs_clock_gate u_window_gate (
    .clk         (unit_clk),
    .enable      (step | gate_force),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (step) begin
      window_high <= {in_data, window_high[191:64]};
    end
  end

  // A line reads only the span and the groups above it, so the seven groups
  // below span base 7 hold while its offset is above -4 pixels. A group of
  // the line still reaches every place that the span can take, because the
  // span base is fixed from the line's first group to its last step, and
  // what the held groups keep from earlier lines lies before the line's
  // start, where the taps take the first pixel.
  wtrs_clock_gate u_window_low_gate (
    .clk         (unit_clk),
    .enable      ((step & (span_base != 3'd7)) | gate_force),
    .test_enable (scan_en),
    .gated_clk   (window_low_clk)
  );

  always_ff @(posedge window_low_clk) begin
    if (step) begin
      window_low <= {window_high[63:0], window_low[447:64]};
    end
  end

  assign window = {window_high, window_low};

  wtrs_clock_gate u_emit_gate (
    .clk         (unit_clk),
    .enable      (step | gate_force),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    if (step) begin
      emit_group <= step_group[7:0];
      emit_base <= 12'({step_group, 2'b00}) + 12'(tap_start);
      emit_last <= step_last;
    end
  end

  // Pick the seven source pixels of a group, clamped to the line
  assign span = window[64*span_base +: 192];

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      logic signed [12:0] tap_index;
      tap_index = 13'(emit_base) + 13'(t);
      if (tap_index < 0) begin
        tap_next[t] = first_pixel;
      end else if (tap_index >= 13'({line_groups, 2'b00})) begin
        tap_next[t] = last_pixel;
      end else begin
        tap_next[t] = span[16*(32'(tap_shift) + t) +: 16];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= emit_valid;
    end
  end

  wtrs_clock_gate u_tap_gate (
    .clk         (unit_clk),
    .enable      (emit_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (emit_valid) begin
      taps <= tap_next;
      tap_group <= emit_group;
      tap_last <= emit_last;
    end
  end

  // Pixel q takes taps q to q + 3
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 4; k++) begin
        operands[16*(4*q+k) +: 16] = taps[q+k];
      end
    end
  end

  wtrs_kernel_group #(
    .LANES    (LANES),
    .TAG_BITS (9)
  ) u_kernel (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .start      (tap_valid),
    .operands   (operands),
    .weights    (weights),
    .tag        ({tap_last, tap_group}),
    .done       (write_valid),
    .result     (write_data),
    .result_tag ({write_last, write_group}),
    .busy       (kernel_busy)
  );

  // End every line a fixed time after its last input group, as if its offset
  // had the largest lag, so that line_done does not jitter with the offset and
  // the output line period stays even.
  assign line_end = (line_written | (write_valid & write_last)) & (settle == '0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      line_written <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (step_real & in_eol) begin
        settle <= 6'(10 * PASSES + 3);
      end else if (settle != '0) begin
        settle <= settle - 6'd1;
      end
      if (line_end) begin
        line_written <= 1'b0;
      end else if (write_valid & write_last) begin
        line_written <= 1'b1;
      end
      line_done <= line_end;
    end
  end

endmodule
