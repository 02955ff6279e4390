// WAINSCOT-TRS testbench port bundle

interface wtrs_tb_if (
  input logic core_clk,
  input logic fabric_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // Resets
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // Pixel streams
  logic [63:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_eos = 1'b0;
  logic        pix_in_ready;
  logic [63:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_eol;
  logic        pix_out_eos;
  logic        pix_out_ready = 1'b0;

  // Measurement streams
  logic [31:0] ifm_data = '0;
  logic        ifm_valid = 1'b0;
  logic        ifm_ready;
  logic [31:0] cor_data = '0;
  logic        cor_valid = 1'b0;
  logic        cor_ready;

  // AHB-Lite
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Scan, off in the functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

endinterface
