// Trajectory store

module wtrs_traj_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_force,

  // Estimator, for record writes and reference reads
  input  logic         est_req,
  input  logic         est_write,
  input  logic [7:0]   est_addr,
  input  logic [127:0] est_wdata,
  output logic         est_gnt,
  output logic         est_rvalid,

  // In-scan resampler
  input  logic         is_req,
  input  logic [7:0]   is_addr,
  output logic         is_gnt,
  output logic         is_rvalid,

  // Cross-scan resampler
  input  logic         xs_req,
  input  logic [7:0]   xs_addr,
  output logic         xs_gnt,
  output logic         xs_rvalid,

  // Register read-back
  input  logic         reg_req,
  input  logic [7:0]   reg_addr,
  output logic         reg_gnt,
  output logic         reg_rvalid,

  // Shared read data
  output logic [127:0] rdata
);

  logic       access;
  logic       write;
  logic [7:0] address;
  logic [3:0] reader_issue;
  logic [3:0] reader_bank;
  logic [3:0] reader_data;
  logic [3:0] reader_done;
  logic [1:0] bank_busy;
  logic       unit_active;
  logic       unit_clk;

  // Grant in fixed priority
  assign est_gnt = est_req;
  assign is_gnt = is_req & !est_req;
  assign xs_gnt = xs_req & !est_req & !is_req;
  assign reg_gnt = reg_req & !est_req & !is_req & !xs_req;

  // Select the granted access
  assign access = est_req | is_req | xs_req | reg_req;
  assign write = est_req & est_write;

  always_comb begin
    if (est_req) begin
      address = est_addr;
    end else if (is_req) begin
      address = is_addr;
    end else if (xs_req) begin
      address = xs_addr;
    end else begin
      address = reg_addr;
    end
  end

  // Gate the unit's clock while it has no work
  assign unit_active = access
                     | (|reader_bank)
                     | (|reader_data)
                     | (|reader_done)
                     | (|bank_busy);

  wtrs_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active | gate_force | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Follow each read from grant to answer
  assign reader_issue = {est_gnt & !est_write, is_gnt, xs_gnt, reg_gnt};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_bank <= '0;
      reader_data <= '0;
      reader_done <= '0;
    end else begin
      reader_bank <= reader_issue;
      reader_data <= reader_bank;
      reader_done <= reader_data;
    end
  end

  assign est_rvalid = reader_done[3];
  assign is_rvalid = reader_done[2];
  assign xs_rvalid = reader_done[1];
  assign reg_rvalid = reader_done[0];

  // Split the record, bits 63:0 into bank 0 and 127:64 into bank 1
  for (genvar b = 0; b < 2; b++) begin : bank
    logic        enable;
    logic        write_enable;
    logic [7:0]  entry;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] capture;
    logic        capture_enable;
    logic        entry_clk;
    logic        data_clk;
    logic        capture_clk;

    // Drive the bank controls from flops
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write_enable <= 1'b0;
        capture_enable <= 1'b0;
      end else begin
        enable <= access;
        write_enable <= write;
        capture_enable <= enable & !write_enable;
      end
    end

    assign bank_busy[b] = enable | write_enable | capture_enable;

    // Load entry and write data only for an access, so the bank pins stay quiet
    wtrs_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (access | gate_force),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= address;
    end

    wtrs_clock_gate u_data_gate (
      .clk         (unit_clk),
      .enable      (write | gate_force),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      write_data <= est_wdata[64*b +: 64];
    end

    wtrs_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_enable),
      .address    (entry),
      .write_data (write_data),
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

    assign rdata[64*b +: 64] = capture;
  end

endmodule
