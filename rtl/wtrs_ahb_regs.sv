// AHB-Lite registers and clock-domain crossings

module wtrs_ahb_regs
  import wtrs_pkg::*;
(
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [12:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // Accepted configuration in the core domain
  output logic                    core_run,
  output logic [32*CFG_WORDS-1:0] cfg_words,
  output logic                    cfg_cor_enable,
  output logic                    cfg_gate_force,

  // Counts and events in the core domain
  input  logic [LINE_BITS-1:0]    in_line_count,
  input  logic [LINE_BITS-1:0]    out_line_count,
  input  logic [LINE_BITS-1:0]    rec_count,
  input  logic                    flag_window,
  input  logic [LINE_BITS-1:0]    flag_window_line,
  input  logic                    flag_shift,
  input  logic                    flag_divide,
  input  logic                    flag_cor_discard,
  input  logic                    swath_start_waiting,
  output logic                    transfer_waiting,

  // Trajectory store requester in the core domain
  output logic                    store_req,
  output logic [7:0]              store_addr,
  input  logic                    store_gnt,
  input  logic                    store_rvalid,
  input  logic [127:0]            store_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5754_5253;

  // Word offsets
  localparam logic [10:0] OFFSET_ID = 11'h000;
  localparam logic [10:0] OFFSET_CTRL = 11'h001;
  localparam logic [10:0] OFFSET_XFER = 11'h007;
  localparam logic [10:0] OFFSET_Q0 = 11'h008;
  localparam logic [10:0] OFFSET_X_INIT0 = 11'h014;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    WRITE_LAST,
    READ_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  // Reset values of Q0..3, R, X_INIT and P_INIT
  function automatic logic [31:0] reset_value(int k);
    if (k < 4) begin
      return (k == 1) ? 32'h0000_0010 : 32'h0000_0100;
    end else if (k < 9) begin
      return 32'h0000_1000;
    end else if (k < 13) begin
      return 32'h0000_0000;
    end
    return 32'h0001_0000;
  endfunction

  phase_t                  phase_q;
  logic                    hreadyout_q;
  logic                    hresp_q;
  logic [31:0]             hrdata_q;
  logic [10:0]             target_q;
  logic                    cor_enable_q;
  logic                    gate_force_q;
  logic                    start_q;
  logic                    dirty_q;
  logic                    cfg_req_q;
  logic                    read_req_q;
  logic [10:0]             read_addr_q;
  logic [31:0]             word_q [CFG_WORDS];
  logic [32*CFG_WORDS-1:0] cfg_data;

  logic                    alive_sync;
  logic                    cfg_ack_sync;
  logic                    cfg_busy_sync;
  logic                    cfg_needed_sync;
  logic                    read_ack_sync;
  logic                    read_busy_sync;
  logic                    core_read_ack;
  logic                    core_read_busy;
  logic                    core_cfg_ack;
  logic                    core_cfg_busy;
  logic                    core_cfg_needed;
  logic                    core_alive;
  logic [31:0]             core_read_data;

  logic                    address_phase;
  logic [10:0]             offset;
  logic                    aligned;
  logic                    is_ctrl;
  logic                    is_config;
  logic                    is_core;
  logic                    is_local_read;
  logic                    is_mapped;
  logic                    writable;
  logic                    fail;
  logic                    config_write;
  logic                    write_now;
  logic                    target_ctrl;
  logic [4:0]              target_word;
  logic                    start_refused;
  logic                    send;
  logic                    withdraw;
  logic                    read_raise;
  logic                    xfer_pending;
  logic [31:0]             word_next [32];
  logic                    cor_enable_next;
  logic                    gate_force_next;
  logic [31:0]             local_value;
  logic                    load_read;
  logic [31:0]             read_value;
  logic                    target_clk;
  logic                    read_addr_clk;
  logic                    read_clk;
  logic [CFG_WORDS-1:0]    word_clk;
  logic                    unit_active;
  logic                    unit_clk;

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign offset = ahb_haddr[12:2];
  assign aligned = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // Classify the word offset
  always_comb begin
    is_ctrl = 1'b0;
    is_config = 1'b0;
    is_core = offset[10];
    case (offset)
      OFFSET_CTRL: begin
        is_ctrl = 1'b1;
        is_config = 1'b1;
      end
      11'h002, 11'h003, 11'h004, 11'h005, 11'h006: begin
        is_core = 1'b1;
      end
      11'h008, 11'h009, 11'h00A, 11'h00B, 11'h00C, 11'h00D, 11'h00E, 11'h00F, 11'h010: begin
        is_config = 1'b1;
      end
      11'h014, 11'h015, 11'h016, 11'h017, 11'h018, 11'h019, 11'h01A, 11'h01B: begin
        is_config = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign is_local_read = (offset == OFFSET_ID) || (offset == OFFSET_XFER) || is_config;
  assign is_mapped = is_local_read || is_core;
  assign writable = is_config;
  assign fail = !aligned || !is_mapped || (ahb_hwrite && !writable) || (!ahb_hwrite && is_core && !alive_sync);
  assign config_write = address_phase && !fail && ahb_hwrite;

  // Gate the fabric-side clock while no access or transfer is under way. A
  // configuration request of the core counts as work, since it starts a transfer.
  assign unit_active = address_phase
                     | (phase_q != IDLE)
                     | !hreadyout_q
                     | hresp_q
                     | dirty_q
                     | cfg_req_q
                     | cfg_needed_sync;

  wtrs_clock_gate u_unit_gate (
    .clk         (fabric_clk),
    .enable      (unit_active | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Keep the target of the data phase. The gate opens in reset too, so that the
  // reset value loads even from a reset held since power-up.
  wtrs_clock_gate u_target_gate (
    .clk         (unit_clk),
    .enable      (address_phase | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      target_q <= '0;
    end else begin
      target_q <= offset;
    end
  end

  assign target_ctrl = (target_q == OFFSET_CTRL);
  assign target_word = (target_q < OFFSET_X_INIT0) ? 5'(target_q - OFFSET_Q0) : 5'(target_q - OFFSET_X_INIT0 + 11'd9);

  // START needs the core seen out of reset, checked against the write data
  assign start_refused = target_ctrl & ahb_hwdata[0] & !alive_sync;
  assign write_now = (phase_q == WRITE_LAST);

  // Register values after this cycle's write, which reads in the same cycle already see.
  // Every 5-bit read index has a word, zero above the configuration.
  always_comb begin
    for (int k = 0; k < CFG_WORDS; k++) begin
      word_next[k] = (write_now && !target_ctrl && target_word == 5'(k)) ? ahb_hwdata : word_q[k];
    end
    for (int k = CFG_WORDS; k < 32; k++) begin
      word_next[k] = '0;
    end
    cor_enable_next = (write_now && target_ctrl) ? ahb_hwdata[1] : cor_enable_q;
    gate_force_next = (write_now && target_ctrl) ? ahb_hwdata[2] : gate_force_q;
  end

  // Noise terms and initial values
  for (genvar k = 0; k < CFG_WORDS; k++) begin : g_word
    // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
    wtrs_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      ((write_now & !target_ctrl & (target_word == 5'(k))) | !fabric_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[k])
    );

    logic [31:0] value_q;

    always_ff @(posedge word_clk[k] or negedge fabric_rst_n) begin
      if (!fabric_rst_n) begin
        value_q <= reset_value(k);
      end else begin
        value_q <= ahb_hwdata;
      end
    end

    assign word_q[k] = value_q;

    assign cfg_data[32*k +: 32] = word_q[k];
  end

  // Send the configuration after a write, after a fabric reset and while the
  // core asks for it, but only to a core seen out of reset that has let go of
  // the previous request. Withdraw a request when the core is seen in reset,
  // so that no write waits on it, and send it again afterwards.
  assign send = (dirty_q || cfg_needed_sync) && alive_sync && !cfg_req_q && !cfg_ack_sync && !cfg_busy_sync
             && !config_write && (phase_q != WRITE_WAIT) && (phase_q != WRITE_LAST);
  assign withdraw = cfg_req_q && !cfg_ack_sync && !alive_sync;
  assign xfer_pending = dirty_q || cfg_req_q || cfg_needed_sync;

  always_ff @(posedge unit_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      cor_enable_q <= 1'b1;
      gate_force_q <= 1'b0;
      start_q <= 1'b0;
      dirty_q <= 1'b1;
      cfg_req_q <= 1'b0;
    end else begin
      cor_enable_q <= cor_enable_next;
      gate_force_q <= gate_force_next;
      if (send) begin
        cfg_req_q <= 1'b1;
        dirty_q <= 1'b0;
      end else if (cfg_req_q && cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
        start_q <= 1'b0;
      end else if (withdraw) begin
        cfg_req_q <= 1'b0;
        dirty_q <= 1'b1;
      end
      if (write_now) begin
        dirty_q <= 1'b1;
        if (target_ctrl && ahb_hwdata[0]) begin
          start_q <= 1'b1;
        end
      end
    end
  end

  // Local read values
  always_comb begin
    if (offset == OFFSET_ID) begin
      local_value = ID_VALUE;
    end else if (offset == OFFSET_XFER) begin
      local_value = {30'd0, alive_sync, xfer_pending | write_now};
    end else if (is_ctrl) begin
      local_value = {29'd0, gate_force_next, cor_enable_next, 1'b0};
    end else if (offset < OFFSET_X_INIT0) begin
      local_value = word_next[5'(offset - OFFSET_Q0)];
    end else begin
      local_value = word_next[5'(offset - OFFSET_X_INIT0 + 11'd9)];
    end
  end

  // Data phase: zero wait states, waits for a transfer in flight or the core, or a two-cycle ERROR
  always_ff @(posedge unit_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      phase_q <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      read_req_q <= 1'b0;
    end else begin
      case (phase_q)
        WRITE_WAIT: begin
          if (start_refused) begin
            phase_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!cfg_req_q) begin
            phase_q <= WRITE_LAST;
            hreadyout_q <= 1'b1;
          end
        end
        READ_WAIT: begin
          if (!alive_sync) begin
            phase_q <= ERROR_FIRST;
            hresp_q <= 1'b1;
            read_req_q <= 1'b0;
          end else if (read_req_q && read_ack_sync) begin
            phase_q <= IDLE;
            hreadyout_q <= 1'b1;
            read_req_q <= 1'b0;
          end else if (read_raise) begin
            read_req_q <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          phase_q <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          phase_q <= IDLE;
          if (address_phase) begin
            if (fail) begin
              phase_q <= ERROR_FIRST;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (ahb_hwrite) begin
              if (cfg_req_q || (is_ctrl && !alive_sync)) begin
                phase_q <= WRITE_WAIT;
                hreadyout_q <= 1'b0;
              end else begin
                phase_q <= WRITE_LAST;
              end
            end else if (is_core) begin
              phase_q <= READ_WAIT;
              hreadyout_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Raise a core read only once the core has let go of the previous one, and
  // hand it the address in a register that changes only then. A fabric reset
  // leaves that register alone, because the core may still be taking it.
  assign read_raise = (phase_q == READ_WAIT) && alive_sync && !read_req_q && !read_ack_sync && !read_busy_sync;

  wtrs_clock_gate u_read_addr_gate (
    .clk         (unit_clk),
    .enable      (read_raise),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk) begin
    read_addr_q <= target_q;
  end

  // Read data: local at once, core when the answer arrives
  assign load_read = (phase_q != WRITE_WAIT && phase_q != READ_WAIT && phase_q != ERROR_FIRST
                      && address_phase && !fail && !ahb_hwrite && !is_core)
                  || (phase_q == READ_WAIT && read_req_q && read_ack_sync && alive_sync);
  assign read_value = (phase_q == READ_WAIT) ? core_read_data : local_value;

  // Open the gate in reset too, so that the reset value loads even from a reset held since power-up
  wtrs_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (load_read | !fabric_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= read_value;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // Acknowledges and core levels into the fabric domain
  wtrs_sync u_sync_alive (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  wtrs_sync u_sync_cfg_ack (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_cfg_ack),
    .q     (cfg_ack_sync)
  );

  // The busy levels reset high, so that after a fabric reset no request is
  // raised before the core is seen to have let go of the cut one
  wtrs_sync #(.RESET_VALUE(1'b1)) u_sync_cfg_busy (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_cfg_busy),
    .q     (cfg_busy_sync)
  );

  wtrs_sync #(.RESET_VALUE(1'b1)) u_sync_read_busy (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_read_busy),
    .q     (read_busy_sync)
  );

  wtrs_sync u_sync_cfg_needed (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_cfg_needed),
    .q     (cfg_needed_sync)
  );

  wtrs_sync u_sync_read_ack (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_read_ack),
    .q     (read_ack_sync)
  );

  // Core side
  wtrs_ahb_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req_q),
    .cfg_data            (cfg_data),
    .cfg_data_cor_enable (cor_enable_q),
    .cfg_data_gate_force (gate_force_q),
    .cfg_data_start      (start_q),
    .cfg_ack             (core_cfg_ack),
    .cfg_busy            (core_cfg_busy),
    .cfg_needed          (core_cfg_needed),
    .hold_accept         (swath_start_waiting),
    .cfg_waiting         (transfer_waiting),
    .alive               (core_alive),
    .read_req            (read_req_q),
    .read_word           (read_addr_q),
    .read_ack            (core_read_ack),
    .read_busy           (core_read_busy),
    .read_data           (core_read_data),
    .core_run            (core_run),
    .cfg_words           (cfg_words),
    .cfg_cor_enable      (cfg_cor_enable),
    .cfg_gate_force      (cfg_gate_force),
    .in_line_count       (in_line_count),
    .out_line_count      (out_line_count),
    .rec_count           (rec_count),
    .flag_window         (flag_window),
    .flag_window_line    (flag_window_line),
    .flag_shift          (flag_shift),
    .flag_divide         (flag_divide),
    .flag_cor_discard    (flag_cor_discard),
    .store_req           (store_req),
    .store_addr          (store_addr),
    .store_gnt           (store_gnt),
    .store_rvalid        (store_rvalid),
    .store_rdata         (store_rdata)
  );

endmodule
