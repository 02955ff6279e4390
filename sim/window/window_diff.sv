// Cross-scan window against its earlier form

module wtrs_window_diff;
  import wtrs_pkg::*;

  localparam int CYCLES = 200000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [63:0]          group_data;
  logic                 group_valid;
  logic                 group_eol;
  logic                 group_eos;
  logic                 group_first;
  logic [LINE_BITS-1:0] group_line;
  logic [1:0]           group_swath_pos;
  logic [31:0]          init_cross;
  logic [LINE_BITS-1:0] rec_count;
  logic                 store_gnt;
  logic                 store_rvalid;
  logic [127:0]         store_rdata;

  // Outputs of both forms, side by side
  typedef struct packed {
    logic                 group_ready;
    logic                 store_req;
    logic [7:0]           store_addr;
    logic                 write_valid;
    logic [LINE_BITS-1:0] write_line;
    logic [7:0]           write_group;
    logic [63:0]          write_data;
    logic                 line_done;
    logic [LINE_BITS-1:0] line_done_line;
    logic [8:0]           line_done_groups;
    logic                 line_done_swath_first;
    logic                 line_done_swath_last;
    logic                 flag_shift;
  } outputs_t;

  outputs_t present;
  outputs_t earlier;

  always #4 clk = !clk;

  wtrs_xs_resampler u_present (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .gate_force (1'b0),
    .group_data (group_data), .group_valid (group_valid), .group_ready (present.group_ready),
    .group_eol (group_eol), .group_eos (group_eos), .group_first (group_first),
    .group_line (group_line), .group_swath_pos (group_swath_pos),
    .init_cross (init_cross), .rec_count (rec_count),
    .store_req (present.store_req), .store_addr (present.store_addr), .store_gnt (store_gnt),
    .store_rvalid (store_rvalid), .store_rdata (store_rdata),
    .write_valid (present.write_valid), .write_line (present.write_line),
    .write_group (present.write_group), .write_data (present.write_data),
    .line_done (present.line_done), .line_done_line (present.line_done_line),
    .line_done_groups (present.line_done_groups), .line_done_swath_first (present.line_done_swath_first),
    .line_done_swath_last (present.line_done_swath_last), .flag_shift (present.flag_shift)
  );

  wtrs_xs_resampler_earlier u_earlier (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .gate_force (1'b0),
    .group_data (group_data), .group_valid (group_valid), .group_ready (earlier.group_ready),
    .group_eol (group_eol), .group_eos (group_eos), .group_first (group_first),
    .group_line (group_line), .group_swath_pos (group_swath_pos),
    .init_cross (init_cross), .rec_count (rec_count),
    .store_req (earlier.store_req), .store_addr (earlier.store_addr), .store_gnt (store_gnt),
    .store_rvalid (store_rvalid), .store_rdata (store_rdata),
    .write_valid (earlier.write_valid), .write_line (earlier.write_line),
    .write_group (earlier.write_group), .write_data (earlier.write_data),
    .line_done (earlier.line_done), .line_done_line (earlier.line_done_line),
    .line_done_groups (earlier.line_done_groups), .line_done_swath_first (earlier.line_done_swath_first),
    .line_done_swath_last (earlier.line_done_swath_last), .flag_shift (earlier.flag_shift)
  );

  // Offsets from -40 to +40 pixels, a quarter of them at -4 or below
  function automatic logic [31:0] random_offset();
    int pixels;
    pixels = ($urandom % 4 == 0) ? -4 - int'($urandom % 37) : int'($urandom % 45) - 4;
    return 32'(pixels * 65536 + int'($urandom % 65536));
  endfunction

  // Lines of 1 to 24 groups, now and then a whole line of 256
  int line_left;
  int line_groups;
  int lines_low;
  int lines_high;
  int mismatches;
  int writes;

  // Offer the groups of one line at a time, in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_eol <= 1'b0;
      group_line <= '0;
      line_left <= 0;
    end else begin
      if (group_valid && present.group_ready) begin
        group_first <= 1'b0;
        line_left <= line_left - 1;
        group_eol <= (line_left == 2);
        group_data <= {$urandom, $urandom};
        group_valid <= (line_left > 1) && ($urandom % 4 != 0);
      end else if (line_left > 0) begin
        group_valid <= group_valid || ($urandom % 3 != 0);
      end else if ($urandom % 8 == 0) begin
        line_groups = ($urandom % 16 == 0) ? 256 : 1 + int'($urandom % 24);
        line_left <= line_groups;
        group_valid <= 1'b1;
        group_first <= 1'b1;
        group_eol <= (line_groups == 1);
        group_eos <= ($urandom % 4 == 0);
        group_line <= group_line + 1'b1;
        group_swath_pos <= 2'($urandom % 3);
        group_data <= {$urandom, $urandom};
        init_cross <= random_offset();
      end
    end
  end

  // Records and their store, answered at random
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_count <= '0;
      store_gnt <= 1'b0;
      store_rvalid <= 1'b0;
    end else begin
      rec_count <= rec_count + LINE_BITS'($urandom % 2);
      store_gnt <= present.store_req && ($urandom % 2 == 0);
      store_rvalid <= store_gnt;
      store_rdata <= {$urandom, $urandom, random_offset(), $urandom};
    end
  end

  // Count the lines by the span base they take
  always_ff @(posedge clk) begin
    if (rst_n && u_present.step && u_present.in_valid && u_present.in_first) begin
      if (u_present.span_base != 3'd7) begin
        lines_low <= lines_low + 1;
      end else begin
        lines_high <= lines_high + 1;
      end
    end
  end

  // Compare every output in every cycle
  always_ff @(negedge clk) begin
    if (rst_n) begin
      if (present !== earlier) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $display("window_diff: cycle %0t, outputs differ: %h against %h", $time, present, earlier);
        end
      end
      if (present.write_valid) begin
        writes <= writes + 1;
      end
    end
  end

  initial begin
    lines_low = 0;
    lines_high = 0;
    mismatches = 0;
    writes = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("window_diff: %0d cycles, %0d lines below -4 pixels, %0d above, %0d groups written, %0d cycles differ",
             CYCLES, lines_low, lines_high, writes, mismatches);
    if (mismatches != 0) begin
      $display("window_diff: FAIL, the outputs differ");
      $fatal(1);
    end
    if (lines_low < 100 || lines_high < 100 || writes < 10000) begin
      $display("window_diff: FAIL, too few lines of either kind or too few writes to judge");
      $fatal(1);
    end
    $display("window_diff: PASS");
    $finish;
  end

endmodule
