// WAINSCOT-TRS testbench

module wainscot_trs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wtrs_bench_pkg::*;

  real core_period;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  wtrs_tb_if bus (
    .core_clk   (core_clk),
    .fabric_clk (fabric_clk)
  );

  // Copies of the bench's drives, taken at every edge of their clock. Verilator
  // does not always settle logic behind signals that a class writes through the
  // interface, so the block's inputs come from these module processes instead.
  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [63:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_eol;
  logic        pix_in_eos;
  logic        pix_out_ready;
  logic [31:0] ifm_data;
  logic        ifm_valid;
  logic [31:0] cor_data;
  logic        cor_valid;
  logic        ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  // Take resets and test pins at either clock's edges
  always @(posedge core_clk or negedge core_clk or posedge fabric_clk or negedge fabric_clk) begin
    core_rst_n <= bus.core_rst_n;
    fabric_rst_n <= bus.fabric_rst_n;
    scan_en <= bus.scan_en;
    test_mode <= bus.test_mode;
    scan_in <= bus.scan_in;
  end

  // Take core-domain streams at the core clock's edges
  always @(posedge core_clk or negedge core_clk) begin
    pix_in_data <= bus.pix_in_data;
    pix_in_valid <= bus.pix_in_valid;
    pix_in_eol <= bus.pix_in_eol;
    pix_in_eos <= bus.pix_in_eos;
    pix_out_ready <= bus.pix_out_ready;
    ifm_data <= bus.ifm_data;
    ifm_valid <= bus.ifm_valid;
    cor_data <= bus.cor_data;
    cor_valid <= bus.cor_valid;
  end

  // Take the AHB at the fabric clock's edges
  always @(posedge fabric_clk or negedge fabric_clk) begin
    ahb_hsel <= bus.ahb_hsel;
    ahb_haddr <= bus.ahb_haddr;
    ahb_htrans <= bus.ahb_htrans;
    ahb_hwrite <= bus.ahb_hwrite;
    ahb_hsize <= bus.ahb_hsize;
    ahb_hburst <= bus.ahb_hburst;
    ahb_hprot <= bus.ahb_hprot;
    ahb_hwdata <= bus.ahb_hwdata;
  end

  // The block is the only slave, so the bus ready is its own
  assign ahb_hready = fabric_rst_n ? bus.ahb_hreadyout : 1'b1;

  wainscot_trs dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .pix_in_ready  (bus.pix_in_ready),
    .pix_out_data  (bus.pix_out_data),
    .pix_out_valid (bus.pix_out_valid),
    .pix_out_eol   (bus.pix_out_eol),
    .pix_out_eos   (bus.pix_out_eos),
    .pix_out_ready (pix_out_ready),
    .ifm_data      (ifm_data),
    .ifm_valid     (ifm_valid),
    .ifm_ready     (bus.ifm_ready),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .cor_ready     (bus.cor_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (bus.ahb_hrdata),
    .ahb_hreadyout (bus.ahb_hreadyout),
    .ahb_hresp     (bus.ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (bus.scan_out)
  );

  // Core clock from the plusarg, fabric clock at 20 ns and out of phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.0;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    wtrs_bench bench;
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.0;
    end
    bench = new(bus, period);
    bench.run();
  end

endmodule
