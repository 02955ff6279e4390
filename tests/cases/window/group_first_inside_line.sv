// Pixel input with group_first forced inside a line

module group_first_inside_line;
  import wtrs_pkg::*;

  localparam int CYCLES = 400;
  localparam int FAULT_CYCLE = 300;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [63:0]          pix_in_data;
  logic                 pix_in_valid;
  logic                 pix_in_eol;
  logic                 pix_in_ready;
  logic [63:0]          group_data;
  logic                 group_valid;
  logic                 group_ready;
  logic                 group_eol;
  logic                 group_eos;
  logic                 group_first;
  logic [LINE_BITS-1:0] group_line;
  logic [1:0]           group_swath_pos;
  logic                 line_start;
  logic [LINE_BITS-1:0] line_start_line;
  logic                 line_start_swath_first;
  logic [LINE_BITS-1:0] in_line_count;
  logic                 swath_start_waiting;
  int                   cycle;
  int                   groups;

  always #4 clk = !clk;

  wtrs_pix_in u_pix_in (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .gate_force (1'b0),
    .pix_in_data (pix_in_data), .pix_in_valid (pix_in_valid), .pix_in_eol (pix_in_eol),
    .pix_in_eos (1'b0), .pix_in_ready (pix_in_ready),
    .core_run (1'b1), .out_line_count (group_line), .swath_copy_pending (1'b0),
    .group_data (group_data), .group_valid (group_valid), .group_ready (group_ready),
    .group_eol (group_eol), .group_eos (group_eos), .group_first (group_first),
    .group_line (group_line), .group_swath_pos (group_swath_pos),
    .line_start (line_start), .line_start_line (line_start_line),
    .line_start_swath_first (line_start_swath_first), .in_line_count (in_line_count),
    .swath_start_waiting (swath_start_waiting)
  );

  // Send lines of six groups and take every group
  assign group_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_valid <= 1'b0;
      pix_in_eol <= 1'b0;
      groups <= 0;
    end else if (!pix_in_valid || pix_in_ready) begin
      pix_in_valid <= 1'b1;
      pix_in_data <= {$urandom, $urandom};
      pix_in_eol <= (groups % 6 == 5);
      groups <= groups + 1;
    end
  end

  // Clear the group index for one cycle at a group inside a line, so that
  // group_first rises there. Verilator passes a force of group_first itself
  // only to the net inside the unit, not to the bound check.
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= FAULT_CYCLE && group_valid && !group_first) begin
        $display("group_first_inside_line: forcing group %0d of the line to index 0 at time %0t",
                 u_pix_in.group_index, $time);
        force u_pix_in.group_index = 8'd0;
        @(negedge clk);
        release u_pix_in.group_index;
        break;
      end
    end
    repeat (10) @(posedge clk);
    $display("group_first_inside_line: %0d groups sent, no failure seen", groups);
    $finish;
  end

endmodule
