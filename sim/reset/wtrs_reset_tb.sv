// Netlist reset testbench

`timescale 1ns/10ps

module wtrs_reset_tb;

  localparam int CONTROLS = 8;
  localparam int SETTLE_CYCLES = 50;

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #4.0 core_clk = ~core_clk;

  // Start the fabric clock 3 ns late, so that no fabric edge meets a core edge
  initial begin
    #3.0;
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  // Functional mode with idle streams and bus
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [63:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_eos = 1'b0;
  logic        pix_out_ready = 1'b0;
  logic [31:0] ifm_data = '0;
  logic        ifm_valid = 1'b0;
  logic [31:0] cor_data = '0;
  logic        cor_valid = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [63:0] pix_out_data;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic        pix_out_eol;
  logic        pix_out_eos;
  logic        ifm_ready;
  logic        cor_ready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // The block is the only slave, so the bus ready is its own
  assign ahb_hready = fabric_rst_n ? ahb_hreadyout : 1'b1;

  wainscot_trs dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eos    (pix_in_eos),
    .pix_in_ready  (pix_in_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eos   (pix_out_eos),
    .pix_out_ready (pix_out_ready),
    .ifm_data      (ifm_data),
    .ifm_valid     (ifm_valid),
    .ifm_ready     (ifm_ready),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .cor_ready     (cor_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs with their clock and the values they must show while the
  // core is stopped and after START. An x marks an output with no such value.
  logic [CONTROLS-1:0] control;
  assign control = {ahb_hresp, ahb_hreadyout, cor_ready, ifm_ready,
                    pix_out_eos, pix_out_eol, pix_out_valid, pix_in_ready};

  string control_name [CONTROLS] = '{"pix_in_ready", "pix_out_valid", "pix_out_eol",
    "pix_out_eos", "ifm_ready", "cor_ready", "ahb_hreadyout", "ahb_hresp"};
  bit    control_fabric [CONTROLS] = '{0, 0, 0, 0, 0, 0, 1, 1};
  logic  control_stopped [CONTROLS] = '{1'b0, 1'b0, 1'bx, 1'bx, 1'b0, 1'b0, 1'b1, 1'b0};
  logic  control_running [CONTROLS] = '{1'b1, 1'b0, 1'bx, 1'bx, 1'b1, 1'b1, 1'b1, 1'b0};

  int core_cycle = 0;
  int fabric_cycle = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge fabric_clk) fabric_cycle++;

  int  known_from [CONTROLS] = '{default: -1};
  real known_time [CONTROLS];
  int  stopped_misses [CONTROLS] = '{default: 0};
  bit  core_stopped = 1'b1;
  int  errors = 0;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string domain(int index);
    return control_fabric[index] ? "fabric" : "core";
  endfunction

  // Sample each output at the falling edge of its clock. Until START, the
  // stopped values hold in reset and out of it.
  function automatic void sample(bit fabric);
    int cycle = fabric ? fabric_cycle : core_cycle;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_fabric[i] != fabric) continue;
      if ($isunknown(control[i])) begin
        known_from[i] = -1;
      end else if (known_from[i] < 0) begin
        known_from[i] = cycle;
        known_time[i] = $realtime;
      end
      if (core_stopped && control_stopped[i] !== 1'bx && control[i] !== control_stopped[i]) begin
        stopped_misses[i]++;
        errors++;
        if (stopped_misses[i] <= 3) begin
          $error("RESET %s is %b at %0.1f ns (%s cycle %0d), where it must be %b",
                 control_name[i], control[i], $realtime, domain(i), cycle, control_stopped[i]);
        end
      end
    end
  endfunction

  always @(negedge core_clk) sample(1'b0);
  always @(negedge fabric_clk) sample(1'b1);

  // Report each output at the end of a phase
  task automatic report(string phase, logic expected [CONTROLS]);
    $display("RESET %s: ended at %0.1f ns (core cycle %0d, fabric cycle %0d)",
             phase, $realtime, core_cycle, fabric_cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if (known_from[i] < 0) begin
        errors++;
        $error("RESET %s: %s is %b at the end", phase, control_name[i], control[i]);
      end else begin
        $display("RESET   %s %b  known from %s cycle %0d (%0.1f ns)", pad(control_name[i], 14),
                 control[i], domain(i), known_from[i], known_time[i]);
        if (expected[i] !== 1'bx && control[i] !== expected[i]) begin
          errors++;
          $error("RESET %s: %s is %b, where it must be %b", phase, control_name[i], control[i],
                 expected[i]);
        end
      end
    end
    $display("RESET   %s %h  data, not checked", pad("pix_out_data", 14), pix_out_data);
    $display("RESET   %s %h  data, not checked", pad("ahb_hrdata", 14), ahb_hrdata);
    $display("RESET   %s %b  test only, not checked", pad("scan_out", 14), scan_out);
  endtask

  // Check the stopped values 1 ns after a reset is asserted, before a clock
  // edge could load them, because both resets act asynchronously
  task automatic check_assertion();
    #1.0;
    sample(1'b0);
    sample(1'b1);
  endtask

  // Drive the core reset between core edges, as an asynchronous source would
  task automatic drive_core_reset(logic level);
    @(negedge core_clk);
    #1.3 core_rst_n = level;
    $display("RESET core reset %s at %0.1f ns", level ? "released" : "asserted", $realtime);
    if (!level) check_assertion();
  endtask

  // Drive the fabric reset 2 ns behind a fabric edge, as a flop would
  task automatic drive_fabric_reset(logic level);
    @(posedge fabric_clk);
    #2.0 fabric_rst_n = level;
    $display("RESET fabric reset %s at %0.1f ns", level ? "released" : "asserted", $realtime);
    if (!level) check_assertion();
  endtask

  // Run one transfer from an address phase driven now, 2 ns behind an edge.
  // The slave is sampled at the falling edge, away from its own updates.
  task automatic ahb_transfer(logic [12:0] address, logic write, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response,
                              output int waits);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge fabric_clk);
    #2.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    @(negedge fabric_clk);
    while (ahb_hready !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge fabric_clk);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(posedge fabric_clk);
    #2.0;
  endtask

  // Read a register that must answer with OKAY and no wait state
  task automatic ahb_read_check(string register_name, logic [12:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic        response;
    int          waits;
    ahb_transfer(address, 1'b0, '0, data, response, waits);
    $display("RESET read %s at %0.1f ns: 0x%08h, hresp %b, %0d wait states", register_name,
             $realtime, data, response, waits);
    if (data !== expected || response !== 1'b0 || waits != 0) begin
      errors++;
      $error("RESET read of %s must give 0x%08h with OKAY and no wait state", register_name,
             expected);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic        response;
    int          waits;

    $display("RESET both resets asserted from 0 ns, every register unknown");
    check_assertion();

    // Hold both resets from power-up, then read ID in the first cycle
    repeat (10) @(posedge fabric_clk);
    drive_core_reset(1'b1);
    drive_fabric_reset(1'b1);
    ahb_read_check("ID", 13'h000, 32'h5754_5253);
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    #2.0 ahb_read_check("XFER", 13'h01c, 32'h0000_0002);
    report("power-up", control_stopped);

    // Core reset alone
    drive_core_reset(1'b0);
    repeat (8) @(posedge core_clk);
    drive_core_reset(1'b1);
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    #2.0 ahb_read_check("XFER", 13'h01c, 32'h0000_0002);
    report("core reset", control_stopped);

    // Fabric reset alone
    drive_fabric_reset(1'b0);
    repeat (4) @(posedge fabric_clk);
    drive_fabric_reset(1'b1);
    ahb_read_check("ID", 13'h000, 32'h5754_5253);
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    #2.0 ahb_read_check("XFER", 13'h01c, 32'h0000_0002);
    report("fabric reset", control_stopped);

    // Start the core with COR_EN kept, so that every ready rises
    core_stopped = 1'b0;
    @(posedge fabric_clk);
    #2.0 ahb_transfer(13'h004, 1'b1, 32'h0000_0003, data, response, waits);
    $display("RESET wrote START at %0.1f ns: hresp %b, %0d wait states", $realtime, response,
             waits);
    if (response !== 1'b0) begin
      errors++;
      $error("RESET write of START ended with hresp %b", response);
    end
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    report("start", control_running);

    if (errors == 0) begin
      $display("RESET PASS: every control output known and as specified after each reset");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
