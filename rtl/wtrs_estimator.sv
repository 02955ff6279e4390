// Trajectory estimator

module wtrs_estimator
  import wtrs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      gate_force,

  // Measurement streams
  input  logic [31:0]               ifm_data,
  input  logic                      ifm_valid,
  output logic                      ifm_ready,
  input  logic [31:0]               cor_data,
  input  logic                      cor_valid,
  output logic                      cor_ready,

  // Configuration
  input  logic                      core_run,
  input  logic [32*CFG_WORDS-1:0]   cfg_words,
  input  logic                      cfg_cor_enable,

  // Line starts from the pixel input
  input  logic                      line_start,
  input  logic [LINE_BITS-1:0]      line_start_line,
  input  logic                      line_start_swath_first,

  // Trajectory store
  output logic                      store_req,
  output logic                      store_write,
  output logic [7:0]                store_addr,
  output logic [127:0]              store_wdata,
  input  logic                      store_gnt,
  input  logic                      store_rvalid,
  input  logic [127:0]              store_rdata,

  // Progress and events
  output logic [LINE_BITS-1:0]      rec_count,
  output logic                      swath_copy_pending,
  output logic                      flag_divide,
  output logic                      flag_cor_discard
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    RECORD
  } state_t;

  state_t state_q;

  // Interferometer and correlation messages
  logic                 ifm_complete;
  logic                 ifm_head_valid;
  logic [29:0]          ifm_word0;
  logic [29:0]          ifm_word1;
  logic [29:0]          ifm_word2;
  logic                 ifm_pop;
  logic [LINE_BITS-1:0] ifm_count_q;
  logic                 cor_head_valid;
  logic [23:0]          cor_reference;
  logic [29:0]          cor_word1;
  logic [29:0]          cor_word2;
  logic [LINE_BITS-1:0] cor_tag;
  logic                 cor_pop;

  // Line queue, swath copies and line state
  logic [2:0]                queued_q;
  logic [3:0]                queued_first_q;
  logic [3:0]                queued_first_next;
  logic                      capture;
  logic                      pending_q;
  logic [32*CFG_WORDS-1:0]   pending_words_q;
  logic                      pending_cor_enable_q;
  logic [32*9-1:0]           active_noise_q;
  logic                      active_cor_enable_q;
  logic [LINE_BITS-1:0]      swath_line_q;
  logic [LINE_BITS-1:0]      line_q;
  logic                      begin_line;
  logic                      first;
  logic                      consume;
  logic                      enabled;
  logic                      in_swath;
  logic                      lookup;
  logic                      early_discard;
  logic                      first_q;
  logic                      consume_q;
  logic                      decided_q;
  logic                      applied_q;
  logic                      discarded_q;
  logic                      divided_q;
  logic                      reading_q;
  logic                      matched;
  logic                      granted;
  logic [63:0]               recorded_q;
  logic                      capture_clk;
  logic                      switch_clk;
  logic                      recorded_clk;

  // Unit clock
  logic                      ifm_busy;
  logic                      cor_busy;
  logic                      unit_active;
  logic                      unit_clk;

  // Store requests
  logic       req_q;
  logic       write_q;
  logic [7:0] addr_q;

  // Filter datapath
  logic        issue_mac;
  logic        issue_div;
  logic        issue_subtract;
  logic [5:0]  issue_a;
  logic [5:0]  issue_b;
  logic [5:0]  issue_c;
  logic [4:0]  issue_dest;
  logic [5:0]  issue_seq;
  logic        drained;
  logic        extend;
  logic [31:0] a_value;
  logic [31:0] b_value;
  logic [31:0] c_value;
  logic [5:0]  c_select;
  logic        mac_wake;
  logic [5:0]  mac_wake_seq;
  logic [4:0]  mac_wake_dest;
  logic        result_valid;
  logic [4:0]  result_dest;
  logic [31:0] result;
  logic        mac_busy;
  logic        div_busy;
  logic        div_wake;
  logic [5:0]  div_wake_seq;
  logic [23:0] inverse;
  logic        div_flag;
  logic [31:0] x0;
  logic [31:0] x2;
  logic [31:0] x3;
  logic        flag_divide_q;
  logic        flag_cor_discard_q;

  // Collect the unit's work. A queued line keeps the clock running while its
  // message is still due, and the sequencer is drained only once the MAC and
  // the divider are idle too. The flags, req_q and reading_q follow from the
  // line state, but each is listed so that it covers its own loads directly.
  assign unit_active = line_start
                     | (queued_q != 3'd0)
                     | (state_q != IDLE)
                     | req_q
                     | reading_q
                     | flag_divide_q
                     | flag_cor_discard_q
                     | !drained
                     | (ifm_valid & ifm_ready)
                     | (cor_valid & cor_ready)
                     | ifm_busy
                     | cor_busy;

  // Gate the unit's clock while it has no work
  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Receive both streams
  wtrs_est_stream #(
    .FIRST_BITS (30),
    .TAGGED     (1'b0)
  ) u_ifm (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_data    (ifm_data),
    .in_valid   (ifm_valid),
    .in_ready   (ifm_ready),
    .core_run   (core_run),
    .busy       (ifm_busy),
    .tag        ('0),
    .complete   (ifm_complete),
    .head_valid (ifm_head_valid),
    .head_word0 (ifm_word0),
    .head_word1 (ifm_word1),
    .head_word2 (ifm_word2),
    .head_tag   (),
    .pop        (ifm_pop)
  );

  wtrs_est_stream #(
    .FIRST_BITS (24),
    .TAGGED     (1'b1)
  ) u_cor (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_data    (cor_data),
    .in_valid   (cor_valid),
    .in_ready   (cor_ready),
    .core_run   (core_run),
    .busy       (cor_busy),
    .tag        (ifm_count_q),
    .complete   (),
    .head_valid (cor_head_valid),
    .head_word0 (cor_reference),
    .head_word1 (cor_word1),
    .head_word2 (cor_word2),
    .head_tag   (cor_tag),
    .pop        (cor_pop)
  );

  // Count completed interferometer messages for the tags
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ifm_count_q <= '0;
    end else if (ifm_complete) begin
      ifm_count_q <= ifm_count_q + 1'b1;
    end
  end

  // Queue line starts, the swath-first flag of each
  assign granted = req_q & store_gnt;
  assign ifm_pop = (state_q == RECORD) & granted;
  assign cor_pop = ifm_pop & consume_q;

  always_comb begin
    queued_first_next = ifm_pop ? {1'b0, queued_first_q[3:1]} : queued_first_q;
    if (line_start) begin
      queued_first_next[2'(queued_q - {2'b0, ifm_pop})] = line_start_swath_first;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
      queued_first_q <= '0;
    end else begin
      queued_q <= queued_q + {2'b0, line_start} - {2'b0, ifm_pop};
      queued_first_q <= queued_first_next;
    end
  end

  // Copy the configuration at a swath start
  assign capture = line_start & line_start_swath_first;

  wtrs_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pending_words_q <= cfg_words;
    pending_cor_enable_q <= cfg_cor_enable;
  end

  // Start a line once its start and its message are in and the last record is written
  assign begin_line = (state_q == IDLE) && (queued_q != 3'd0) && ifm_head_valid;
  assign first = queued_first_q[0];

  // Switch to the pending copy at the swath's first update
  wtrs_clock_gate u_switch_gate (
    .clk         (unit_clk),
    .enable      (begin_line & first),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    active_noise_q <= pending_words_q[32*CFG_Q0 +: 32*9];
    active_cor_enable_q <= pending_cor_enable_q;
    swath_line_q <= line_q;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (capture) begin
      pending_q <= 1'b1;
    end else if (begin_line && first) begin
      pending_q <= 1'b0;
    end
  end

  assign swath_copy_pending = pending_q;

  // Take the head correlation message if its tag is at most this line, and check its reference
  assign consume = cor_head_valid && !(line_q - cor_tag >= 24'h80_0000);
  assign enabled = first ? pending_cor_enable_q : active_cor_enable_q;
  assign in_swath = !first && ((cor_reference - swath_line_q) < (line_q - swath_line_q));
  assign lookup = consume && enabled && in_swath;
  assign early_discard = consume && enabled && !in_swath;
  assign matched = (store_rdata[REC_LINE +: LINE_BITS] == cor_reference);
  assign extend = reading_q && store_rvalid && matched;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      line_q <= '0;
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      first_q <= 1'b0;
      consume_q <= 1'b0;
      decided_q <= 1'b0;
      applied_q <= 1'b0;
      discarded_q <= 1'b0;
      divided_q <= 1'b0;
      reading_q <= 1'b0;
      flag_divide_q <= 1'b0;
      flag_cor_discard_q <= 1'b0;
    end else begin
      flag_divide_q <= div_flag;
      flag_cor_discard_q <= 1'b0;
      if (div_flag) begin
        divided_q <= 1'b1;
      end
      if (granted) begin
        req_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (begin_line) begin
            state_q <= RUN;
            first_q <= first;
            consume_q <= consume;
            decided_q <= !lookup;
            applied_q <= 1'b0;
            discarded_q <= early_discard;
            divided_q <= 1'b0;
            flag_cor_discard_q <= early_discard;
            if (lookup) begin
              req_q <= 1'b1;
              write_q <= 1'b0;
              addr_q <= cor_reference[7:0];
            end
          end
        end
        RUN: begin
          if (granted) begin
            reading_q <= 1'b1;
          end
          if (reading_q && store_rvalid) begin
            reading_q <= 1'b0;
            decided_q <= 1'b1;
            applied_q <= matched;
            discarded_q <= !matched;
            flag_cor_discard_q <= !matched;
          end
          if (decided_q && drained) begin
            state_q <= RECORD;
            req_q <= 1'b1;
            write_q <= 1'b1;
            addr_q <= line_q[7:0];
          end
        end
        default: begin
          if (granted) begin
            state_q <= IDLE;
            line_q <= line_q + 1'b1;
          end
        end
      endcase
    end
  end

  // Keep the referenced record's offsets
  wtrs_clock_gate u_recorded_gate (
    .clk         (unit_clk),
    .enable      (reading_q & store_rvalid),
    .test_enable (scan_en),
    .gated_clk   (recorded_clk)
  );

  always_ff @(posedge recorded_clk) begin
    recorded_q <= {store_rdata[REC_X2 +: 32], store_rdata[REC_X0 +: 32]};
  end

  // Run the line's program
  wtrs_kf_sequencer u_sequencer (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (begin_line),
    .first_line     (first),
    .extend         (extend),
    .drained        (drained),
    .issue_mac      (issue_mac),
    .issue_div      (issue_div),
    .issue_subtract (issue_subtract),
    .issue_a        (issue_a),
    .issue_b        (issue_b),
    .issue_c        (issue_c),
    .issue_dest     (issue_dest),
    .issue_seq      (issue_seq),
    .mac_busy       (mac_busy),
    .div_busy       (div_busy),
    .mac_wake       (mac_wake),
    .mac_wake_seq   (mac_wake_seq),
    .mac_wake_dest  (mac_wake_dest),
    .div_wake       (div_wake),
    .div_wake_seq   (div_wake_seq)
  );

  wtrs_kf_regfile u_regfile (
    .clk          (unit_clk),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_dest  (result_dest),
    .result       (result),
    .init         (begin_line & first),
    .init_state   (pending_words_q[32*CFG_X_INIT0 +: 256]),
    .noise_q      (active_noise_q[127:0]),
    .noise_r      (active_noise_q[32*CFG_R_IFM_IN +: 160]),
    .measured     ({{2{ifm_word2[29]}}, ifm_word2, {2{ifm_word1[29]}}, ifm_word1, {2{ifm_word0[29]}}, ifm_word0}),
    .shift        ({{2{cor_word2[29]}}, cor_word2, {2{cor_word1[29]}}, cor_word1}),
    .recorded     (recorded_q),
    .inverse      (inverse),
    .a_select     (issue_a),
    .a_value      (a_value),
    .b_select     (issue_b),
    .b_value      (b_value),
    .c_select     (c_select),
    .c_value      (c_value),
    .x0           (x0),
    .x2           (x2),
    .x3           (x3)
  );

  wtrs_kf_mac u_mac (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gate_force     (gate_force),
    .issue          (issue_mac),
    .issue_subtract (issue_subtract),
    .issue_c        (issue_c),
    .issue_dest     (issue_dest),
    .issue_seq      (issue_seq),
    .operand_a      (a_value),
    .operand_b      (b_value),
    .c_select       (c_select),
    .c_value        (c_value),
    .wake           (mac_wake),
    .wake_seq       (mac_wake_seq),
    .wake_dest      (mac_wake_dest),
    .result_valid   (result_valid),
    .result_dest    (result_dest),
    .result         (result),
    .busy           (mac_busy)
  );

  wtrs_kf_divider u_divider (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (issue_div),
    .divisor    (a_value),
    .start_seq  (issue_seq),
    .busy       (div_busy),
    .finish     (div_wake),
    .finish_seq (div_wake_seq),
    .quotient   (inverse),
    .flag       (div_flag)
  );

  // Record of the line
  assign store_req = req_q;
  assign store_write = write_q;
  assign store_addr = addr_q;
  assign store_wdata = {4'b0000, divided_q, discarded_q, applied_q, first_q, line_q, x3, x2, x0};
  assign rec_count = line_q;
  assign flag_divide = flag_divide_q;
  assign flag_cor_discard = flag_cor_discard_q;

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

  // At most four line starts are outstanding, and lines arrive in order
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(line_start && queued_q == 3'd4 && !ifm_pop));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !line_start || line_start_line == line_q + 24'(queued_q));

endmodule
