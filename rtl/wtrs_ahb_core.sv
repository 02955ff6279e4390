// Core side of the register block

module wtrs_ahb_core
  import wtrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Configuration from the fabric domain, stable while the request is high
  input  logic                    cfg_req,
  input  logic [32*CFG_WORDS-1:0] cfg_data,
  input  logic                    cfg_data_cor_enable,
  input  logic                    cfg_data_gate_force,
  input  logic                    cfg_data_start,
  output logic                    cfg_ack,
  output logic                    cfg_busy,
  output logic                    cfg_needed,
  input  logic                    hold_accept,
  output logic                    cfg_waiting,
  output logic                    alive,

  // Read-back, address stable while the request is high
  input  logic                    read_req,
  input  logic [10:0]             read_word,
  output logic                    read_ack,
  output logic                    read_busy,
  output logic [31:0]             read_data,

  // Accepted configuration
  output logic                    core_run,
  output logic [32*CFG_WORDS-1:0] cfg_words,
  output logic                    cfg_cor_enable,
  output logic                    cfg_gate_force,

  // Counts and events
  input  logic [LINE_BITS-1:0]    in_line_count,
  input  logic [LINE_BITS-1:0]    out_line_count,
  input  logic [LINE_BITS-1:0]    rec_count,
  input  logic                    flag_window,
  input  logic [LINE_BITS-1:0]    flag_window_line,
  input  logic                    flag_shift,
  input  logic                    flag_divide,
  input  logic                    flag_cor_discard,

  // Trajectory store requester
  output logic                    store_req,
  output logic [7:0]              store_addr,
  input  logic                    store_gnt,
  input  logic                    store_rvalid,
  input  logic [127:0]            store_rdata
);

  localparam int HOLD_BITS = 32 * CFG_WORDS + 3;
  localparam int CHECK_CYCLES = 4;

  // Reset values of the registers, as the fabric side has them
  localparam logic [32*CFG_WORDS-1:0] CFG_RESET = {
    {4{32'h0001_0000}},
    {4{32'h0000_0000}},
    {5{32'h0000_1000}},
    32'h0000_0100, 32'h0000_0100, 32'h0000_0010, 32'h0000_0100
  };

  logic                 cfg_req_sync;
  logic                 read_req_sync;
  logic                 alive_q;
  logic                 needed_q;
  logic                 captured_q;
  logic [2:0]           held_q;
  logic                 cfg_ack_q;
  logic                 cfg_busy_q;
  logic [HOLD_BITS-1:0] holding_q;
  logic                 capture;
  logic                 accept;
  logic                 start_accepted;
  logic                 run_q;
  logic [32*CFG_WORDS-1:0] words_q;
  logic                 cor_enable_q;
  logic                 gate_force_q;
  logic [3:0]           sticky_q;
  logic [LINE_BITS-1:0] flag_line_q;
  logic                 read_held_q;
  logic                 reading_q;
  logic                 waiting_q;
  logic                 store_req_q;
  logic [10:0]          read_word_q;
  logic                 read_ack_q;
  logic                 read_busy_q;
  logic [31:0]          read_data_q;
  logic [31:0]          status_value;
  logic                 read_capture;
  logic                 serve;
  logic                 serve_status;
  logic                 clear_window;
  logic                 load_data;
  logic [31:0]          load_value;
  logic                 holding_clk;
  logic                 words_clk;
  logic                 flag_line_clk;
  logic                 address_clk;
  logic                 data_clk;
  logic                 unit_active;
  logic                 unit_clk;

  // Synchronize both requests. The stages reset high, so that a request that
  // stands across a core reset is not taken for a new one.
  wtrs_sync #(.RESET_VALUE(1'b1)) u_sync_cfg_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  wtrs_sync #(.RESET_VALUE(1'b1)) u_sync_read_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_req),
    .q     (read_req_sync)
  );

  // Gate the unit's clock while it has no work. A low alive counts as work,
  // because that flop rises in the first cycle after reset. Any flag counts as
  // well, since the sticky bits and the window line load from it.
  assign unit_active = cfg_req_sync
                     | captured_q
                     | (held_q != '0)
                     | cfg_ack_q
                     | cfg_busy_q
                     | read_req_sync
                     | read_held_q
                     | reading_q
                     | read_ack_q
                     | read_busy_q
                     | store_req_q
                     | waiting_q
                     | !alive_q
                     | flag_window
                     | flag_shift
                     | flag_divide
                     | flag_cor_discard;

  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Come alive once both requests are seen low after reset, so that the fabric
  // domain withdraws or fails whatever it asked before the reset. Need the
  // configuration until a transfer is accepted.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q <= 1'b0;
      needed_q <= 1'b1;
    end else begin
      if (!cfg_req_sync && !read_req_sync) begin
        alive_q <= 1'b1;
      end
      if (accept) begin
        needed_q <= 1'b0;
      end
    end
  end

  assign alive = alive_q;
  assign cfg_needed = needed_q;

  // Capture on the request, accept after it has stayed high for four more cycles
  assign capture = alive_q && cfg_req_sync && !captured_q && !cfg_ack_q;
  assign accept = alive_q && cfg_req_sync && captured_q && (held_q == 3'(CHECK_CYCLES - 1)) && !hold_accept;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      held_q <= '0;
      cfg_ack_q <= 1'b0;
    end else begin
      if (!cfg_req_sync) begin
        captured_q <= 1'b0;
        held_q <= '0;
        cfg_ack_q <= 1'b0;
      end else if (capture) begin
        captured_q <= 1'b1;
        held_q <= '0;
      end else if (accept) begin
        captured_q <= 1'b0;
        cfg_ack_q <= 1'b1;
      end else if (captured_q && (held_q != 3'(CHECK_CYCLES - 1))) begin
        held_q <= held_q + 3'd1;
      end
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_waiting = captured_q;

  // Report the request as seen until it is low and acknowledged low. The fabric
  // raises its next request only after this falls, so a request cut by a
  // fabric reset and a new one never merge.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy_q <= 1'b1;
    end else begin
      cfg_busy_q <= cfg_req_sync | captured_q | cfg_ack_q;
    end
  end

  assign cfg_busy = cfg_busy_q;

  wtrs_clock_gate u_holding_gate (
    .clk         (unit_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_q <= {cfg_data_start, cfg_data_gate_force, cfg_data_cor_enable, cfg_data};
  end

  // Accepted configuration, at the register reset values after a core reset.
  // The gate opens in reset too, so that they load even from a reset held since
  // power-up.
  wtrs_clock_gate u_words_gate (
    .clk         (unit_clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_q <= CFG_RESET;
      cor_enable_q <= 1'b1;
      gate_force_q <= 1'b0;
    end else begin
      words_q <= holding_q[32*CFG_WORDS-1:0];
      cor_enable_q <= holding_q[32*CFG_WORDS];
      gate_force_q <= holding_q[32*CFG_WORDS+1];
    end
  end

  // Run once a transfer carrying START is accepted
  assign start_accepted = accept && holding_q[32*CFG_WORDS+2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (start_accepted) begin
      run_q <= 1'b1;
    end
  end

  assign core_run = run_q;
  assign cfg_words = words_q;
  assign cfg_cor_enable = cor_enable_q;
  assign cfg_gate_force = gate_force_q;

  // Sticky flags: window, shift, divide, correlation discard. START clears the
  // last three. A FLAG_LINE read that returns WINDOW clears it, so a line that
  // is flagged after the read is kept for the next one.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q[0] <= (sticky_q[0] & !clear_window) | flag_window;
      if (start_accepted) begin
        sticky_q[3:1] <= '0;
      end else begin
        sticky_q[3:1] <= sticky_q[3:1] | {flag_cor_discard, flag_divide, flag_shift};
      end
    end
  end

  // Load the line that sets WINDOW and clear it with WINDOW. The gate opens in
  // reset too, so that the reset value loads even from a reset held since
  // power-up.
  wtrs_clock_gate u_flag_line_gate (
    .clk         (unit_clk),
    .enable      ((flag_window & !sticky_q[0]) | clear_window | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_line_clk)
  );

  always_ff @(posedge flag_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_line_q <= '0;
    end else if (flag_window) begin
      flag_line_q <= flag_window_line;
    end else begin
      flag_line_q <= '0;
    end
  end

  // Take the read address in the first cycle of the request, then serve once:
  // status at once, a record through the store
  assign read_capture = alive_q && read_req_sync && !read_held_q && !reading_q && !read_ack_q;
  assign serve = read_req_sync && read_held_q;
  assign serve_status = serve && !read_word_q[10];
  assign clear_window = serve_status && (read_word_q[2:0] == 3'd6) && sticky_q[0];

  wtrs_clock_gate u_address_gate (
    .clk         (unit_clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_word_q <= read_word;
  end

  always_comb begin
    case (read_word_q[2:0])
      3'd2: status_value = {27'd0, sticky_q, run_q};
      3'd3: status_value = {8'd0, in_line_count};
      3'd4: status_value = {8'd0, out_line_count};
      3'd5: status_value = {8'd0, rec_count};
      default: status_value = {sticky_q[0], 7'd0, flag_line_q};
    endcase
  end

  // Answer a record read only while its request stands. One cut by a fabric
  // reset ends without an acknowledge, and the busy level holds the next
  // request back until the store has answered.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held_q <= 1'b0;
      reading_q <= 1'b0;
      waiting_q <= 1'b0;
      store_req_q <= 1'b0;
      read_ack_q <= 1'b0;
    end else begin
      if (!read_req_sync) begin
        read_ack_q <= 1'b0;
        read_held_q <= 1'b0;
      end else if (read_capture) begin
        read_held_q <= 1'b1;
      end
      if (serve_status) begin
        read_ack_q <= 1'b1;
        read_held_q <= 1'b0;
      end else if (serve) begin
        reading_q <= 1'b1;
        store_req_q <= 1'b1;
        read_held_q <= 1'b0;
      end
      if (store_req_q && store_gnt) begin
        store_req_q <= 1'b0;
        waiting_q <= 1'b1;
      end
      if (waiting_q && store_rvalid) begin
        waiting_q <= 1'b0;
        reading_q <= 1'b0;
        read_ack_q <= read_req_sync;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy_q <= 1'b1;
    end else begin
      read_busy_q <= read_req_sync | read_held_q | reading_q | read_ack_q;
    end
  end

  // Hold the answer while the acknowledge is high. It has no reset, because
  // the fabric domain may still be loading it when a core reset is asserted.
  assign load_data = serve_status | (waiting_q & store_rvalid);
  assign load_value = serve_status ? status_value : store_rdata[32*read_word_q[1:0] +: 32];

  wtrs_clock_gate u_data_gate (
    .clk         (unit_clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data_q <= load_value;
  end

  assign read_ack = read_ack_q;
  assign read_busy = read_busy_q;
  assign read_data = read_data_q;
  assign store_req = store_req_q;
  assign store_addr = read_word_q[9:2];

endmodule
