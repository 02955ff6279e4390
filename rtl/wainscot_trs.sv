// WAINSCOT-TRS top level

module wainscot_trs #(
  parameter int LANES = 4
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // Pixel input
  input  logic [63:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_eol,
  input  logic        pix_in_eos,
  output logic        pix_in_ready,

  // Pixel output
  output logic [63:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_eol,
  output logic        pix_out_eos,
  input  logic        pix_out_ready,

  // Interferometer stream
  input  logic [31:0] ifm_data,
  input  logic        ifm_valid,
  output logic        ifm_ready,

  // Correlation stream
  input  logic [31:0] cor_data,
  input  logic        cor_valid,
  output logic        cor_ready,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import wtrs_pkg::*;

  // Core reset release
  logic core_rst_sync_n;

  // Configuration in the core
  logic                   core_run;
  logic [32*CFG_WORDS-1:0] cfg_words;
  logic                   cfg_cor_enable;
  logic                   cfg_gate_force;

  // Line starts and counts
  logic                 line_start;
  logic [LINE_BITS-1:0] line_start_line;
  logic                 line_start_swath_first;
  logic                 swath_copy_pending;
  logic                 swath_start_waiting;
  logic                 transfer_waiting;
  logic [LINE_BITS-1:0] in_line_count;
  logic [LINE_BITS-1:0] out_line_count;
  logic [LINE_BITS-1:0] rec_count;

  // Groups into the cross-scan resampler
  logic [63:0]          group_data;
  logic                 group_valid;
  logic                 group_ready;
  logic                 group_eol;
  logic                 group_eos;
  logic                 group_first;
  logic [LINE_BITS-1:0] group_line;
  logic [1:0]           group_swath_pos;

  // Line-buffer writes and completed lines
  logic                 write_valid;
  logic [LINE_BITS-1:0] write_line;
  logic [7:0]           write_group;
  logic [63:0]          write_data;
  logic                 line_done;
  logic [LINE_BITS-1:0] line_done_line;
  logic [8:0]           line_done_groups;
  logic                 line_done_swath_first;
  logic                 line_done_swath_last;

  // Line-buffer reads
  logic                 read_valid;
  logic [LINE_BITS-1:0] read_line;
  logic [7:0]           read_group;
  logic [7:0]           read_base;
  logic [3:0]           read_low;
  logic [3:0]           read_high;
  logic                 read_data_valid;
  logic [255:0]         read_rows;
  logic                 read_window;

  // Resampled groups to the output
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_eol;
  logic        out_eos;

  // Trajectory-store requesters
  logic         est_req;
  logic         est_write;
  logic [7:0]   est_addr;
  logic [127:0] est_wdata;
  logic         est_gnt;
  logic         est_rvalid;
  logic         is_req;
  logic [7:0]   is_addr;
  logic         is_gnt;
  logic         is_rvalid;
  logic         xs_req;
  logic [7:0]   xs_addr;
  logic         xs_gnt;
  logic         xs_rvalid;
  logic         reg_req;
  logic [7:0]   reg_addr;
  logic         reg_gnt;
  logic         reg_rvalid;
  logic [127:0] store_rdata;

  // Status events
  logic                 flag_window;
  logic [LINE_BITS-1:0] flag_window_line;
  logic                 flag_shift;
  logic                 flag_divide;
  logic                 flag_cor_discard;

  // Chains are stitched by the layout flow
  assign scan_out = '0;

  wtrs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  wtrs_ahb_regs u_ahb_regs (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_run         (core_run),
    .cfg_words        (cfg_words),
    .cfg_cor_enable   (cfg_cor_enable),
    .cfg_gate_force   (cfg_gate_force),
    .in_line_count    (in_line_count),
    .out_line_count   (out_line_count),
    .rec_count        (rec_count),
    .flag_window      (flag_window),
    .flag_window_line (flag_window_line),
    .flag_shift       (flag_shift),
    .flag_divide      (flag_divide),
    .flag_cor_discard (flag_cor_discard),
    .swath_start_waiting (swath_start_waiting),
    .transfer_waiting (transfer_waiting),
    .store_req        (reg_req),
    .store_addr       (reg_addr),
    .store_gnt        (reg_gnt),
    .store_rvalid     (reg_rvalid),
    .store_rdata      (store_rdata)
  );

  wtrs_pix_in u_pix_in (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .gate_force             (cfg_gate_force),
    .pix_in_data            (pix_in_data),
    .pix_in_valid           (pix_in_valid),
    .pix_in_eol             (pix_in_eol),
    .pix_in_eos             (pix_in_eos),
    .pix_in_ready           (pix_in_ready),
    .core_run               (core_run),
    .out_line_count         (out_line_count),
    .swath_copy_pending     (swath_copy_pending),
    .transfer_waiting       (transfer_waiting),
    .group_data             (group_data),
    .group_valid            (group_valid),
    .group_ready            (group_ready),
    .group_eol              (group_eol),
    .group_eos              (group_eos),
    .group_first            (group_first),
    .group_line             (group_line),
    .group_swath_pos        (group_swath_pos),
    .line_start             (line_start),
    .line_start_line        (line_start_line),
    .line_start_swath_first (line_start_swath_first),
    .in_line_count          (in_line_count),
    .swath_start_waiting    (swath_start_waiting)
  );

  wtrs_xs_resampler #(
    .LANES (LANES)
  ) u_xs_resampler (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .gate_force            (cfg_gate_force),
    .group_data            (group_data),
    .group_valid           (group_valid),
    .group_ready           (group_ready),
    .group_eol             (group_eol),
    .group_eos             (group_eos),
    .group_first           (group_first),
    .group_line            (group_line),
    .group_swath_pos       (group_swath_pos),
    .init_cross            (cfg_words[32*(CFG_X_INIT0+2) +: 32]),
    .rec_count             (rec_count),
    .store_req             (xs_req),
    .store_addr            (xs_addr),
    .store_gnt             (xs_gnt),
    .store_rvalid          (xs_rvalid),
    .store_rdata           (store_rdata),
    .write_valid           (write_valid),
    .write_line            (write_line),
    .write_group           (write_group),
    .write_data            (write_data),
    .line_done             (line_done),
    .line_done_line        (line_done_line),
    .line_done_groups      (line_done_groups),
    .line_done_swath_first (line_done_swath_first),
    .line_done_swath_last  (line_done_swath_last),
    .flag_shift            (flag_shift)
  );

  wtrs_line_buffer u_line_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .gate_force      (cfg_gate_force),
    .write_valid     (write_valid),
    .write_line      (write_line),
    .write_group     (write_group),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_group      (read_group),
    .read_base       (read_base),
    .read_low        (read_low),
    .read_high       (read_high),
    .read_data_valid (read_data_valid),
    .read_rows       (read_rows),
    .read_window     (read_window)
  );

  wtrs_is_resampler #(
    .LANES (LANES)
  ) u_is_resampler (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .gate_force            (cfg_gate_force),
    .rec_count             (rec_count),
    .store_req             (is_req),
    .store_addr            (is_addr),
    .store_gnt             (is_gnt),
    .store_rvalid          (is_rvalid),
    .store_rdata           (store_rdata),
    .line_done             (line_done),
    .line_done_line        (line_done_line),
    .line_done_groups      (line_done_groups),
    .line_done_swath_first (line_done_swath_first),
    .line_done_swath_last  (line_done_swath_last),
    .read_valid            (read_valid),
    .read_line             (read_line),
    .read_group            (read_group),
    .read_base             (read_base),
    .read_low              (read_low),
    .read_high             (read_high),
    .read_data_valid       (read_data_valid),
    .read_rows             (read_rows),
    .read_window           (read_window),
    .out_data              (out_data),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_eol               (out_eol),
    .out_eos               (out_eos),
    .flag_window           (flag_window),
    .flag_window_line      (flag_window_line)
  );

  wtrs_pix_out u_pix_out (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .gate_force     (cfg_gate_force),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_eol        (out_eol),
    .out_eos        (out_eos),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eos    (pix_out_eos),
    .pix_out_ready  (pix_out_ready),
    .out_line_count (out_line_count)
  );

  wtrs_estimator u_estimator (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .gate_force             (cfg_gate_force),
    .ifm_data               (ifm_data),
    .ifm_valid              (ifm_valid),
    .ifm_ready              (ifm_ready),
    .cor_data               (cor_data),
    .cor_valid              (cor_valid),
    .cor_ready              (cor_ready),
    .core_run               (core_run),
    .cfg_words              (cfg_words),
    .cfg_cor_enable         (cfg_cor_enable),
    .line_start             (line_start),
    .line_start_line        (line_start_line),
    .line_start_swath_first (line_start_swath_first),
    .store_req              (est_req),
    .store_write            (est_write),
    .store_addr             (est_addr),
    .store_wdata            (est_wdata),
    .store_gnt              (est_gnt),
    .store_rvalid           (est_rvalid),
    .store_rdata            (store_rdata),
    .rec_count              (rec_count),
    .swath_copy_pending     (swath_copy_pending),
    .flag_divide            (flag_divide),
    .flag_cor_discard       (flag_cor_discard)
  );

  wtrs_traj_store u_traj_store (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .gate_force (cfg_gate_force),
    .est_req    (est_req),
    .est_write  (est_write),
    .est_addr   (est_addr),
    .est_wdata  (est_wdata),
    .est_gnt    (est_gnt),
    .est_rvalid (est_rvalid),
    .is_req     (is_req),
    .is_addr    (is_addr),
    .is_gnt     (is_gnt),
    .is_rvalid  (is_rvalid),
    .xs_req     (xs_req),
    .xs_addr    (xs_addr),
    .xs_gnt     (xs_gnt),
    .xs_rvalid  (xs_rvalid),
    .reg_req    (reg_req),
    .reg_addr   (reg_addr),
    .reg_gnt    (reg_gnt),
    .reg_rvalid (reg_rvalid),
    .rdata      (store_rdata)
  );

endmodule
