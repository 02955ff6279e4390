// Filter register file

module wtrs_kf_regfile
  import wtrs_est_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // Write-back from the accumulator
  input  logic         result_valid,
  input  logic [4:0]   result_dest,
  input  logic [31:0]  result,

  // Initial state of a swath: X_INIT_0..3, then P_INIT_0..3
  input  logic         init,
  input  logic [255:0] init_state,

  // Read-only sources
  input  logic [127:0] noise_q,
  input  logic [159:0] noise_r,
  input  logic [95:0]  measured,
  input  logic [63:0]  shift,
  input  logic [63:0]  recorded,
  input  logic [23:0]  inverse,

  // Read ports
  input  logic [5:0]   a_select,
  output logic [31:0]  a_value,
  input  logic [5:0]   b_select,
  output logic [31:0]  b_value,
  input  logic [5:0]   c_select,
  output logic [31:0]  c_value,

  // State for the record
  output logic [31:0]  x0,
  output logic [31:0]  x2,
  output logic [31:0]  x3
);

  logic [31:0] word [32];
  logic [31:0] init_word [STORED];
  logic [STORED-1:0] word_clk;
  logic [255:0] noise_r_words;
  logic [127:0] measured_words;

  // Initial values: state, covariance diagonal, zero elsewhere
  always_comb begin
    for (int k = 0; k < STORED; k++) begin
      init_word[k] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      init_word[int'(ID_X0) + i] = init_state[32*i +: 32];
      init_word[int'(p_id(i, i))] = init_state[32*(4+i) +: 32];
    end
  end

  // Gate each word by its own write
  for (genvar k = 0; k < STORED; k++) begin : g_word
    logic        write;
    logic [31:0] value_q;
    assign write = result_valid & (result_dest == 5'(k));
    assign word[k] = value_q;

    if (k < 14) begin : g_state
      wtrs_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | init),
        .test_enable (scan_en),
        .gated_clk   (word_clk[k])
      );

      always_ff @(posedge word_clk[k]) begin
        value_q <= init ? init_word[k] : result;
      end
    end else begin : g_temporary
      wtrs_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (word_clk[k])
      );

      always_ff @(posedge word_clk[k]) begin
        value_q <= result;
      end
    end
  end

  // Fill the register ids above the stored words with zero, so that every 5-bit id reads a defined word
  for (genvar k = STORED; k < 32; k++) begin : g_unused
    assign word[k] = '0;
  end

  // Register reads see the pending write-back, which closes the accumulate loop
  function automatic logic [31:0] stored(logic [5:0] id);
    if (result_valid && {1'b0, result_dest} == id) begin
      return result;
    end
    return word[id[4:0]];
  endfunction

  // Pad the read-only groups to whole powers of two words, so that no index passes their end
  assign noise_r_words = {96'd0, noise_r};
  assign measured_words = {32'd0, measured};

  // A: state, covariance, S, gains, noise terms, shifts
  always_comb begin
    if (a_select < 6'(STORED)) begin
      a_value = stored(a_select);
    end else if (a_select >= ID_Q0 && a_select < ID_Q0 + 6'd4) begin
      a_value = noise_q[32*2'(a_select - ID_Q0) +: 32];
    end else if (a_select >= ID_R0 && a_select < ID_R0 + 6'd5) begin
      a_value = noise_r_words[32*3'(a_select - ID_R0) +: 32];
    end else if (a_select == ID_W1) begin
      a_value = shift[31:0];
    end else begin
      a_value = shift[63:32];
    end
  end

  // B: one, the reciprocal, y, covariance
  always_comb begin
    if (b_select == ID_ONE) begin
      b_value = 32'h0001_0000;
    end else if (b_select == ID_INV) begin
      b_value = {8'd0, inverse};
    end else begin
      b_value = stored(b_select);
    end
  end

  // C: state, covariance, T, zero, measurements, recorded offsets
  always_comb begin
    if (c_select < 6'(STORED)) begin
      c_value = stored(c_select);
    end else if (c_select >= ID_Z0 && c_select < ID_Z0 + 6'd3) begin
      c_value = measured_words[32*2'(c_select - ID_Z0) +: 32];
    end else if (c_select == ID_REC0) begin
      c_value = recorded[31:0];
    end else if (c_select == ID_REC2) begin
      c_value = recorded[63:32];
    end else begin
      c_value = '0;
    end
  end

  assign x0 = word[int'(ID_X0)];
  assign x2 = word[int'(ID_X0) + 2];
  assign x3 = word[int'(ID_X0) + 3];

endmodule
