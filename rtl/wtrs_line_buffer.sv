// Line buffer

module wtrs_line_buffer
  import wtrs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,

  // Writes from the cross-scan resampler
  input  logic                 write_valid,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [7:0]           write_group,
  input  logic [63:0]          write_data,

  // Reads from the in-scan resampler
  input  logic                 read_valid,
  input  logic [LINE_BITS-1:0] read_line,
  input  logic [7:0]           read_group,
  input  logic [7:0]           read_base,
  input  logic [3:0]           read_low,
  input  logic [3:0]           read_high,
  output logic                 read_data_valid,
  output logic [255:0]         read_rows,
  output logic                 read_window
);

  localparam int ROWS = 4;
  localparam int BANKS = 8;

  // Leave the upper line bits, since only the low four choose bank and half
  logic unused_line_bits;
  assign unused_line_bits = ^{write_line[LINE_BITS-1:4], read_line[LINE_BITS-1:4]};

  // Gate the unit's clock while it has no work
  logic             pipeline_busy;
  logic [BANKS-1:0] bank_busy;
  logic             unit_active;
  logic             unit_clk;

  assign unit_active = read_valid | write_valid | pipeline_busy | (|bank_busy);

  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Clamp the row offsets to the window and then to the swath
  logic signed [9:0] offset_raw [ROWS];
  logic signed [3:0] offset_window [ROWS];
  logic signed [3:0] offset_swath [ROWS];
  logic [3:0]        row_line [ROWS];
  logic              window_changed;

  always_comb begin
    window_changed = 1'b0;
    for (int k = 0; k < ROWS; k++) begin
      offset_raw[k] = 10'(signed'(read_base)) + 10'(k - 1);
      if (offset_raw[k] < -10'sd3) begin
        offset_window[k] = -4'sd3;
        window_changed = 1'b1;
      end else if (offset_raw[k] > 10'sd3) begin
        offset_window[k] = 4'sd3;
        window_changed = 1'b1;
      end else begin
        offset_window[k] = offset_raw[k][3:0];
      end
      if (offset_window[k] < signed'(read_low)) begin
        offset_swath[k] = signed'(read_low);
      end else if (offset_window[k] > signed'(read_high)) begin
        offset_swath[k] = signed'(read_high);
      end else begin
        offset_swath[k] = offset_window[k];
      end
      row_line[k] = read_line[3:0] + offset_swath[k];
    end
  end

  // Register the request
  logic       request_valid;
  logic       request_window;
  logic [7:0] request_group;
  logic [3:0] request_line [ROWS];
  logic       request_clk;

  wtrs_clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (read_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_group <= read_group;
    request_line <= row_line;
  end

  // Register the write, as deep as the request, so that both reach the banks together
  logic        pending_write;
  logic [3:0]  pending_line;
  logic [7:0]  pending_group;
  logic [63:0] pending_data;
  logic        pending_clk;

  wtrs_clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      (write_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_line <= write_line[3:0];
    pending_group <= write_group;
    pending_data <= write_data;
  end

  // Decode the banks
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] read_half;
  logic [BANKS-1:0] write_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_hit[b] = 1'b0;
      read_half[b] = 1'b0;
      for (int k = 0; k < ROWS; k++) begin
        if (request_line[k][2:0] == 3'(b)) begin
          read_hit[b] = request_valid;
          read_half[b] = request_line[k][3];
        end
      end
      write_hit[b] = pending_write & (pending_line[2:0] == 3'(b));
    end
  end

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

  // Load the write data shared by all banks, only for a write
  logic [63:0] bank_write_data;
  logic        bank_data_clk;

  wtrs_clock_gate u_bank_data_gate (
    .clk         (unit_clk),
    .enable      (pending_write | gate_force),
    .test_enable (scan_en),
    .gated_clk   (bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    bank_write_data <= pending_data;
  end

  // Carry valid, window flag and row selects along the pipeline
  logic [2:0] select_bank [ROWS];
  logic [2:0] select_read [ROWS];
  logic [2:0] select_capture [ROWS];
  logic [2:0] select_merge [ROWS];
  logic       bank_valid;
  logic       read_in_flight;
  logic       capture_valid;
  logic       merge_valid;
  logic       bank_window;
  logic       read_window_flight;
  logic       capture_window;
  logic       merge_window;
  logic       select_bank_clk;
  logic       select_read_clk;
  logic       select_capture_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_window <= 1'b0;
      pending_write <= 1'b0;
      bank_valid <= 1'b0;
      bank_window <= 1'b0;
      read_in_flight <= 1'b0;
      read_window_flight <= 1'b0;
      capture_valid <= 1'b0;
      capture_window <= 1'b0;
      merge_valid <= 1'b0;
      merge_window <= 1'b0;
      read_data_valid <= 1'b0;
      read_window <= 1'b0;
    end else begin
      request_valid <= read_valid;
      request_window <= read_valid & window_changed;
      pending_write <= write_valid;
      bank_valid <= request_valid;
      bank_window <= request_window;
      read_in_flight <= bank_valid;
      read_window_flight <= bank_window;
      capture_valid <= read_in_flight;
      capture_window <= read_window_flight;
      merge_valid <= capture_valid;
      merge_window <= capture_window;
      read_data_valid <= merge_valid;
      read_window <= merge_window;
    end
  end

  assign pipeline_busy = request_valid | request_window | pending_write
                       | bank_valid | bank_window | read_in_flight | read_window_flight
                       | capture_valid | capture_window | merge_valid | merge_window
                       | read_data_valid | read_window;

  wtrs_clock_gate u_select_bank_gate (
    .clk         (unit_clk),
    .enable      (request_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (select_bank_clk)
  );

  always_ff @(posedge select_bank_clk) begin
    for (int k = 0; k < ROWS; k++) begin
      select_bank[k] <= request_line[k][2:0];
    end
  end

  wtrs_clock_gate u_select_read_gate (
    .clk         (unit_clk),
    .enable      (bank_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (select_read_clk)
  );

  always_ff @(posedge select_read_clk) begin
    select_read <= select_bank;
  end

  wtrs_clock_gate u_select_capture_gate (
    .clk         (unit_clk),
    .enable      (read_in_flight | gate_force),
    .test_enable (scan_en),
    .gated_clk   (select_capture_clk)
  );

  always_ff @(posedge select_capture_clk) begin
    select_capture <= select_read;
  end

  // Place the banks with their input and capture registers
  logic [63:0] capture_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        enable;
    logic        write_enable;
    logic [8:0]  address;
    logic [63:0] read_data;
    logic        capture_enable;
    logic [63:0] capture;
    logic        address_clk;
    logic        capture_clk;

    // Drive the bank controls from flops
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write_enable <= 1'b0;
        capture_enable <= 1'b0;
      end else begin
        enable <= read_hit[b] | write_hit[b];
        write_enable <= write_hit[b];
        capture_enable <= enable & !write_enable;
      end
    end

    assign bank_busy[b] = enable | write_enable | capture_enable;

    // Load the address only for an access
    wtrs_clock_gate u_address_gate (
      .clk         (unit_clk),
      .enable      (read_hit[b] | write_hit[b] | gate_force),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (write_hit[b]) begin
        address <= {pending_line[3], pending_group};
      end else begin
        address <= {read_half[b], request_group};
      end
    end

    wtrs_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_enable),
      .address    (address),
      .write_data (bank_write_data),
      .read_data  (read_data)
    );

    // Capture the late read data at the bank pins
    wtrs_clock_gate u_capture_gate (
      .clk         (unit_clk),
      .enable      (capture_enable | gate_force),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= read_data;
    end

    assign capture_word[b] = capture;

    // Check that the flow control keeps reads and writes on different banks
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_hit[b] && read_hit[b]));
  end

  // Reduce banks 0 to 5 (rows A and B) to the four row words
  logic [63:0] row_partial [ROWS];
  logic [63:0] merge_partial [ROWS];
  logic        merge_partial_clk;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      row_partial[k] = capture_word[0];
      for (int b = 1; b < 6; b++) begin
        if (select_capture[k] == 3'(b)) begin
          row_partial[k] = capture_word[b];
        end
      end
    end
  end

  wtrs_clock_gate u_merge_partial_gate (
    .clk         (unit_clk),
    .enable      (capture_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (merge_partial_clk)
  );

  always_ff @(posedge merge_partial_clk) begin
    merge_partial <= row_partial;
    select_merge <= select_capture;
  end

  // Copy the row C words, so that the next capture may follow at once
  logic [1:0]  row_c_used;
  logic [63:0] merge_row_c [2];

  always_comb begin
    row_c_used = '0;
    for (int k = 0; k < ROWS; k++) begin
      row_c_used[0] = row_c_used[0] | (select_capture[k] == 3'd6);
      row_c_used[1] = row_c_used[1] | (select_capture[k] == 3'd7);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : row_c
    logic [63:0] copy;
    logic        copy_clk;

    wtrs_clock_gate u_copy_gate (
      .clk         (unit_clk),
      .enable      ((capture_valid & row_c_used[c]) | gate_force),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= capture_word[6 + c];
    end

    assign merge_row_c[c] = copy;
  end

  // Merge row C (banks 6 and 7) into the row words
  logic [63:0] row_word [ROWS];
  logic        rows_clk;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      case (select_merge[k])
        3'd6:    row_word[k] = merge_row_c[0];
        3'd7:    row_word[k] = merge_row_c[1];
        default: row_word[k] = merge_partial[k];
      endcase
    end
  end

  wtrs_clock_gate u_rows_gate (
    .clk         (unit_clk),
    .enable      (merge_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int k = 0; k < ROWS; k++) begin
      read_rows[64*k +: 64] <= row_word[k];
    end
  end

endmodule
