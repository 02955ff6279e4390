// Pixel input

module wtrs_pix_in
  import wtrs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,

  // Pins
  input  logic [63:0]          pix_in_data,
  input  logic                 pix_in_valid,
  input  logic                 pix_in_eol,
  input  logic                 pix_in_eos,
  output logic                 pix_in_ready,

  // Flow control
  input  logic                 core_run,
  input  logic [LINE_BITS-1:0] out_line_count,
  input  logic                 swath_copy_pending,
  input  logic                 transfer_waiting,

  // Groups to the cross-scan resampler
  output logic [63:0]          group_data,
  output logic                 group_valid,
  input  logic                 group_ready,
  output logic                 group_eol,
  output logic                 group_eos,
  output logic                 group_first,
  output logic [LINE_BITS-1:0] group_line,
  output logic [1:0]           group_swath_pos,

  // Line starts
  output logic                 line_start,
  output logic [LINE_BITS-1:0] line_start_line,
  output logic                 line_start_swath_first,
  output logic [LINE_BITS-1:0] in_line_count,
  output logic                 swath_start_waiting
);

  // Hold up to three groups, the head oldest and the pin register newest
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_eol;
  logic        pin_eos;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_eol;
  logic        skid_eos;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_eol;
  logic        head_eos;

  logic                 take;
  logic                 pop;
  logic                 head_free;
  logic                 head_load;
  logic                 skid_load;
  logic                 pin_leaves;
  logic [2:0]           held;
  logic [7:0]           group_index;
  logic [1:0]           swath_pos;
  logic                 port_at_swath_start;
  logic                 port_at_swath_start_next;
  logic [1:0]           swath_starts_held;
  logic [LINE_BITS-1:0] line_number;
  logic [LINE_BITS-1:0] line_next;
  logic [LINE_BITS-1:0] lines_ahead;
  logic                 line_end;
  logic                 start_allowed;
  logic                 start_allowed_next;
  logic                 unit_active;
  logic                 unit_clk;
  logic                 pin_clk;
  logic                 skid_clk;
  logic                 head_clk;
  logic                 line_clk;
  logic                 count_clk;

  // Detect the handshakes
  assign take = pix_in_valid & pix_in_ready;
  assign pop = group_valid & group_ready;
  assign line_end = pop & group_eol;
  assign line_start = pop & group_first;

  // Move groups towards the head
  assign head_free = !head_valid | pop;
  assign head_load = head_free & (skid_valid | pin_valid);
  assign skid_load = pin_valid & (skid_valid == head_free);
  assign pin_leaves = pin_valid & (head_free | !skid_valid);

  // Gate the unit's clock while it has no work. Ready counts as work until it
  // follows core_run, and while a waiting transfer may have to lower it.
  assign unit_active = pix_in_valid
                     | pin_valid
                     | skid_valid
                     | head_valid
                     | (pix_in_ready != core_run)
                     | (transfer_waiting & pix_in_ready);

  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Count held groups and the one the current ready may take
  always_comb begin
    held = {2'b00, pin_valid} + {2'b00, skid_valid} + {2'b00, head_valid} + {2'b00, pix_in_ready};
  end

  // Decide ready one cycle early so that it leaves a flop. The group that the
  // current ready may still take needs a place as well. While the core holds a
  // transfer for acceptance, take no group that starts a swath, so that the
  // swath starts already taken can drain and the transfer is accepted.
  assign port_at_swath_start_next = take ? pix_in_eos : port_at_swath_start;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_in_ready <= 1'b0;
    end else begin
      pix_in_ready <= core_run & (held <= {2'b01, pop}) & !(transfer_waiting & port_at_swath_start_next);
    end
  end

  // Track the entry valid bits
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      pin_valid <= (pin_valid & !pin_leaves) | take;
      if (head_free) begin
        skid_valid <= skid_valid & pin_valid;
        head_valid <= skid_valid | pin_valid;
      end else begin
        skid_valid <= skid_valid | pin_valid;
      end
    end
  end

  // Capture at the pins. Gated registers keep their load condition, because
  // GATE_FORCE clocks them in every cycle.
  wtrs_clock_gate u_pin_gate (
    .clk         (unit_clk),
    .enable      (take | gate_force),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (take) begin
      pin_data <= pix_in_data;
      pin_eol <= pix_in_eol;
      pin_eos <= pix_in_eos;
    end
  end

  // Load the skid entry
  wtrs_clock_gate u_skid_gate (
    .clk         (unit_clk),
    .enable      (skid_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= pin_data;
      skid_eol <= pin_eol;
      skid_eos <= pin_eos;
    end
  end

  // Load the head, from the skid entry first
  wtrs_clock_gate u_head_gate (
    .clk         (unit_clk),
    .enable      (head_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_eol <= skid_eol;
        head_eos <= skid_eos;
      end else begin
        head_data <= pin_data;
        head_eol <= pin_eol;
        head_eos <= pin_eos;
      end
    end
  end

  // Count swath starts taken at the port and not yet handed on. While one
  // waits, the core holds back a new configuration, so that the swath gets
  // the configuration that stood when its first group was taken.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_at_swath_start <= 1'b1;
      swath_starts_held <= '0;
    end else begin
      if (take) begin
        port_at_swath_start <= pix_in_eos;
      end
      if (take & port_at_swath_start & !(line_start & line_start_swath_first)) begin
        swath_starts_held <= swath_starts_held + 2'd1;
      end else if (!(take & port_at_swath_start) & line_start & line_start_swath_first) begin
        swath_starts_held <= swath_starts_held - 2'd1;
      end
    end
  end

  assign swath_start_waiting = (swath_starts_held != 2'd0);

  // Track the position in the line and the swath
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index <= '0;
      swath_pos <= '0;
    end else begin
      if (line_end) begin
        group_index <= '0;
        if (head_eos) begin
          swath_pos <= 2'd0;
        end else if (swath_pos != 2'd2) begin
          swath_pos <= swath_pos + 2'd1;
        end
      end else if (pop) begin
        group_index <= group_index + 8'd1;
      end
    end
  end

  // Count the lines at the head and the lines started
  assign line_next = line_number + 1'b1;

  // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
  wtrs_clock_gate u_line_gate (
    .clk         (unit_clk),
    .enable      (line_end | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else if (line_end) begin
      line_number <= line_next;
    end
  end

  // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
  wtrs_clock_gate u_count_gate (
    .clk         (unit_clk),
    .enable      (line_start | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line_count <= '0;
    end else if (line_start) begin
      in_line_count <= line_next;
    end
  end

  // Decide a line start one cycle ahead. Any handover closes it for a cycle,
  // so the decision always sees the line number, swath position and pending
  // copy that belong to the waiting first group.
  assign lines_ahead = line_number - out_line_count;

  assign start_allowed_next = core_run
                            & !pop
                            & (lines_ahead <= LINE_BITS'(4))
                            & !((swath_pos == 2'd0) & swath_copy_pending);

  // Keep this flop on the free clock. It follows the output line count and the
  // pending copy of other units, and its change would need the whole line
  // compare in the unit gate enable, which is too late for the root gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= start_allowed_next;
    end
  end

  // Drive the groups out
  assign group_first = (group_index == 8'd0);
  assign group_valid = head_valid & (start_allowed | !group_first);
  assign group_data = head_data;
  assign group_eol = head_eol | head_eos | (group_index == 8'd255);
  assign group_eos = head_eos;
  assign group_line = line_number;
  assign group_swath_pos = swath_pos;
  assign line_start_line = line_number;
  assign line_start_swath_first = (swath_pos == 2'd0);

endmodule
