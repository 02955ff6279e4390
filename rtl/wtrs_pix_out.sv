// Pixel output

module wtrs_pix_out
  import wtrs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 gate_force,

  // Groups from the in-scan resampler
  input  logic [63:0]          out_data,
  input  logic                 out_valid,
  output logic                 out_ready,
  input  logic                 out_eol,
  input  logic                 out_eos,

  // Pins
  output logic [63:0]          pix_out_data,
  output logic                 pix_out_valid,
  output logic                 pix_out_eol,
  output logic                 pix_out_eos,
  input  logic                 pix_out_ready,

  // Output lines emitted
  output logic [LINE_BITS-1:0] out_line_count
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_eol;
  logic        skid_eos;

  logic take;
  logic send;
  logic port_free;
  logic port_load;
  logic skid_load;
  logic line_sent;
  logic skid_clk;
  logic port_clk;
  logic count_clk;
  logic unit_active;
  logic unit_clk;

  // Detect the handshakes
  assign take = out_valid & out_ready;
  assign send = pix_out_valid & pix_out_ready;
  assign line_sent = send & pix_out_eol;

  // Fill the skid entry only while the port holds a group
  assign port_free = !pix_out_valid | pix_out_ready;
  assign port_load = port_free & (skid_valid | take);
  assign skid_load = take & !port_free;

  // Gate the unit's clock while it has no work. A low out_ready counts as work,
  // because that flop rises in the first cycle after reset.
  assign unit_active = out_valid | pix_out_valid | skid_valid | !out_ready;

  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Track the valid bits and drive ready from a flop
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      if (port_free) begin
        pix_out_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        out_ready <= 1'b1;
      end else begin
        skid_valid <= skid_valid | take;
        out_ready <= !(skid_valid | take);
      end
    end
  end

  // Load the skid entry. Gated registers keep their load condition, because
  // GATE_FORCE clocks them in every cycle.
  wtrs_clock_gate u_skid_gate (
    .clk         (unit_clk),
    .enable      (skid_load | gate_force),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= out_data;
      skid_eol <= out_eol;
      skid_eos <= out_eos;
    end
  end

  // Load the port, from the skid entry first. Reset it so that the pins are
  // known from reset on, with the gate open in reset, so that the reset value
  // loads even from a reset held since power-up.
  wtrs_clock_gate u_port_gate (
    .clk         (unit_clk),
    .enable      (port_load | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
      pix_out_eol <= 1'b0;
      pix_out_eos <= 1'b0;
    end else if (port_load) begin
      if (skid_valid) begin
        pix_out_data <= skid_data;
        pix_out_eol <= skid_eol;
        pix_out_eos <= skid_eos;
      end else begin
        pix_out_data <= out_data;
        pix_out_eol <= out_eol;
        pix_out_eos <= out_eos;
      end
    end
  end

  // Count the lines whose last group has left. The gate opens in reset too, so
  // that the count clears even from a reset held since power-up.
  wtrs_clock_gate u_count_gate (
    .clk         (unit_clk),
    .enable      (line_sent | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_line_count <= '0;
    end else if (line_sent) begin
      out_line_count <= out_line_count + 1'b1;
    end
  end

endmodule
