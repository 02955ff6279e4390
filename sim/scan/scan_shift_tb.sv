// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PERIOD_NS = 40;

  // Delays searched beyond the longest chain, PRBS bits compared at each
  // delay, and 0011 bits that must come out of every chain after the flush
  localparam int SEARCH_MARGIN = 256;
  localparam int WINDOW = 256;
  localparam int FLUSH_BITS = 128;

  localparam int PROGRESS_CYCLES = 1000;
  localparam int MAX_CYCLES = 32768;

  // Both clock ports run from one source in shift
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  wainscot_trs dut (
    .core_clk      (clock),
    .fabric_clk    (clock),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_in_data   (64'h0),
    .pix_in_valid  (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_eos    (1'b0),
    .pix_in_ready  (),
    .pix_out_data  (),
    .pix_out_valid (),
    .pix_out_eol   (),
    .pix_out_eos   (),
    .pix_out_ready (1'b0),
    .ifm_data      (32'h0),
    .ifm_valid     (1'b0),
    .ifm_ready     (),
    .cor_data      (32'h0),
    .cor_valid     (1'b0),
    .cor_ready     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b000),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  int lengths [CHAINS];
  logic [30:0] prbs [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int unknown [CHAINS];

  // Step a PRBS31 generator and return its new bit
  function automatic logic prbs_step(int chain);
    logic bit_out;
    bit_out = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // Count bits that differ from the input delayed by a given number of cycles
  task automatic compare(input int chain, input int delay, input int first, input int last,
                         output int count, output int first_mismatch);
    count = 0;
    first_mismatch = -1;
    for (int cycle = first; cycle < last; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
        if (count == 0) first_mismatch = cycle;
        count++;
      end
    end
  endtask

  initial begin
    string lengths_file;
    int seed;
    int file;
    int chain;
    int length;
    int longest;
    int search_limit;
    int prbs_cycles;
    int flush_cycles;
    int total_cycles;
    int passed;
    int failed;

    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: FAIL no +lengths= file given");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int k = 0; k < CHAINS; k++) lengths[k] = -1;
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("scan: FAIL cannot open %s", lengths_file);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain >= 0 && chain < CHAINS) lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 1) begin
        $display("scan: FAIL no length for chain %0d in %s", k, lengths_file);
        $fatal(1);
      end
      if (lengths[k] > longest) longest = lengths[k];
    end

    // Size the run from the longest chain
    // The PRBS part must fill the longest chain and still leave the
    // comparison window at the largest searched delay.
    search_limit = longest + SEARCH_MARGIN;
    prbs_cycles = search_limit + WINDOW;
    flush_cycles = longest + FLUSH_BITS;
    total_cycles = prbs_cycles + flush_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("scan: FAIL %0d cycles needed, the bench holds %0d", total_cycles, MAX_CYCLES);
      $fatal(1);
    end
    $display("scan: longest chain %0d, %0d PRBS cycles then %0d cycles of 0011, seed %0d",
             longest, prbs_cycles, flush_cycles, seed);

    // Seed one generator per chain
    for (int k = 0; k < CHAINS; k++) begin
      prbs[k] = 31'(seed * 32'h9e3779b9 + (k + 1) * 32'h85ebca6b);
      if (prbs[k] == '0) prbs[k] = 31'h1;
    end

    // Shift
    // Outputs are sampled and inputs changed a quarter period before the
    // rising edge, so a chain of n flip-flops returns bit t at cycle t + n.
    for (int k = 0; k < CHAINS; k++) unknown[k] = 0;
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      logic [CHAINS-1:0] drive;
      seen[cycle] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k] && $isunknown(scan_out[k])) unknown[k]++;
        if (cycle < prbs_cycles) drive[k] = prbs_step(k);
        else drive[k] = ((cycle - prbs_cycles) % 4) >= 2;
      end
      sent[cycle] = drive;
      scan_in = drive;
      if (cycle == prbs_cycles) $display("scan: cycle %0d, flushing 0011", cycle);
      else if (cycle % PROGRESS_CYCLES == 0) $display("scan: cycle %0d of %0d", cycle, total_cycles);
      #(PERIOD_NS);
    end
    $display("scan: cycle %0d, shift done at %0d ns", total_cycles, $time);

    // Compare every chain
    passed = 0;
    failed = 0;
    $display("scan: %5s %8s %6s %10s %6s %10s %7s %6s",
             "chain", "expected", "found", "mismatches", "flush", "first", "unknown", "result");
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      int best;
      int first_mismatch;
      int count;
      int flush_count;
      int unused;
      string found_text;
      string first_text;
      logic pass;

      // Find the delay that matches the PRBS window best
      found = -1;
      best = WINDOW + 1;
      for (int delay = 0; delay <= search_limit; delay++) begin
        compare(k, delay, search_limit, search_limit + WINDOW, count, unused);
        if (count < best) begin
          best = count;
          found = delay;
        end
      end
      if (best == 0) found_text = $sformatf("%0d", found);
      else found_text = "none";

      // Check the whole stream at the expected delay
      compare(k, lengths[k], lengths[k], total_cycles, count, first_mismatch);
      compare(k, lengths[k], lengths[k] + prbs_cycles, total_cycles, flush_count, unused);
      if (first_mismatch < 0) first_text = "-";
      else first_text = $sformatf("%0d", first_mismatch);
      pass = count == 0 && unknown[k] == 0 && found == lengths[k] && best == 0;
      if (pass) passed++;
      else failed++;
      $display("scan: %5d %8d %6s %10d %6d %10s %7d %6s", k, lengths[k], found_text, count,
               flush_count, first_text, unknown[k], pass ? "PASS" : "FAIL");
    end

    // Report
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
