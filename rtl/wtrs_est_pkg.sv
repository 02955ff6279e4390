// Estimator operands and update program

package wtrs_est_pkg;

  // Operand ids, registers below 32 and read-only sources above
  localparam logic [5:0] ID_X0 = 6'd0;
  localparam logic [5:0] ID_P00 = 6'd4;
  localparam logic [5:0] ID_S = 6'd14;
  localparam logic [5:0] ID_Y = 6'd15;
  localparam logic [5:0] ID_K0 = 6'd16;
  localparam logic [5:0] ID_T = 6'd20;
  localparam logic [5:0] ID_INV = 6'd21;
  localparam logic [5:0] ID_ONE = 6'd32;
  localparam logic [5:0] ID_ZERO = 6'd33;
  localparam logic [5:0] ID_Q0 = 6'd34;
  localparam logic [5:0] ID_R0 = 6'd38;
  localparam logic [5:0] ID_Z0 = 6'd43;
  localparam logic [5:0] ID_W1 = 6'd46;
  localparam logic [5:0] ID_W2 = 6'd47;
  localparam logic [5:0] ID_REC0 = 6'd48;
  localparam logic [5:0] ID_REC2 = 6'd49;

  // Registers that the program writes and the sequencer tracks
  localparam int REGISTERS = 22;
  localparam int STORED = 21;

  // Operation word: divide, subtract, A, B, C, destination
  localparam int OP_BITS = 25;

  // Program layout: time update, three interferometer and two correlation updates
  localparam int TIME_OPS = 10;
  localparam int IFM_END = 73;
  localparam int PROGRAM_OPS = 117;

  typedef struct packed {
    logic       divide;
    logic       subtract;
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [4:0] dest;
  } op_t;

  function automatic logic [5:0] p_id(int i, int k);
    int low;
    int high;
    int base;
    low = (i < k) ? i : k;
    high = (i < k) ? k : i;
    base = (low == 0) ? 0 : (low == 1) ? 4 : (low == 2) ? 7 : 9;
    return ID_P00 + 6'(base + high - low);
  endfunction

  function automatic logic [5:0] x_id(int i);
    return ID_X0 + 6'(i);
  endfunction

  function automatic logic [5:0] k_id(int i);
    return ID_K0 + 6'(i);
  endfunction

  function automatic op_t mac(logic subtract, logic [5:0] a, logic [5:0] b, logic [5:0] c, logic [5:0] dest);
    op_t op;
    op.divide = 1'b0;
    op.subtract = subtract;
    op.a = a;
    op.b = b;
    op.c = c;
    op.dest = dest[4:0];
    return op;
  endfunction

  function automatic logic [PROGRAM_OPS*OP_BITS-1:0] build_program();
    logic [PROGRAM_OPS*OP_BITS-1:0] code;
    logic [OP_BITS-1:0] ops [PROGRAM_OPS];
    op_t divide;
    int pc;
    int j;
    logic [5:0] z;
    pc = 0;

    // Time update, with the chained sums of P00 through T
    ops[0] = mac(1'b0, x_id(1), ID_ONE, x_id(0), x_id(0));
    ops[1] = mac(1'b0, p_id(0, 1), ID_ONE, p_id(0, 0), ID_T);
    ops[2] = mac(1'b0, p_id(1, 1), ID_ONE, p_id(0, 1), p_id(0, 1));
    ops[3] = mac(1'b0, p_id(0, 1), ID_ONE, ID_T, ID_T);
    ops[4] = mac(1'b0, ID_Q0, ID_ONE, ID_T, p_id(0, 0));
    ops[5] = mac(1'b0, ID_Q0 + 6'd1, ID_ONE, p_id(1, 1), p_id(1, 1));
    ops[6] = mac(1'b0, p_id(1, 2), ID_ONE, p_id(0, 2), p_id(0, 2));
    ops[7] = mac(1'b0, p_id(1, 3), ID_ONE, p_id(0, 3), p_id(0, 3));
    ops[8] = mac(1'b0, ID_Q0 + 6'd2, ID_ONE, p_id(2, 2), p_id(2, 2));
    ops[9] = mac(1'b0, ID_Q0 + 6'd3, ID_ONE, p_id(3, 3), p_id(3, 3));
    pc = TIME_OPS;

    // Scalar updates of x0, x2, x3 from the interferometer, then x0, x2 from a correlation message
    for (int u = 0; u < 5; u++) begin
      j = (u == 0 || u == 3) ? 0 : (u == 1 || u == 4) ? 2 : 3;
      z = ID_Z0 + 6'(u);

      // Measure from the referenced record plus the shift
      if (u >= 3) begin
        ops[pc] = mac(1'b0, u == 3 ? ID_W1 : ID_W2, ID_ONE, u == 3 ? ID_REC0 : ID_REC2, ID_T);
        pc++;
        z = ID_T;
      end

      // S, its reciprocal and the innovation
      ops[pc] = mac(1'b0, ID_R0 + 6'(u), ID_ONE, p_id(j, j), ID_S);
      pc++;
      divide = mac(1'b0, ID_S, ID_ONE, ID_ZERO, ID_INV);
      divide.divide = 1'b1;
      ops[pc] = divide;
      pc++;
      ops[pc] = mac(1'b1, x_id(j), ID_ONE, z, ID_Y);
      pc++;

      // Gains
      for (int i = 0; i < 4; i++) begin
        ops[pc] = mac(1'b0, p_id(i, j), ID_INV, ID_ZERO, k_id(i));
        pc++;
      end

      // State and the covariance words outside row j
      for (int i = 0; i < 4; i++) begin
        ops[pc] = mac(1'b0, k_id(i), ID_Y, x_id(i), x_id(i));
        pc++;
        for (int k = i; k < 4; k++) begin
          if (i != j && k != j) begin
            ops[pc] = mac(1'b1, k_id(i), p_id(j, k), p_id(i, k), p_id(i, k));
            pc++;
          end
        end
      end

      // Row j last, since every other word reads it, and Pjj after the rest of the row
      for (int m = 0; m < 4; m++) begin
        if (m != j) begin
          ops[pc] = mac(1'b1, k_id(m < j ? m : j), p_id(j, m < j ? j : m), p_id(j, m), p_id(j, m));
          pc++;
        end
      end
      ops[pc] = mac(1'b1, k_id(j), p_id(j, j), p_id(j, j), p_id(j, j));
      pc++;
    end

    for (int n = 0; n < PROGRAM_OPS; n++) begin
      code[n*OP_BITS +: OP_BITS] = ops[n];
    end
    return code;
  endfunction

  localparam logic [PROGRAM_OPS*OP_BITS-1:0] PROGRAM = build_program();

endpackage
