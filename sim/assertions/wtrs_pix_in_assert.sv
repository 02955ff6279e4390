// Line start check of the pixel input

module wtrs_pix_in_assert (
  input logic clk,
  input logic rst_n,
  input logic group_valid,
  input logic group_ready,
  input logic group_eol,
  input logic group_first
);

  logic        at_line_start;
  int unsigned cycles;
  int unsigned firsts;
  int unsigned failures;

  // Follow the line from the handshake. Reset and a taken group with
  // group_eol start a new line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_line_start <= 1'b1;
    end else if (group_valid && group_ready) begin
      at_line_start <= group_eol;
    end
  end

  // Offer group_first only at a line's first group
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (group_valid && group_ready && group_first) begin
        firsts <= firsts + 1;
      end
      if (group_valid && group_first) begin
        if (!at_line_start) begin
          failures <= failures + 1;
          $error("group_first check: group_first offered inside a line at %m, time %0t", $time);
        end
      end
    end
  end

  initial begin
    cycles = 0;
    firsts = 0;
    failures = 0;
  end

  final begin
    $display("group_first check: %0d cycles checked, %0d first groups taken, %0d inside a line",
             cycles, firsts, failures);
  end

endmodule

bind wtrs_pix_in wtrs_pix_in_assert u_group_first_check (.*);
