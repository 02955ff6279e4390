// Cross-scan window ports against release 1.2

module window_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_force,
  input  logic [63:0]  group_data,
  input  logic         group_valid,
  input  logic         group_eol,
  input  logic         group_eos,
  input  logic         group_first,
  input  logic [23:0]  group_line,
  input  logic [1:0]   group_swath_pos,
  input  logic [31:0]  init_cross,
  input  logic [23:0]  rec_count,
  input  logic         store_gnt,
  input  logic         store_rvalid,
  input  logic [127:0] store_rdata
);

  localparam [1:0] LINE_IDLE = 2'd0;
  localparam [1:0] LINE_RUN = 2'd1;

  // Outputs of both forms
  logic         present_group_ready,           earlier_group_ready;
  logic         present_store_req,             earlier_store_req;
  logic [7:0]   present_store_addr,            earlier_store_addr;
  logic         present_write_valid,           earlier_write_valid;
  logic [23:0]  present_write_line,            earlier_write_line;
  logic [7:0]   present_write_group,           earlier_write_group;
  logic [63:0]  present_write_data,            earlier_write_data;
  logic         present_line_done,             earlier_line_done;
  logic [23:0]  present_line_done_line,        earlier_line_done_line;
  logic [8:0]   present_line_done_groups,      earlier_line_done_groups;
  logic         present_line_done_swath_first, earlier_line_done_swath_first;
  logic         present_line_done_swath_last,  earlier_line_done_swath_last;
  logic         present_flag_shift,            earlier_flag_shift;

  // Internal signals that the proof script exposes
  logic [639:0] window;
  logic [191:0] window_high;
  logic [447:0] window_low;
  logic         step;
  logic [2:0]   span_base;
  logic [7:0]   tap_start;
  logic         emit_valid;
  logic [11:0]  emit_base;
  logic [8:0]   step_count;
  logic         in_valid;
  logic         in_first;
  logic [1:0]   state;

  wtrs_xs_resampler u_present (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .gate_force (gate_force),
    .group_data (group_data), .group_valid (group_valid), .group_ready (present_group_ready),
    .group_eol (group_eol), .group_eos (group_eos), .group_first (group_first),
    .group_line (group_line), .group_swath_pos (group_swath_pos),
    .init_cross (init_cross), .rec_count (rec_count),
    .store_req (present_store_req), .store_addr (present_store_addr), .store_gnt (store_gnt),
    .store_rvalid (store_rvalid), .store_rdata (store_rdata),
    .write_valid (present_write_valid), .write_line (present_write_line),
    .write_group (present_write_group), .write_data (present_write_data),
    .line_done (present_line_done), .line_done_line (present_line_done_line),
    .line_done_groups (present_line_done_groups), .line_done_swath_first (present_line_done_swath_first),
    .line_done_swath_last (present_line_done_swath_last), .flag_shift (present_flag_shift),
    .window_high (window_high), .window_low (window_low), .step (step), .span_base (span_base),
    .tap_start (tap_start), .emit_valid (emit_valid), .emit_base (emit_base), .step_count (step_count),
    .in_valid (in_valid), .in_first (in_first), .state (state)
  );

  wtrs_xs_resampler_earlier u_earlier (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .gate_force (gate_force),
    .group_data (group_data), .group_valid (group_valid), .group_ready (earlier_group_ready),
    .group_eol (group_eol), .group_eos (group_eos), .group_first (group_first),
    .group_line (group_line), .group_swath_pos (group_swath_pos),
    .init_cross (init_cross), .rec_count (rec_count),
    .store_req (earlier_store_req), .store_addr (earlier_store_addr), .store_gnt (store_gnt),
    .store_rvalid (store_rvalid), .store_rdata (store_rdata),
    .write_valid (earlier_write_valid), .write_line (earlier_write_line),
    .write_group (earlier_write_group), .write_data (earlier_write_data),
    .line_done (earlier_line_done), .line_done_line (earlier_line_done_line),
    .line_done_groups (earlier_line_done_groups), .line_done_swath_first (earlier_line_done_swath_first),
    .line_done_swath_last (earlier_line_done_swath_last), .flag_shift (earlier_flag_shift),
    .window (window)
  );

  // Track the producer's line start
  logic at_line_start = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_line_start <= 1'b1;
    end else if (group_valid && present_group_ready) begin
      at_line_start <= group_eol;
    end
  end

  // Count the low groups that agree, from the top. Both forms shift the
  // window on every step, and the present form shifts its low groups only
  // where the low gate opens.
  logic [2:0] synced = 3'd7;
  logic       low_shift;

  assign low_shift = (span_base != 3'd7) || gate_force || scan_en;

  always @(posedge clk) begin
    if (step) begin
      synced <= !low_shift ? 3'd0 : (synced == 3'd7) ? 3'd7 : synced + 3'd1;
    end
  end

  // Groups that must agree for a step count
  function automatic [3:0] needed(input [8:0] count, input wrapped);
    needed = (count >= 9'd7 || (wrapped && count == 9'd0)) ? 4'd7 : 4'(count);
  endfunction

  always @* begin
    // Assume the start from reset and the producer's line rule.
    // Registers without reset start equal, which the script adds pair by pair.
    if ($initstate) begin
      reset_first: assume (!rst_n);
      start_window: assume (window == {window_high, window_low});
    end

    // Assume that wtrs_pix_in offers group_first only at a line's first group.
    // Its group index is cleared by reset and by a taken group with group_eol,
    // and group_first is that index at zero.
    group_first_at_line_start: assume (!(group_valid && group_first) || at_line_start);

    // Check every output in every cycle
    port_group_ready: assert (present_group_ready == earlier_group_ready);
    port_store_req: assert (present_store_req == earlier_store_req);
    port_store_addr: assert (present_store_addr == earlier_store_addr);
    port_write_valid: assert (present_write_valid == earlier_write_valid);
    port_write_line: assert (present_write_line == earlier_write_line);
    port_write_group: assert (present_write_group == earlier_write_group);
    port_write_data: assert (present_write_data == earlier_write_data);
    port_line_done: assert (present_line_done == earlier_line_done);
    port_line_done_line: assert (present_line_done_line == earlier_line_done_line);
    port_line_done_groups: assert (present_line_done_groups == earlier_line_done_groups);
    port_line_done_swath_first: assert (present_line_done_swath_first == earlier_line_done_swath_first);
    port_line_done_swath_last: assert (present_line_done_swath_last == earlier_line_done_swath_last);
    port_flag_shift: assert (present_flag_shift == earlier_flag_shift);

    // Strengthen the induction
    invariant_high: assert (window_high == window[639:448]);
    invariant_low_6: assert (synced < 3'd1 || window_low[447:384] == window[447:384]);
    invariant_low_5: assert (synced < 3'd2 || window_low[383:320] == window[383:320]);
    invariant_low_4: assert (synced < 3'd3 || window_low[319:256] == window[319:256]);
    invariant_low_3: assert (synced < 3'd4 || window_low[255:192] == window[255:192]);
    invariant_low_2: assert (synced < 3'd5 || window_low[191:128] == window[191:128]);
    invariant_low_1: assert (synced < 3'd6 || window_low[127:64] == window[127:64]);
    invariant_low_0: assert (synced < 3'd7 || window_low[63:0] == window[63:0]);
    invariant_line: assert (span_base == 3'd7 || (in_valid && in_first)
                            || {1'b0, synced} >= needed(step_count, 1'b0));
    invariant_emit: assert (!emit_valid || span_base == 3'd7 || {1'b0, synced} >= needed(step_count, 1'b1));
    invariant_base: assert (!emit_valid || span_base == 3'd7
                            || emit_base == 12'({step_count - 9'd1, 2'b00}) + {{4{tap_start[7]}}, tap_start});
    invariant_idle: assert (!in_valid || state != LINE_IDLE);
    invariant_run: assert (state != LINE_RUN || !at_line_start);
  end

endmodule
