// In-scan resampler FIFO

module wtrs_is_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gate_force,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entries [DEPTH];

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & !pop) begin
        count <= count + 1'b1;
      end else if (pop & !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : slots
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_load = push & (write_pointer == POINTER_BITS'(entry));

    wtrs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load | gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_load) begin
        value <= push_data;
      end
    end

    assign entries[entry] = value;
  end

  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];

  // Hold the checks off until a reset has been applied. Only assertions read
  // this flag, so synthesis drops it, and as a two-state variable it starts at
  // 0 even in simulations that draw random start values.
  bit reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // Callers keep within the depth and pop only what is there
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push & !pop & (count == (POINTER_BITS+1)'(DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop & (count == '0)));

endmodule
