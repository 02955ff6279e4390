// WAINSCOT-TRS testbench classes

package wtrs_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import wtrs_model_pkg::*;

  localparam real FABRIC_PERIOD = 20.0;
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int ERROR_LIMIT = 20;
  localparam int SKID_GROUPS = 3;
  localparam int START_SWEEP = 9;
  localparam int START_RELEASE = 1;
  localparam int CORE_RESET_HOLD = 7000;
  localparam int RESET_WRITE_WAITS = 4;
  localparam int READ_RESET_SWEEP = 220;
  localparam int SHORT_SWATHS = 40;
  localparam int SWATH_TRANSFER_LIMIT = 3000;

  // Swath starts that may still be taken after a write: those in the three-group input
  // buffer and one offered as the core captures the transfer
  localparam int SWATH_TRANSFER_STARTS = 3;

  localparam int READ_START_LEFT = 40;
  localparam int WRITE_RESET_TO = 200;
  localparam int READ_RESET_TO = 240;
  localparam int READ_RESET_STEP = 2;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // A flagged line sets WINDOW as its last group leaves the in-scan resampler, at most this
  // many groups before the port takes that group
  localparam int FLAG_LEAD = 2;

  // Bank selects, counted by the bank watch of the white-box bench
  longint line_bank_selects = 0;
  longint store_bank_selects = 0;

  function automatic void count_bank_select(bit store);
    if (store) begin
      store_bank_selects++;
    end else begin
      line_bank_selects++;
    end
  endfunction

  // Stimulus items
  typedef struct {
    logic [63:0] data;
    bit          eol;
    bit          eos;
    bit          line_start;
    bit          swath_start;
    int          period;
    int          line;
  } pixel_item_t;

  typedef struct {
    logic [31:0] word;
    bit          message_end;
    int          after_started;
    int          after_completed;
    int          after_ifm;
    int          after_cor;
    longint      not_before;
  } word_item_t;

  // A swath with one interferometer message a line and optional correlation messages
  typedef struct {
    int lines;
    int groups;
    int period;
    int style;
    int cor_per_line;
    int cor_back;
    int hold_first_messages;
    int late_last;
    int late_gate;
    int z0;
    int z0_step;
    int z0_spread;
    int z1;
    int z1_step;
    int z1_spread;
    int z2;
    int z2_step;
    int z2_spread;
  } swath_plan_t;

  // Stimulus, checks and tests around one instance of the block
  class wtrs_bench;
    virtual wtrs_tb_if vif;
    real core_period;

    // Run state
    string test_name;
    int seed;
    longint cycle = 0;
    int errors = 0;
    bit finished = 1'b0;

    // Scoreboard: one model, or several candidates while a configuration is in doubt
    wtrs_model models[$];

    // Stimulus queues and their controls
    pixel_item_t pixel_queue[$];
    word_item_t ifm_queue[$];
    word_item_t cor_queue[$];
    bit pixel_drop = 1'b0;
    bit hold_swath_starts = 1'b0;
    bit transfer_pending = 1'b1;
    bit allow_swath_in_transfer = 1'b0;

    // Configuration written but not yet known to be taken: every swath start may take it
    bit config_in_doubt = 1'b0;
    wtrs_config_t config_doubt;
    int doubt_starts = 0;
    int pixel_gap_percent = 0;
    int word_gap_percent = 0;
    int ready_percent = 100;
    int ready_burst = 0;
    int next_line = 0;
    int pixel_offers = 0;

    // Counters at the ports since the last core reset
    int lines_started = 0;
    int lines_completed = 0;
    int ifm_ends = 0;
    int cor_ends = 0;
    int out_lines_done = 0;
    int out_groups = 0;
    int out_line_groups = 0;
    int in_groups_in_line = 0;
    bit in_line_open = 1'b0;
    longint out_line_start[$];
    realtime out_line_time[$];
    longint out_group_cycle[$];
    int out_line_first_group[$];
    longint last_group_cycle = 0;

    // Output checks
    bit core_stopped = 1'b1;
    bit out_held = 1'b0;
    wtrs_group_t out_hold_group;
    bit out_in_line = 1'b0;
    bit out_ready_unbroken = 1'b0;
    int bubbles = 0;
    bit check_input_stalls = 1'b0;
    int input_stalls = 0;
    bit outputs_forbidden = 1'b0;

    // Sender and sink state
    bit pixel_offered = 1'b0;
    longint last_line_start = -100000;
    bit ifm_offered = 1'b0;
    bit cor_offered = 1'b0;
    int sink_burst = 0;
    bit sink_ready = 1'b0;
    bit sink_hold = 1'b0;
    bit ahb_data_phase = 1'b0;
    bit ahb_error_first = 1'b0;
    realtime last_fabric_edge = 0.0;
    realtime last_core_edge = 0.0;
    int reset_edges = 0;

    // FLAG_LINE checks made while WINDOW was set, and those with a later flagged line
    int window_checks = 0;
    int window_checks_apart = 0;

    // FLAG_LINE reads compared, by bit 31
    int flag_reads_set = 0;
    int flag_reads_clear = 0;

    // Debug output and the error limit, from plusargs
    bit trace_ahb = 1'b0;
    bit trace_lines = 1'b0;
    int error_limit = ERROR_LIMIT;

    // Fabric registers as written
    wtrs_config_t fabric_config;
    bit ctrl_cor_en = 1'b1;
    bit ctrl_gate_force = 1'b0;
    bit ahb_busy = 1'b0;

    // Trajectory entries whose contents a core reset left in doubt
    bit traj_doubtful[256];

    // Failure report
    function automatic void fail(string message);
      $display("ERROR [%0t, core cycle %0d] %s", $realtime, cycle, message);
      errors++;
      if (errors >= error_limit) begin
        finish_run();
      end
    endfunction

    function automatic void finish_run();
      if (finished) begin
        return;
      end
      finished = 1'b1;
      if (models.size() > 0) begin
        models[0].report_coverage();
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in %s", errors, test_name);
        $display("BENCH FAIL");
        $error("%s failed", test_name);
      end
      $finish;
    endfunction

    // A case the run is meant to reach, as counted by the model
    function automatic void require_case(int count, int minimum, string what);
      if (count < minimum) begin
        fail($sformatf("%s reached %0d times, at least %0d expected", what, count, minimum));
      end
    endfunction

    function automatic void check_faults();
      foreach (models[i]) begin
        if (models[i].fault.len() != 0) begin
          fail({"model: ", models[i].fault});
          models[i].fault = "";
        end
      end
    endfunction

    // Scoreboard access
    function automatic wtrs_model fresh_model();
      wtrs_model model;
      model = new;
      if (!$value$plusargs("trace_model_line=%d", model.debug_line)) begin
        model.debug_line = -1;
      end
      return model;
    endfunction

    function automatic void model_measure(bit ifm_taken, logic [31:0] ifm_word, bit cor_taken, logic [31:0] cor_word);
      foreach (models[i]) begin
        models[i].measure(ifm_taken, ifm_word, cor_taken, cor_word);
      end
      check_faults();
    endfunction

    function automatic int model_pixel(logic [63:0] data, bit eol, bit eos);
      int n;
      n = 0;
      foreach (models[i]) begin
        n = models[i].pixel(data, eol, eos);
      end
      check_faults();
      return n;
    endfunction

    function automatic void model_config(wtrs_config_t configuration);
      foreach (models[i]) begin
        models[i].set_config(configuration);
      end
    endfunction

    // Keep the candidates that agree with what was seen
    function automatic void keep_candidates(bit agrees[$], string what);
      wtrs_model kept[$];
      foreach (models[i]) begin
        if (agrees[i]) begin
          kept.push_back(models[i]);
        end
      end
      if (kept.size() == 0) begin
        fail(what);
      end else begin
        if (kept.size() < models.size()) begin
          $display("[%0t] %0d of %0d configuration candidates left after %s", $realtime, kept.size(),
                   models.size(), "a comparison");
        end
        models = kept;
      end
    endfunction

    function automatic bit same_config(wtrs_config_t a, wtrs_config_t b);
      for (int i = 0; i < 17; i++) begin
        if (config_word(a, i) != config_word(b, i)) begin
          return 1'b0;
        end
      end
      return a.cor_en == b.cor_en && a.gate_force == b.gate_force;
    endfunction

    // A swath starts while a transfer may or may not have been taken: one candidate per outcome
    function automatic void branch_config();
      int count;
      count = models.size();
      for (int i = 0; i < count; i++) begin
        if (!same_config(models[i].held, config_doubt)) begin
          wtrs_model candidate;
          candidate = models[i].clone();
          candidate.set_config(config_doubt);
          models.push_back(candidate);
        end
      end
    endfunction

    // Input group accepted
    function automatic void take_input_group();
      int n;
      if (config_in_doubt && models[0].new_swath && !models[0].in_open) begin
        doubt_starts++;
        branch_config();
      end
      n = model_pixel(vif.pix_in_data, vif.pix_in_eol, vif.pix_in_eos);
      if (!in_line_open) begin
        in_line_open = 1'b1;
        in_groups_in_line = 0;
        lines_started++;
        if (trace_lines) begin
          $display("[%0t] cycle %0d: input line %0d starts, swath from %0d, %0d interferometer and %0d correlation messages in, %0d output lines out",
                   $realtime, cycle, n, models[0].line_first(n), ifm_ends, cor_ends, out_lines_done);
        end
      end

      // The skid buffer may take the first groups of a line that has to wait
      if (in_groups_in_line == SKID_GROUPS) begin
        int first;
        first = models[0].line_first(n);
        if (n - first >= 2 && !models[0].has_record(n - 2)) begin
          fail($sformatf("input line %0d went past its first groups before record %0d could be written (its interferometer message is incomplete)",
                         n, n - 2));
        end
        if (n >= 5 && out_lines_done < n - 4) begin
          fail($sformatf("input line %0d went past its first groups while output line %0d was not yet emitted", n, n - 5));
        end
      end
      in_groups_in_line++;
      if (vif.pix_in_eol || vif.pix_in_eos || in_groups_in_line == MAX_GROUPS) begin
        in_line_open = 1'b0;
        lines_completed++;
      end
    endfunction

    // Output group accepted, compared with every candidate
    function automatic void take_output_group();
      bit agrees[$];
      wtrs_group_t seen;
      string first_difference;
      seen.data = vif.pix_out_data;
      seen.eol = vif.pix_out_eol;
      seen.eos = vif.pix_out_eos;
      first_difference = "";
      foreach (models[i]) begin
        wtrs_group_t expected;
        int line;
        int index;
        if (!models[i].next_group(expected, line, index)) begin
          agrees.push_back(1'b0);
          if (first_difference.len() == 0) begin
            first_difference = $sformatf("output group %016h eol %0b eos %0b came before its inputs were complete (next output line %0d, %0d input lines started, %0d records)",
                                         seen.data, seen.eol, seen.eos, models[i].out_next, models[i].in_lines,
                                         models[i].rec_lines);
          end
        end else begin
          agrees.push_back(seen == expected);
          if (seen != expected && first_difference.len() == 0) begin
            first_difference = $sformatf("output line %0d group %0d: seen %016h eol %0b eos %0b, expected %016h eol %0b eos %0b",
                                         line, index, seen.data, seen.eol, seen.eos, expected.data, expected.eol,
                                         expected.eos);
          end
        end
      end
      keep_candidates(agrees, first_difference);
      check_faults();
      out_groups++;
      if (!out_in_line) begin
        out_line_groups = 0;
        if (trace_lines) begin
          $display("[%0t] cycle %0d: output line %0d starts", $realtime, cycle, out_lines_done);
        end
        out_line_start.push_back(cycle);
        out_line_time.push_back($realtime);
        out_line_first_group.push_back(out_group_cycle.size());
      end
      out_group_cycle.push_back(cycle);
      out_line_groups++;
      out_in_line = !vif.pix_out_eol;
      if (vif.pix_out_eol) begin
        out_lines_done++;
        last_group_cycle = cycle;
      end
    endfunction

    // Port monitor in the core domain
    function automatic void monitor_edge();
      bit pixel_taken;
      bit ifm_taken;
      bit cor_taken;
      bit out_taken;
      pixel_taken = vif.pix_in_valid && vif.pix_in_ready;
      ifm_taken = vif.ifm_valid && vif.ifm_ready;
      cor_taken = vif.cor_valid && vif.cor_ready;
      out_taken = vif.pix_out_valid && vif.pix_out_ready;
      if (!vif.core_rst_n) begin
        // Judge the outputs only once the power-up reset has seen a few clock edges
        if (reset_edges < 3) begin
          reset_edges++;
        end else if (vif.pix_in_ready || vif.ifm_ready || vif.cor_ready || vif.pix_out_valid) begin
          fail($sformatf("core in reset shows pix_in_ready %0b ifm_ready %0b cor_ready %0b pix_out_valid %0b",
                         vif.pix_in_ready, vif.ifm_ready, vif.cor_ready, vif.pix_out_valid));
        end
        out_held = 1'b0;
        out_in_line = 1'b0;
      end else begin
        // The block's inputs follow the bench's drives at the next clock edge, so a later reset gets one edge of grace
        if (reset_edges > 2) begin
          reset_edges = 2;
        end
        if (core_stopped && (vif.pix_in_ready || vif.ifm_ready || vif.cor_ready || vif.pix_out_valid)) begin
          fail($sformatf("stopped core shows pix_in_ready %0b ifm_ready %0b cor_ready %0b pix_out_valid %0b",
                         vif.pix_in_ready, vif.ifm_ready, vif.cor_ready, vif.pix_out_valid));
        end
        if (outputs_forbidden && vif.pix_out_valid) begin
          fail("output valid with no line in flight");
        end

        // Output held while the sink is not ready
        if (out_held) begin
          if (!vif.pix_out_valid || vif.pix_out_data !== out_hold_group.data || vif.pix_out_eol !== out_hold_group.eol
              || vif.pix_out_eos !== out_hold_group.eos) begin
            fail($sformatf("output group %016h was not held while the sink was not ready", out_hold_group.data));
          end
        end
        out_held = vif.pix_out_valid && !vif.pix_out_ready;
        out_hold_group = '{data: vif.pix_out_data, eol: vif.pix_out_eol, eos: vif.pix_out_eos};

        // Groups of a line come on consecutive cycles while the sink stays ready
        if (out_in_line && out_ready_unbroken && vif.pix_out_ready && !vif.pix_out_valid) begin
          bubbles++;
          if (bubbles <= 5) begin
            fail($sformatf("bubble inside output line %0d", out_lines_done));
          end
        end
        if (!vif.pix_out_ready) begin
          out_ready_unbroken = 1'b0;
        end

        // Input groups inside a line are taken every cycle while the output runs free
        if (check_input_stalls && in_line_open && vif.pix_in_valid && !vif.pix_in_ready) begin
          input_stalls++;
          if (input_stalls <= 5) begin
            fail($sformatf("input stalled inside line %0d", lines_started - 1));
          end
        end

        // Outputs go first, so that a line may start in the cycle that frees it
        if (ifm_taken || cor_taken) begin
          model_measure(ifm_taken, vif.ifm_data, cor_taken, vif.cor_data);
        end
        if (out_taken) begin
          if (!out_in_line) begin
            out_ready_unbroken = 1'b1;
          end
          take_output_group();
        end
        if (pixel_taken) begin
          take_input_group();
        end
      end
    endfunction

    // Pixel sender
    function automatic void pixel_sender_edge();
      if (pixel_offered && vif.pix_in_valid && vif.pix_in_ready && vif.core_rst_n) begin
        if (pixel_queue[0].line_start) begin
          last_line_start = cycle;
        end
        void'(pixel_queue.pop_front());
        pixel_offered = 1'b0;
      end
      if (pixel_drop) begin
        pixel_offered = 1'b0;
        pixel_drop = 1'b0;
      end
      if (!pixel_offered && pixel_queue.size() > 0) begin
        pixel_item_t item;
        bit allowed;
        item = pixel_queue[0];
        allowed = 1'b1;
        if (item.swath_start && (hold_swath_starts || (transfer_pending && !allow_swath_in_transfer))) begin
          allowed = 1'b0;
        end
        if (item.line_start && cycle + 1 - last_line_start < longint'(item.period)) begin
          allowed = 1'b0;
        end
        if (pixel_gap_percent > 0 && $urandom_range(99) < pixel_gap_percent) begin
          allowed = 1'b0;
        end
        pixel_offered = allowed;
      end
      vif.pix_in_valid <= pixel_offered;
      if (pixel_offered) begin
        vif.pix_in_data <= pixel_queue[0].data;
        vif.pix_in_eol <= pixel_queue[0].eol;
        vif.pix_in_eos <= pixel_queue[0].eos;
        pixel_offers++;
      end else begin
        vif.pix_in_data <= '0;
        vif.pix_in_eol <= 1'b0;
        vif.pix_in_eos <= 1'b0;
      end
    endfunction

    function automatic bit word_allowed(word_item_t item);
      return lines_started >= item.after_started && lines_completed >= item.after_completed
          && ifm_ends >= item.after_ifm && cor_ends >= item.after_cor && cycle >= item.not_before;
    endfunction

    // Measurement senders
    function automatic void word_sender_edge();
      if (ifm_offered && vif.ifm_valid && vif.ifm_ready && vif.core_rst_n) begin
        if (ifm_queue[0].message_end) begin
          ifm_ends++;
          if (trace_lines) begin
            $display("[%0t] cycle %0d: interferometer message %0d in", $realtime, cycle, ifm_ends - 1);
          end
        end
        void'(ifm_queue.pop_front());
        ifm_offered = 1'b0;
      end
      if (!ifm_offered && ifm_queue.size() > 0) begin
        ifm_offered = word_allowed(ifm_queue[0]) && !(word_gap_percent > 0 && $urandom_range(99) < word_gap_percent);
      end
      vif.ifm_valid <= ifm_offered;
      vif.ifm_data <= ifm_offered ? ifm_queue[0].word : 32'd0;

      if (cor_offered && vif.cor_valid && vif.cor_ready && vif.core_rst_n) begin
        if (cor_queue[0].message_end) begin
          cor_ends++;
        end
        void'(cor_queue.pop_front());
        cor_offered = 1'b0;
      end
      if (!cor_offered && cor_queue.size() > 0) begin
        cor_offered = word_allowed(cor_queue[0]) && !(word_gap_percent > 0 && $urandom_range(99) < word_gap_percent);
      end
      vif.cor_valid <= cor_offered;
      vif.cor_data <= cor_offered ? cor_queue[0].word : 32'd0;
    endfunction

    // Output sink
    function automatic void sink_edge();
      if (sink_burst > 0) begin
        sink_burst--;
      end else begin
        sink_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
        sink_burst = (ready_burst > 0) ? $urandom_range(ready_burst) : 0;
      end
      vif.pix_out_ready <= sink_ready && !sink_hold;
    endfunction

    // Everything in the core domain, in a fixed order at each edge
    task automatic core_loop();
      forever begin
        @(posedge vif.core_clk);
        last_core_edge = $realtime;
        monitor_edge();
        pixel_sender_edge();
        word_sender_edge();
        sink_edge();
        cycle++;
      end
    endtask

    // AHB-Lite protocol checks at the slave
    task automatic fabric_loop();
      forever begin
        @(posedge vif.fabric_clk);
        last_fabric_edge = $realtime;
        if (!vif.fabric_rst_n) begin
          ahb_data_phase = 1'b0;
          ahb_error_first = 1'b0;
        end else begin
          if (ahb_error_first && !(vif.ahb_hreadyout && vif.ahb_hresp)) begin
            fail("second cycle of an ERROR response is not HREADYOUT high with HRESP high");
          end
          if (!ahb_data_phase && (!vif.ahb_hreadyout || vif.ahb_hresp)) begin
            fail($sformatf("no transfer in its data phase, yet HREADYOUT %0b HRESP %0b", vif.ahb_hreadyout,
                           vif.ahb_hresp));
          end
          ahb_error_first = ahb_data_phase && !vif.ahb_hreadyout && vif.ahb_hresp;
          if (vif.ahb_hreadyout) begin
            ahb_data_phase = vif.ahb_hsel && vif.ahb_htrans[1];
          end
        end
      end
    endtask

    // One AHB transfer; aligned means the caller is just past a fabric edge
    task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              input logic [2:0] size = 3'd2, input bit aligned = 1'b0);
      if (!aligned) begin
        while (ahb_busy) begin
          @(posedge vif.fabric_clk);
        end
        ahb_busy = 1'b1;
        @(posedge vif.fabric_clk);
      end else begin
        ahb_busy = 1'b1;
      end
      vif.ahb_hsel <= 1'b1;
      vif.ahb_htrans <= 2'b10;
      vif.ahb_haddr <= address;
      vif.ahb_hwrite <= write;
      vif.ahb_hsize <= size;
      @(posedge vif.fabric_clk);
      vif.ahb_hsel <= 1'b0;
      vif.ahb_htrans <= 2'b00;
      vif.ahb_hwrite <= 1'b0;
      vif.ahb_hsize <= 3'd2;
      vif.ahb_hwdata <= write ? write_data : 32'd0;
      waits = 0;
      forever begin
        @(posedge vif.fabric_clk);
        if (vif.ahb_hreadyout || !vif.fabric_rst_n) begin
          break;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB %s of %03h still waiting after %0d cycles", write ? "write" : "read", address, waits));
          break;
        end
      end
      read_data = vif.ahb_hrdata;
      error = vif.ahb_hresp;
      if (trace_ahb) begin
        $display("[%0t] AHB %s %03h size %0d data %08h: %s after %0d cycles", $realtime, write ? "write" : "read",
                 address, size, write ? write_data : read_data, error ? "ERROR" : "OKAY", waits);
      end
      if (vif.ahb_hresp && waits > 0) begin
        waits--;
      end
      ahb_busy = 1'b0;
    endtask

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
      bit error;
      int waits;
      ahb_access(1'b0, address, 32'd0, data, error, waits);
      if (error != expect_error) begin
        fail($sformatf("read of %03h gave %s", address, error ? "ERROR" : "OKAY"));
      end
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
      logic [31:0] unused;
      bit error;
      int waits;
      ahb_access(1'b1, address, data, unused, error, waits);
      if (error != expect_error) begin
        fail($sformatf("write of %08h to %03h gave %s", data, address, error ? "ERROR" : "OKAY"));
      end
    endtask

    function automatic bit is_config_offset(logic [12:0] address);
      for (int i = 0; i < 17; i++) begin
        if (address == config_offset(i)) begin
          return 1'b1;
        end
      end
      return address == REG_CTRL;
    endfunction

    // Write one configuration register and record it
    task automatic write_register(input logic [12:0] address, input logic [31:0] data);
      int waits;
      write_register_waits(address, data, waits);
    endtask

    task automatic write_register_waits(input logic [12:0] address, input logic [31:0] data, output int waits);
      logic [31:0] unused;
      bit error;
      transfer_pending = 1'b1;
      ahb_access(1'b1, address, data, unused, error, waits);
      if (error) begin
        fail($sformatf("write of %08h to %03h gave ERROR", data, address));
      end
      for (int i = 0; i < 17; i++) begin
        if (address == config_offset(i)) begin
          fabric_config = set_config_word(fabric_config, i, int'(data));
        end
      end
      if (address == REG_CTRL) begin
        ctrl_cor_en = data[1];
        ctrl_gate_force = data[2];
      end
    endtask

    task automatic write_config(wtrs_config_t configuration);
      for (int i = 0; i < 17; i++) begin
        if (config_word(configuration, i) != config_word(fabric_config, i)) begin
          write_register(config_offset(i), config_word(configuration, i));
        end
      end
      if (configuration.cor_en != ctrl_cor_en || configuration.gate_force != ctrl_gate_force) begin
        write_register(REG_CTRL, {29'd0, configuration.gate_force, configuration.cor_en, 1'b0});
      end
    endtask

    function automatic wtrs_config_t current_config();
      wtrs_config_t configuration;
      configuration = fabric_config;
      configuration.cor_en = ctrl_cor_en;
      configuration.gate_force = ctrl_gate_force;
      return configuration;
    endfunction

    // Wait until the core has acknowledged every configuration transfer
    task automatic settle_config(int minimum_fabric_cycles = 16);
      logic [31:0] xfer;
      int polls;
      repeat (minimum_fabric_cycles) begin
        @(posedge vif.fabric_clk);
      end
      polls = 0;
      do begin
        ahb_read(REG_XFER, xfer);
        polls++;
        if (polls > 200) begin
          fail("XFER bit 0 stays high: the configuration transfer is never acknowledged");
          break;
        end
      end while (xfer[0]);
      model_config(current_config());
      transfer_pending = 1'b0;
    endtask

    // Poll XFER until the fabric domain sees the core out of reset
    task automatic wait_core_seen();
      logic [31:0] xfer;
      int polls;
      polls = 0;
      do begin
        ahb_read(REG_XFER, xfer);
        polls++;
        if (polls > 100) begin
          fail("XFER bit 1 never rises after the core reset");
          break;
        end
      end while (!xfer[1]);
    endtask

    // Let the core run with the configuration in the registers
    task automatic start_core();
      wait_core_seen();
      core_stopped = 1'b0;
      write_register(REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1});
      settle_config();
      foreach (models[i]) begin
        models[i].start();
      end
      $display("[%0t] core started", $realtime);
    endtask

    // Counters at the ports restart with the core
    function automatic void clear_port_counters();
      lines_started = 0;
      lines_completed = 0;
      ifm_ends = 0;
      cor_ends = 0;
      out_lines_done = 0;
      out_groups = 0;
      out_line_groups = 0;
      in_line_open = 1'b0;
      in_groups_in_line = 0;
      out_in_line = 1'b0;
      next_line = 0;
      out_line_start.delete();
      out_line_time.delete();
      out_group_cycle.delete();
      out_line_first_group.delete();
    endfunction

    // Power-up: both resets, then the registers, then START
    task automatic bring_up(wtrs_config_t configuration);
      fabric_config = reset_config();
      ctrl_cor_en = 1'b1;
      ctrl_gate_force = 1'b0;
      models.delete();
      models.push_back(fresh_model());
      foreach (traj_doubtful[i]) begin
        traj_doubtful[i] = 1'b0;
      end
      vif.core_rst_n = 1'b0;
      vif.fabric_rst_n = 1'b0;
      repeat (4) @(posedge vif.fabric_clk);
      vif.fabric_rst_n <= 1'b1;
      repeat (3) @(posedge vif.core_clk);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      write_config(configuration);
      start_core();
    endtask

    // Core reset alone, asserted between clock edges
    function automatic void core_reset_assert();
      int confirmed;
      vif.core_rst_n = 1'b0;
      core_stopped = 1'b1;

      // Records after the last one the ports prove written may or may not be in the store
      confirmed = out_lines_done - 1;
      if (lines_started - 3 > confirmed) begin
        confirmed = lines_started - 3;
      end
      for (int n = confirmed + 1; n < models[0].est_next; n++) begin
        traj_doubtful[n & 255] = 1'b1;
      end
      foreach (models[i]) begin
        models[i].core_reset();
      end
      clear_port_counters();
      $display("[%0t] core reset asserted", $realtime);
    endfunction

    task automatic core_reset_release();
      @(posedge vif.core_clk);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      $display("[%0t] core reset released", $realtime);
    endtask

    // Read XFER in every fabric cycle with back-to-back transfers, and report whether bit 1 was seen set
    task automatic watch_core_seen(int cycles, output bit seen, output realtime first_seen);
      seen = 1'b0;
      first_seen = 0.0;
      while (ahb_busy) begin
        @(posedge vif.fabric_clk);
      end
      ahb_busy = 1'b1;
      @(posedge vif.fabric_clk);
      vif.ahb_hsel <= 1'b1;
      vif.ahb_htrans <= 2'b10;
      vif.ahb_haddr <= REG_XFER;
      vif.ahb_hwrite <= 1'b0;
      vif.ahb_hsize <= 3'd2;

      // Sample between edges, where each data phase holds its value for a whole cycle
      @(negedge vif.fabric_clk);
      repeat (cycles) begin
        @(negedge vif.fabric_clk);
        if (!vif.ahb_hreadyout || vif.ahb_hresp) begin
          fail($sformatf("XFER read in a back-to-back run answered HREADYOUT %0b HRESP %0b", vif.ahb_hreadyout,
                         vif.ahb_hresp));
        end
        if (vif.ahb_hrdata[1] && !seen) begin
          first_seen = $realtime;
        end
        seen |= vif.ahb_hrdata[1];
      end
      @(posedge vif.fabric_clk);
      vif.ahb_hsel <= 1'b0;
      vif.ahb_htrans <= 2'b00;
      repeat (2) @(posedge vif.fabric_clk);
      ahb_busy = 1'b0;
    endtask

    // Release the core reset across two core edges only, ending just after a fabric edge.
    // The synchronizer lets the core out of reset at the second edge at the earliest, so no
    // core register may act before the reset returns. The module process passes the return
    // to the block at the next edge of either clock, so the fabric edge must fall in the
    // first half of the core cycle, before the core's falling edge.
    task automatic short_core_release(output bit done);
      realtime second_edge;
      realtime fabric_edge;
      int tries;
      done = 1'b0;
      tries = 0;
      forever begin
        @(posedge vif.core_clk);
        second_edge = $realtime + 2.0 * core_period;
        fabric_edge = last_fabric_edge;
        while (fabric_edge <= second_edge) begin
          fabric_edge += FABRIC_PERIOD;
        end
        if (fabric_edge - second_edge >= 0.5 && fabric_edge - second_edge <= core_period / 2.0 - 1.0) begin
          break;
        end
        tries++;
        if (tries > 200) begin
          $display("[%0t] no fabric edge falls early enough in a core cycle at a core period of %0.2f ns, short release skipped",
                   $realtime, core_period);
          return;
        end
      end
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      #(fabric_edge - $realtime + 0.5);
      vif.core_rst_n = 1'b0;
      done = 1'b1;
      $display("[%0t] core reset released across two core edges, a fabric edge %0.1f ns after the second",
               $realtime, fabric_edge - second_edge);
    endtask

    // First edge of either clock after a time
    function automatic realtime next_edge(realtime after);
      realtime core_edge;
      realtime fabric_edge;
      core_edge = last_core_edge;
      while (core_edge <= after + 0.001) begin
        core_edge += core_period / 2.0;
      end
      fabric_edge = last_fabric_edge;
      while (fabric_edge <= after + 0.001) begin
        fabric_edge += FABRIC_PERIOD / 2.0;
      end
      return (core_edge < fabric_edge) ? core_edge : fabric_edge;
    endfunction

    // Release the core reset at a swept phase against the fabric clock and assert it again at the
    // last edge of either clock before the fifth core edge, which the block takes as its port.
    // The core must stay unseen. Then a release held long enough must be seen within five core
    // cycles and three fabric cycles, counted to the start of the read's data phase.
    task automatic release_before_fifth_edge();
      int exposed;
      int late;
      realtime margin;
      core_reset_assert();
      margin = 1.0e6;
      repeat (8) @(posedge vif.fabric_clk);
      exposed = 0;
      late = 0;
      for (int step = 0; step <= 44; step++) begin
        realtime offset;
        realtime port_release;
        realtime fourth;
        realtime fifth;
        realtime previous;
        realtime last;
        realtime bound;
        realtime seen_at;
        realtime fabric_edge;
        bit seen;
        offset = 0.3 + 0.5 * step;

        // Short window, ending before the fifth edge
        fork
          watch_core_seen(16, seen, seen_at);
          begin
            repeat (2) @(posedge vif.fabric_clk);
            #(offset);
            vif.core_rst_n = 1'b1;
            port_release = next_edge($realtime);
            fourth = last_core_edge;
            while (fourth <= port_release + 0.001) begin
              fourth += core_period;
            end
            fourth += 3.0 * core_period;
            fifth = fourth + core_period;
            previous = fourth;
            last = next_edge(fourth);
            while (next_edge(last) < fifth - 0.001) begin
              previous = last;
              last = next_edge(last);
            end
            #((previous + last) / 2.0 - $realtime);
            vif.core_rst_n = 1'b0;

            // Count windows where a fabric edge would sample a core seen at the fourth edge
            fabric_edge = last_fabric_edge;
            while (fabric_edge <= fourth + 0.001) begin
              fabric_edge += FABRIC_PERIOD;
            end
            exposed += fabric_edge <= last + 0.001;
          end
        join
        if (seen) begin
          fail($sformatf("XFER bit 1 read 1 at %0t after a core reset released at %0t and asserted again at %0t, before the fifth core edge at %0t",
                         seen_at, port_release, last, fifth));
        end
        repeat (4) @(posedge vif.fabric_clk);

        // Long release, held until seen
        fork
          watch_core_seen(16, seen, seen_at);
          begin
            repeat (2) @(posedge vif.fabric_clk);
            #(offset);
            vif.core_rst_n = 1'b1;
            port_release = next_edge($realtime);
          end
        join
        bound = port_release + 5.0 * core_period + 3.0 * FABRIC_PERIOD + FABRIC_PERIOD / 2.0;
        if (!seen || seen_at > bound + 0.001) begin
          late++;
          fail($sformatf("XFER bit 1 %s after a core reset released at %0t, expected 1 in the data phase sampled at %0t",
                         seen ? $sformatf("first read 1 at %0t", seen_at) : "stayed 0", port_release, bound));
        end
        if (seen && bound - seen_at < margin) begin
          margin = bound - seen_at;
        end
        core_reset_assert();
        repeat (4) @(posedge vif.fabric_clk);
      end
      $display("[%0t] core reset released at 45 phases against the fabric clock: %0d windows open to a fabric edge after the fourth core edge, %0d full releases seen late, the earliest %0.1f ns inside the bound",
               $realtime, exposed, late, margin);
      require_case(exposed, 1, "windows with a fabric edge between the fourth core edge and the reset");
      core_reset_release();
      wait_core_seen();
    endtask

    // Fabric reset alone: the registers return to their reset values
    function automatic void fabric_reset_assert();
      vif.fabric_rst_n = 1'b0;
      transfer_pending = 1'b1;
      fabric_config = reset_config();
      ctrl_cor_en = 1'b1;
      ctrl_gate_force = 1'b0;
      $display("[%0t] fabric reset asserted", $realtime);
    endfunction

    // Release just after a fabric edge, so that a transfer can be driven in the same cycle
    task automatic fabric_reset_release();
      @(posedge vif.fabric_clk);
      vif.fabric_rst_n <= 1'b1;
      $display("[%0t] fabric reset released", $realtime);
    endtask

    // Senders drop their unfinished swath; a word on the bus stays until taken
    function automatic void drop_unfinished_swath();
      pixel_queue.delete();
      pixel_drop = 1'b1;
      while (ifm_queue.size() > 1) begin
        void'(ifm_queue.pop_back());
      end
      while (cor_queue.size() > 1) begin
        void'(cor_queue.pop_back());
      end
      foreach (ifm_queue[i]) begin
        ifm_queue[i].after_started = 0;
        ifm_queue[i].after_completed = 0;
        ifm_queue[i].after_ifm = 0;
        ifm_queue[i].after_cor = 0;
        ifm_queue[i].not_before = 0;
      end
      foreach (cor_queue[i]) begin
        cor_queue[i].after_started = 0;
        cor_queue[i].after_completed = 0;
        cor_queue[i].after_ifm = 0;
        cor_queue[i].after_cor = 0;
        cor_queue[i].not_before = 0;
      end
    endfunction

    // Stimulus builders
    function automatic logic [31:0] measurement(int index, int value);
      return {2'(index), 30'(value)};
    endfunction

    function automatic word_item_t word_item(logic [31:0] word, bit message_end, int after_started = 0,
                                             int after_completed = 0, int after_ifm = 0, int after_cor = 0);
      word_item_t item;
      item.word = word;
      item.message_end = message_end;
      item.after_started = after_started;
      item.after_completed = after_completed;
      item.after_ifm = after_ifm;
      item.after_cor = after_cor;
      item.not_before = 0;
      return item;
    endfunction

    function automatic void queue_ifm(int z0, int z1, int z2, int after_started = 0, int after_completed = 0,
                                      int after_cor = 0);
      ifm_queue.push_back(word_item(measurement(0, z0), 1'b0, after_started, after_completed, 0, after_cor));
      ifm_queue.push_back(word_item(measurement(1, z1), 1'b0, after_started, after_completed, 0, after_cor));
      ifm_queue.push_back(word_item(measurement(2, z2), 1'b1, after_started, after_completed, 0, after_cor));
    endfunction

    function automatic void queue_cor(int reference, int shift_in, int shift_cross, int after_ifm = 0,
                                      int after_started = 0);
      cor_queue.push_back(word_item(measurement(0, reference & LINE_MASK), 1'b0, after_started, 0, after_ifm));
      cor_queue.push_back(word_item(measurement(1, shift_in), 1'b0, after_started, 0, after_ifm));
      cor_queue.push_back(word_item(measurement(2, shift_cross), 1'b1, after_started, 0, after_ifm));
    endfunction

    function automatic logic [63:0] pixel_group(int line, int group, int style);
      logic [63:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        int x;
        int value;
        x = 4 * group + lane;
        case (style)
          1: value = (x * 61 + line * 397) % 65536;
          2: value = 1000 * (line % 60);
          3: value = (x * 64 + ((line * 7) % 16) * 2048 + $urandom_range(255)) % 65536;
          default: value = $urandom_range(65535);
        endcase
        data[16 * lane +: 16] = 16'(value);
      end
      return data;
    endfunction

    // Queue one input line and return its number
    function automatic int queue_line(int groups, bit eos, int period = 0, int style = 0, bit swath_start = 1'b0,
                                      bit mark_last = 1'b1);
      int n;
      n = next_line;
      for (int g = 0; g < groups; g++) begin
        pixel_item_t item;
        item.data = pixel_group(n, g, style);
        item.eol = (g == groups - 1) && (mark_last || eos);
        item.eos = (g == groups - 1) && eos;
        item.line_start = (g == 0);
        item.swath_start = (g == 0) && swath_start;
        item.period = period;
        item.line = n;
        pixel_queue.push_back(item);
      end
      next_line++;
      return n;
    endfunction

    function automatic int random_between(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function automatic swath_plan_t plan(int lines, int groups);
      swath_plan_t p;
      p.lines = lines;
      p.groups = groups;
      p.period = 0;
      p.style = 0;
      p.cor_per_line = 1;
      p.cor_back = 3;
      p.hold_first_messages = 0;
      p.late_last = 0;
      p.late_gate = 0;
      p.z0 = 32'h0000_4000;
      p.z0_step = 0;
      p.z0_spread = 32'h0000_4000;
      p.z1 = 32'h0000_8000;
      p.z1_step = 0;
      p.z1_spread = 32'h0001_8000;
      p.z2 = 0;
      p.z2_step = 0;
      p.z2_spread = 32'h0000_6000;
      return p;
    endfunction

    function automatic int queue_swath(swath_plan_t p);
      int first;
      first = next_line;
      for (int k = 0; k < p.lines; k++) begin
        int n;
        int gate_started;
        int gate_completed;
        n = queue_line(p.groups, k == p.lines - 1, p.period, p.style, k == 0);

        // The first messages may wait until the swath's first two lines are in
        gate_started = n + 1;
        gate_completed = 0;
        if (p.hold_first_messages != 0 && k < 2) begin
          gate_completed = first + ((p.lines < 2) ? p.lines : 2);
        end
        if (p.late_last > 0 && k >= p.lines - p.late_last) begin
          gate_started = p.late_gate;
        end
        queue_ifm(p.z0 + k * p.z0_step + random_between(-p.z0_spread, p.z0_spread),
                  p.z1 + k * p.z1_step + random_between(-p.z1_spread, p.z1_spread),
                  p.z2 + k * p.z2_step + random_between(-p.z2_spread, p.z2_spread), gate_started, gate_completed);
        for (int c = 0; c < p.cor_per_line; c++) begin
          queue_cor(n - p.cor_back, random_between(-32'h2000, 32'h2000), random_between(-32'h4000, 32'h4000),
                    n + 1, n + 1);
        end
      end
      return first;
    endfunction

    // Wait until every queued line has come out
    task automatic wait_drained(int limit_cycles, string what);
      longint start;
      start = cycle;
      while (pixel_queue.size() > 0 || ifm_queue.size() > 0 || in_line_open
             || out_lines_done < models[0].in_lines || vif.pix_out_valid) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: no progress after %0d cycles (%0d lines started, %0d complete, %0d out, %0d records in the model, %0d pixel and %0d interferometer words queued, pix_in_ready %0b)",
                         what, limit_cycles, lines_started, lines_completed, out_lines_done, models[0].rec_lines,
                         pixel_queue.size(), ifm_queue.size(), vif.pix_in_ready));
          finish_run();
        end
      end
      repeat (20) @(posedge vif.core_clk);
      $display("[%0t] %s: %0d lines in, %0d lines out, cycle %0d", $realtime, what, lines_started, out_lines_done,
               cycle);
    endtask

    task automatic wait_lines_started(int count, int limit_cycles, string what);
      longint start;
      start = cycle;
      while (lines_started < count) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: only %0d of %0d input lines started after %0d cycles", what, lines_started, count,
                         limit_cycles));
          finish_run();
        end
      end
    endtask

    task automatic wait_lines_completed(int count, int limit_cycles, string what);
      longint start;
      start = cycle;
      while (lines_completed < count) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: only %0d of %0d input lines complete after %0d cycles", what, lines_completed, count,
                         limit_cycles));
          finish_run();
        end
      end
    endtask

    // Status and counts against the model
    task automatic check_status(string what);
      logic [31:0] value;
      logic [31:0] status;
      wtrs_model model;
      read_status(what, status);
      model = models[0];
      if ((status & ~32'h2) !== (model.status_word(1'b1) & ~32'h2)) begin
        fail($sformatf("%s: STATUS %08h, expected %08h", what, status, model.status_word(1'b1)));
      end
      ahb_read(REG_IN_LINE, value);
      if (value != model.in_lines) begin
        fail($sformatf("%s: IN_LINE %0d, expected %0d", what, value, model.in_lines));
      end
      ahb_read(REG_OUT_LINE, value);
      if (value != model.out_lines) begin
        fail($sformatf("%s: OUT_LINE %0d, expected %0d", what, value, model.out_lines));
      end
      ahb_read(REG_REC_LINE, value);
      if (value != model.rec_lines) begin
        fail($sformatf("%s: REC_LINE %0d, expected %0d", what, value, model.rec_lines));
      end
      read_flag_line(what, status, value);
      model = models[0];
      $display("[%0t] %s: status %02h, FLAG_LINE %08h, %0d lines in, %0d out, %0d records, %0d window and %0d shift lines, %0d correlation messages applied, %0d discarded",
               $realtime, what, status[4:0], value, model.in_lines, model.out_lines, model.rec_lines,
               model.window_lines, model.shift_lines, model.cor_applied, model.cor_discarded);
    endtask

    // Cycles between which output line m can have set WINDOW, NEVER for a cycle still to come
    function automatic longint flag_cycle(wtrs_model model, int m, bit latest);
      int group;
      if (m >= out_line_first_group.size()) begin
        return NEVER;
      end
      group = out_line_first_group[m] + model.lines[m].groups - 1 - (latest ? 0 : FLAG_LEAD);
      if (group < 0) begin
        return 0;
      end
      return (group < out_group_cycle.size()) ? out_group_cycle[group] : NEVER;
    endfunction

    // Flagged lines of a read served between two cycles: those before index low came before it,
    // those from index high on came after it, and the ones between may fall on either side
    function automatic void flag_split(wtrs_model model, longint first_cycle, longint last_cycle, output int low,
                                       output int high);
      low = model.window_since;
      while (low < model.window_history.size() && flag_cycle(model, model.window_history[low], 1'b1) < first_cycle) begin
        low++;
      end
      high = low;
      while (high < model.window_history.size()
             && flag_cycle(model, model.window_history[high], 1'b0) <= last_cycle) begin
        high++;
      end
    endfunction

    // STATUS read, whose WINDOW may or may not show a line that ends while the read crosses
    task automatic read_status(string what, output logic [31:0] status);
      longint first_cycle;
      bit agrees[$];
      first_cycle = cycle;
      ahb_read(REG_STATUS, status);
      foreach (models[i]) begin
        int low;
        int high;
        flag_split(models[i], first_cycle, cycle, low, high);
        agrees.push_back(status[1] ? (high > models[i].window_since) : (low == models[i].window_since));
      end
      keep_candidates(agrees, $sformatf("%s: WINDOW %0b, expected %0b", what, status[1], models[0].status_window));
    endtask

    // FLAG_LINE read against the model. A read that returns bit 31 set clears WINDOW, and every
    // place of that clear among the lines that end while the read crosses is kept as a candidate.
    // WINDOW cannot clear between a STATUS read and the FLAG_LINE read after it, so a set WINDOW
    // there must show in bit 31.
    task automatic read_flag_line(string what, logic [31:0] status, output logic [31:0] flag);
      longint first_cycle;
      wtrs_model kept[$];
      string expected;
      first_cycle = cycle;
      ahb_read(REG_FLAG_LINE, flag);
      expected = "";
      foreach (models[i]) begin
        wtrs_model model;
        logic [31:0] reported;
        int since;
        int low;
        int high;
        model = models[i];
        since = model.window_since;
        flag_split(model, first_cycle, cycle, low, high);
        reported = (high > since) ? {1'b1, 7'd0, 24'(model.window_history[since])} : 32'd0;
        if (low == since) begin
          expected = (expected.len() == 0) ? "00000000" : {expected, " or 00000000"};
        end
        if (high > since) begin
          expected = (expected.len() == 0) ? $sformatf("%08h", reported)
                                           : {expected, $sformatf(" or %08h", reported)};
        end
        if (flag === 32'd0 && low == since) begin
          kept.push_back(model);
        end else if (flag[31] === 1'b1 && high > since && flag === reported) begin
          for (int cut = (low > since) ? low : since + 1; cut <= high; cut++) begin
            wtrs_model copy;
            copy = (cut == high) ? model : model.clone();
            copy.flag_read(cut);
            kept.push_back(copy);
          end
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: FLAG_LINE %08h, expected %s (WINDOW %0b, line %0d)", what, flag, expected,
                       models[0].status_window, models[0].flag_line));
      end else begin
        models = kept;
      end
      if (status[1] === 1'b1 && flag[31] !== 1'b1) begin
        fail($sformatf("%s: STATUS read WINDOW set, then FLAG_LINE %08h has bit 31 clear", what, flag));
      end
      if (flag[31]) begin
        flag_reads_set++;
        window_checks++;
        if (models[0].window_last != int'(flag[23:0])) begin
          window_checks_apart++;
        end
      end else begin
        flag_reads_clear++;
      end
    endtask

    // WINDOW and FLAG_LINE alone, also while a swath is in flight
    task automatic check_window(string what);
      logic [31:0] status;
      logic [31:0] flag;
      read_status(what, status);
      read_flag_line(what, status, flag);
      $display("[%0t] %s: WINDOW %0b, FLAG_LINE %08h, last flagged line %0d", $realtime, what, status[1], flag,
               models[0].window_last);
    endtask

    // Read records back over TRAJ and compare with every candidate
    task automatic check_records(int first, int last, string what);
      int compared;
      compared = 0;
      if (last - first > 255) begin
        first = last - 255;
      end
      for (int n = first; n <= last; n++) begin
        logic [127:0] record;
        bit agrees[$];
        string difference;
        int entry;
        entry = n & 255;
        if (traj_doubtful[entry] || !models[0].store_written[entry]) begin
          continue;
        end
        for (int word = 0; word < 4; word++) begin
          ahb_read(13'(REG_TRAJ + 16 * entry + 4 * word), record[32 * word +: 32]);
        end
        difference = "";
        foreach (models[i]) begin
          logic [127:0] expected;
          expected = models[i].store[entry];
          agrees.push_back(record === expected);
          if (record !== expected && difference.len() == 0) begin
            difference = $sformatf("%s: TRAJ entry %0d is %032h, expected %032h (line %0d: x0 %08h x2 %08h x3 %08h flags %01h)",
                                   what, entry, record, expected, expected[119:96], expected[31:0], expected[63:32],
                                   expected[95:64], expected[123:120]);
          end
        end
        keep_candidates(agrees, difference);
        compared++;
      end
      $display("[%0t] %s: %0d records read back", $realtime, what, compared);
    endtask

    // Entries rewritten after a core reset are trusted again
    function automatic void trust_rewritten(int first, int last);
      for (int n = first; n <= last; n++) begin
        traj_doubtful[n & 255] = 1'b0;
      end
    endfunction

    function automatic wtrs_config_t base_config();
      wtrs_config_t configuration;
      configuration = reset_config();
      configuration.r_ifm[0] = 32'h0000_2000;
      configuration.r_ifm[1] = 32'h0000_4000;
      configuration.r_ifm[2] = 32'h0000_2000;
      configuration.r_cor[0] = 32'h0000_3000;
      configuration.r_cor[1] = 32'h0000_3000;
      configuration.x_init[0] = 32'h0000_4000;
      configuration.x_init[2] = 32'h0000_8000;
      configuration.p_init[0] = 32'h0000_8000;
      configuration.p_init[1] = 32'h0000_1000;
      configuration.p_init[2] = 32'h0000_8000;
      configuration.p_init[3] = 32'h0000_4000;
      return configuration;
    endfunction

    // Steady output line period, from the third line to the fifth before the last
    function automatic int steady_line_cycles(int lines);
      longint total;
      int count;
      int longest;
      total = 0;
      count = 0;
      longest = 0;
      for (int m = 2; m + 5 < lines && m + 1 < out_line_start.size(); m++) begin
        int span;
        span = int'(out_line_start[m + 1] - out_line_start[m]);
        total += span;
        count++;
        if (span > longest) begin
          longest = span;
        end
      end
      if (count == 0) begin
        return 0;
      end
      $display("output line period over %0d lines: mean %0d, longest %0d cycles", count, int'(total / count), longest);
      return int'((total + count / 2) / count);
    endfunction

    // Power markers for the activity window
    function automatic void mark_power(string edge_name);
      $display("FIGURE power_%s_ns %0d", edge_name, longint'($realtime));
    endfunction

    // Full-rate lines with the sink always ready
    task automatic run_load(int groups, int lines);
      swath_plan_t p;
      int figure;
      bring_up(base_config());
      check_input_stalls = 1'b1;
      p = plan(lines, groups);
      p.period = 320;
      p.style = 3;
      p.cor_back = 4;

      // Sweep the measured in-scan offset from -1 to +2.4 lines and the cross-scan offset from -1.5 to +2.7
      // pixels, which the filter follows with a lag. A yaw of about one line moves the phase every eight groups.
      p.z0 = -32'h0001_0000;
      p.z0_step = 32'h0000_2000;
      p.z0_spread = 32'h0000_1000;
      p.z1 = -32'h0001_8000;
      p.z1_step = 32'h0000_2800;
      p.z1_spread = 32'h0000_4000;
      p.z2 = 32'h0001_0000;
      p.z2_step = -32'h0000_1000;
      p.z2_spread = 32'h0000_2000;
      void'(queue_swath(p));
      $display("[%0t] %0d lines of %0d groups queued at one line every 320 cycles", $realtime, lines, groups);
      while (out_line_time.size() < 3) begin
        @(posedge vif.core_clk);
        if (cycle > 20000) begin
          fail("no output lines from the workload");
          finish_run();
        end
      end
      mark_power("start");
      while (out_line_time.size() < lines - 4) begin
        @(posedge vif.core_clk);
      end
      mark_power("end");
      wait_drained(lines * 400 + 5000, "load");
      check_input_stalls = 1'b0;
      figure = steady_line_cycles(lines);
      $display("FIGURE line_cycles %0d", figure);
      if (figure == 0) begin
        fail("no steady output lines to measure");
      end
      if (bubbles > 0 || input_stalls > 0) begin
        fail($sformatf("%0d bubbles inside output lines, %0d input stalls inside input lines", bubbles, input_stalls));
      end
      check_status("load");
      check_records(0, lines - 1, "load");
      require_in_scan_spread(groups);
    endtask

    // In-scan positions on both sides of the line, fractional, and cross-scan phases of both signs
    function automatic void require_in_scan_spread(int groups);
      wtrs_model model;
      model = models[0];
      require_case(model.groups_at(-1), groups, "in-scan integer part -1");
      require_case(model.groups_at(0), groups, "in-scan integer part 0");
      require_case(model.groups_at(1), groups, "in-scan integer part 1");
      require_case(model.in_scan_phased, groups, "in-scan groups with a non-zero phase");
      require_case(model.phase_moves, groups / 8, "in-scan phase steps along a line");
      require_case(model.rows_above, groups, "in-scan taps on rows above the output line");
      require_case(model.rows_below, groups, "in-scan taps on rows below the output line");
      require_case(model.cross_phased[0], 2, "positive cross-scan offsets with a phase");
      require_case(model.cross_phased[1], 2, "negative cross-scan offsets with a phase");
      require_case(model.half_sums[0], 1, "cross-scan sums of exactly half an LSB");
      require_case(model.half_sums[1], 1, "in-scan sums of exactly half an LSB");
    endfunction

    // Started and configured, with nothing in flight
    task automatic run_idle();
      logic [31:0] status;
      longint line_selects;
      longint store_selects;
      bring_up(base_config());
      outputs_forbidden = 1'b1;
      ahb_read(REG_STATUS, status);
      if (status[4:0] !== 5'b00001) begin
        fail($sformatf("STATUS %02h after START, expected running with no flags", status[4:0]));
      end
      mark_power("start");
      line_selects = line_bank_selects;
      store_selects = store_bank_selects;
      for (int step = 0; step < 6; step++) begin
        repeat (1000) @(posedge vif.core_clk);
        $display("[%0t] idle, %0d core cycles", $realtime, cycle);
      end
      mark_power("end");
      check_status("idle");
      if (pixel_offers > 0 || out_groups > 0) begin
        fail("traffic in the idle run");
      end

      // Hold every bank unselected while nothing is in flight
      // Only the white-box bench counts selects, and it sets +bank_watch.
      if ($test$plusargs("bank_watch")) begin
        if (line_bank_selects != line_selects || store_bank_selects != store_selects) begin
          fail($sformatf("banks selected while idle: %0d line-buffer and %0d trajectory-store selects",
                         line_bank_selects - line_selects, store_bank_selects - store_selects));
        end

        // Show that the watch sees a store read, or the count above proves nothing
        store_selects = store_bank_selects;
        ahb_read(REG_TRAJ, status);
        if (store_bank_selects == store_selects) begin
          fail("a TRAJ read selected no trajectory-store bank, so the bank watch is not attached");
        end
        $display("[%0t] idle: no bank selected in 6000 cycles, %0d store selects for one TRAJ read", $realtime,
                 store_bank_selects - store_selects);
      end
    endtask

    // Back-to-back swaths under back-pressure, the first lines of each with their messages held back
    task automatic run_swaths();
      int lengths[6];
      lengths = '{3, 13, 21, 1, 2, 5};
      bring_up(base_config());
      ready_percent = 55;
      ready_burst = 8;
      foreach (lengths[i]) begin
        swath_plan_t p;
        int first;
        int free_lines;
        p = plan(lengths[i], 40);
        p.hold_first_messages = 1;
        p.cor_back = 2;
        p.style = 1;
        first = queue_swath(p);
        free_lines = (lengths[i] < 2) ? lengths[i] : 2;
        $display("[%0t] swath of %0d lines from line %0d, its messages held until %0d lines are in", $realtime,
                 lengths[i], first, free_lines);
        wait_lines_completed(first + free_lines, 10000, "first lines of a swath taken without any record");
      end
      wait_drained(60000, "swaths");
      check_status("swaths");
      check_records(0, next_line - 1, "swaths");
    endtask

    // Core reset in mid-line with both streams in mid-message, then the restart procedure
    task automatic run_core_reset();
      wtrs_config_t configuration;
      swath_plan_t p;
      logic [31:0] value;
      bit error;
      int waits;
      bit read_done;
      bit read_error;
      bit seen;
      bit released;
      realtime seen_at;
      longint start;
      int first;
      int cut_line;
      int window_before;
      configuration = base_config();
      configuration.q[0] = 32'h0000_0200;
      configuration.r_ifm[0] = 32'h0000_1800;
      configuration.x_init[2] = 32'h0001_4000;
      configuration.p_init[0] = 32'h0000_6000;
      bring_up(configuration);

      // Twelve lines; the interferometer stops after word 1 of line 7, the correlation stream after word 0.
      // Line 1 leaves the window, so that FLAG_LINE holds a line number when the reset comes.
      for (int n = 0; n < 12; n++) begin
        void'(queue_line(48, n == 11, 0, 0, n == 0));
        if (n < 7) begin
          queue_ifm((n == 1) ? 32'h0005_0000 : random_between(-32'h4000, 32'h8000),
                    random_between(-32'h10000, 32'h10000), random_between(-32'h4000, 32'h4000), n + 1);
        end
        if (n < 6) begin
          queue_cor(n - 3, 32'h0000_1000, -32'h0000_2000, n + 1, n + 1);
        end
      end
      ifm_queue.push_back(word_item(measurement(0, 32'h0000_2000), 1'b0, 8));
      ifm_queue.push_back(word_item(measurement(1, 32'h0000_4000), 1'b0, 8));
      ifm_queue.push_back(word_item(measurement(2, 32'h0000_1000), 1'b1, 1 << 30));
      cor_queue.push_back(word_item(measurement(0, 4), 1'b0, 7, 0, 7));
      cor_queue.push_back(word_item(measurement(1, 32'h0000_1000), 1'b0, 1 << 30));
      cor_queue.push_back(word_item(measurement(2, 32'h0000_1000), 1'b1, 1 << 30));
      start = cycle;
      while (!(ifm_queue.size() == 1 && cor_queue.size() == 2 && in_line_open && in_groups_in_line >= 8)) begin
        @(posedge vif.core_clk);
        if (cycle - start > 30000) begin
          fail("the streams never reached mid-message with a line in progress");
          finish_run();
        end
      end
      if (!models[0].status_window) begin
        fail("the lines before the core reset did not leave the window in the model");
      end
      #(core_period * 0.4);
      $display("[%0t] reset during line %0d, group %0d, interferometer after word 1, correlation after word 0",
               $realtime, lines_started - 1, in_groups_in_line);
      core_reset_assert();
      drop_unfinished_swath();
      repeat (6) @(posedge vif.core_clk);
      core_reset_release();

      // An access in the first fabric cycle after the reset ends
      @(posedge vif.fabric_clk);
      ahb_access(1'b0, REG_STATUS, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (!error) begin
        fail("STATUS read in the first fabric cycle after the core reset was served before the core could be seen out of reset");
      end

      // A write before START; the first swath must use the registers, not reset values
      write_register(13'(REG_Q0 + 4), 32'h0000_0020);
      start_core();

      // Restart at a swath's first line; the stale words reach the framing first
      p = plan(10, 48);
      p.cor_back = 2;
      void'(queue_swath(p));
      wait_drained(30000, "restart after a core reset in mid-message");
      check_status("restart after a core reset in mid-message");
      trust_rewritten(0, next_line - 1);
      check_records(0, next_line - 1, "restart after a core reset in mid-message");

      // Core reset while a TRAJ read waits for the core
      p = plan(8, 48);
      void'(queue_swath(p));
      wait_lines_started(4, 20000, "second core reset");
      read_done = 1'b0;
      read_error = 1'b0;
      fork
        begin
          logic [31:0] data;
          bit response;
          int cycles;
          ahb_access(1'b0, 13'(REG_TRAJ + 16), 32'd0, data, response, cycles);
          read_error = response;
          read_done = 1'b1;
        end
      join_none
      @(posedge vif.fabric_clk);
      @(posedge vif.fabric_clk);
      #2;
      core_reset_assert();
      drop_unfinished_swath();
      wait (read_done);
      if (!read_error) begin
        fail("TRAJ read waiting across a core reset was not answered with ERROR");
      end
      repeat (4) @(posedge vif.core_clk);
      core_reset_release();
      start_core();
      p = plan(6, 48);
      void'(queue_swath(p));
      wait_drained(30000, "restart after a core reset during a TRAJ read");
      check_status("restart after a core reset during a TRAJ read");
      trust_rewritten(0, next_line - 1);
      check_records(0, next_line - 1, "restart after a core reset during a TRAJ read");

      // Measure an in-scan offset near five lines, which takes every output line out of the window
      p = plan(6, 48);
      p.cor_per_line = 0;
      p.z0 = 32'h0005_0000;
      p.z0_spread = 32'h0000_2000;
      first = queue_swath(p);
      cut_line = first + 1;

      // Cut a flagged line once six of its 48 groups are out. With the sink always ready, the
      // resampler's sixteen credits keep its reads well short of the line's last group.
      start = cycle;
      while (!(out_lines_done == cut_line && out_in_line && out_line_groups >= 6)) begin
        @(posedge vif.core_clk);
        if (cycle - start > 30000) begin
          fail($sformatf("output line %0d of the out-of-window swath never started", cut_line));
          finish_run();
        end
      end
      if (!(models[0].status_window && models[0].window_last == cut_line)) begin
        fail($sformatf("output line %0d does not leave the window in the model", cut_line));
      end
      #(core_period * 0.4);
      $display("[%0t] reset after %0d groups of output line %0d, which leaves the window", $realtime, out_line_groups,
               cut_line);
      core_reset_assert();
      drop_unfinished_swath();
      repeat (6) @(posedge vif.core_clk);
      core_reset_release();
      start_core();

      // Restart inside the window, where no line may carry the cut line's flag
      window_before = models[0].window_lines;
      p = plan(6, 48);
      p.cor_back = 2;
      void'(queue_swath(p));
      wait_drained(30000, "restart after a core reset in an out-of-window line");
      if (models[0].window_lines != window_before) begin
        fail("the swath after the reset left the window in the model");
      end
      check_status("restart after a core reset in an out-of-window line");
      trust_rewritten(0, next_line - 1);
      check_records(0, next_line - 1, "restart after a core reset in an out-of-window line");

      // A release too short for the synchronizer leaves the core in reset, unseen by the fabric domain
      core_reset_assert();
      repeat (8) @(posedge vif.fabric_clk);
      fork
        watch_core_seen(16, seen, seen_at);
        begin
          repeat (2) @(posedge vif.fabric_clk);
          short_core_release(released);
        end
      join
      if (released && seen) begin
        fail("XFER bit 1 rose after a core reset release of two core edges, too short for the synchronizer");
      end

      // A full release is seen, so the watch above can see one
      fork
        watch_core_seen(16, seen, seen_at);
        core_reset_release();
      join
      if (!seen) begin
        fail("XFER bit 1 stayed clear for 16 fabric cycles after the core reset ended");
      end

      release_before_fifth_edge();

      // Core resets as the last flagged line of a swath ends
      for (int lead = -1; lead <= 1; lead++) begin
        reset_meets_flag(lead);
      end

      write_in_core_reset();
      read_meets_core_reset();
    endtask

    // Configuration writes while the core is held in reset after START. The fabric domain sends
    // nothing to a core in reset, so each write must end with a few wait states at most, and the
    // values must reach the core once it is out of reset.
    task automatic write_in_core_reset();
      wtrs_config_t configuration;
      swath_plan_t p;
      logic [31:0] value;
      int polls;
      int first;
      int silent_before;
      bit released;
      start_core();
      configuration = current_config();
      configuration.x_init[0] = 32'h0000_C000;
      configuration.r_ifm[2] = 32'h0000_1400;
      configuration.cor_en = 1'b0;
      core_reset_assert();
      released = 1'b0;
      fork
        begin
          repeat (CORE_RESET_HOLD) @(posedge vif.core_clk);
          core_reset_release();
          released = 1'b1;
        end
      join_none

      // XFER once the fabric domain sees the reset: the core's request for the configuration
      polls = 0;
      do begin
        ahb_read(REG_XFER, value);
        polls++;
      end while (value[1] && polls < 8);
      if (value !== 32'h0000_0001) begin
        fail($sformatf("XFER %08h after %0d reads in a core reset, expected 00000001", value, polls));
      end

      // Writes of X_INIT_0, R_IFM_YAW and CTRL without START
      for (int i = 0; i < 3; i++) begin
        logic [12:0] address;
        logic [31:0] data;
        int waits;
        case (i)
          0: begin
            address = REG_X_INIT0;
            data = configuration.x_init[0];
          end
          1: begin
            address = 13'(REG_R_IFM_IN + 8);
            data = configuration.r_ifm[2];
          end
          default: begin
            address = REG_CTRL;
            data = {29'd0, configuration.gate_force, configuration.cor_en, 1'b0};
          end
        endcase
        write_register_waits(address, data, waits);
        if (waits > RESET_WRITE_WAITS) begin
          while (!vif.ahb_hreadyout) begin
            @(posedge vif.fabric_clk);
            waits++;
          end
          fail($sformatf("write of %08h to %03h in a core reset held %0d cycles, at most %0d wait states expected",
                         data, address, waits, RESET_WRITE_WAITS));
        end
        $display("[%0t] write of %08h to %03h in a core reset: %0d wait states", $realtime, data, address, waits);
      end
      if (released) begin
        fail("the core reset ended before the writes in it were done");
      end else begin
        ahb_read(REG_XFER, value);
        if (value !== 32'h0000_0001) begin
          fail($sformatf("XFER %08h after the writes in a core reset, expected 00000001", value));
        end
      end

      // The values arrive once the core is out of reset, and START follows
      wait (released);
      wait_core_seen();
      settle_config(4);
      start_core();
      silent_before = models[0].cor_silent;
      p = plan(4, 32);
      first = queue_swath(p);
      wait_drained(20000, "swath after writes in a core reset");
      if (models[0].cor_silent - silent_before < 3) begin
        fail("the swath after the writes in a core reset did not consume its correlation messages silently in the model");
      end
      check_status("swath after writes in a core reset");
      trust_rewritten(0, next_line - 1);
      check_records(first, next_line - 1, "swath after writes in a core reset");
    endtask

    // Core reset at every point of a TRAJ read's crossing, which must end with ERROR or with the
    // word, never with another value
    task automatic read_meets_core_reset();
      swath_plan_t p;
      logic [31:0] expected;
      logic [12:0] address;
      int first;
      int refused;
      int answered;
      core_reset_assert();
      repeat (6) @(posedge vif.core_clk);
      core_reset_release();
      start_core();
      p = plan(8, 16);
      p.cor_per_line = 0;
      first = queue_swath(p);
      wait_drained(20000, "swath for the reads across a core reset");
      address = 13'(REG_TRAJ + 16 * (first + 2) + 12);
      expected = models[0].store[(first + 2) & 255][127:96];
      refused = 0;
      answered = 0;
      for (int delay = 0; delay <= READ_RESET_SWEEP; delay += 2) begin
        logic [31:0] data;
        bit error;
        int waits;
        wait_core_seen();
        @(posedge vif.fabric_clk);
        fork
          ahb_access(1'b0, address, 32'd0, data, error, waits, 3'd2, 1'b1);
          begin
            #(delay);
            core_reset_assert();
          end
        join
        if (error) begin
          refused++;
        end else if (data === expected) begin
          answered++;
        end else begin
          fail($sformatf("TRAJ read of %03h with a core reset %0d ns after its address phase ended OKAY with %08h, expected ERROR or %08h",
                         address, delay, data, expected));
        end
        repeat (2) @(posedge vif.core_clk);
        core_reset_release();
      end
      $display("[%0t] TRAJ read of %03h across a core reset, 0 to %0d ns after its address phase: %0d ERROR, %0d with the word",
               $realtime, address, READ_RESET_SWEEP, refused, answered);
      if (refused == 0 || answered == 0) begin
        fail("the core resets did not reach both sides of the TRAJ read's crossing");
      end
    endtask

    // Core reset around the end of the last flagged line of a swath: lead -1 while the line's
    // last group still waits, 0 while it is offered with ready high, and 1 a cycle after it is taken
    task automatic reset_meets_flag(int lead);
      swath_plan_t p;
      logic [31:0] value;
      bit error;
      int waits;
      int first;
      int last;
      longint start;
      string when;
      start_core();

      // The first line stays in the window, and each later one measures five lines further
      p = plan(5, 16);
      p.cor_per_line = 0;
      p.z0 = 32'h0000_4000;
      p.z0_step = 32'h0005_0000;
      p.z0_spread = 32'h0000_1000;
      first = queue_swath(p);
      last = first + 4;

      // Read both once two flagged lines are out, while the swath runs on
      start = cycle;
      while (out_lines_done < first + 3) begin
        @(posedge vif.core_clk);
        if (cycle - start > 20000) begin
          fail($sformatf("output line %0d of the out-of-window swath never ended", first + 2));
          finish_run();
        end
      end
      check_window($sformatf("out-of-window swath from line %0d", first));

      // Look just after each core edge for the group on the port
      start = cycle;
      forever begin
        @(posedge vif.core_clk);
        #(core_period * 0.1);
        if (lead <= 0 && out_lines_done == last && out_in_line && out_line_groups == p.groups - 1 + lead
            && vif.pix_out_valid && vif.pix_out_ready) begin
          break;
        end
        if (lead > 0 && out_lines_done == last + 1 && last_group_cycle == cycle - 1) begin
          break;
        end
        if (cycle - start > 20000) begin
          fail($sformatf("the last group of output line %0d never reached the port", last));
          finish_run();
        end
      end
      if (!(models[0].status_window && models[0].window_last == last)) begin
        fail($sformatf("output line %0d does not leave the window in the model", last));
      end
      case (lead)
        -1: when = $sformatf("a cycle before the last group of flagged output line %0d is taken", last);
        0: when = $sformatf("while the last group of flagged output line %0d is offered with ready high", last);
        default: when = $sformatf("a cycle after the last group of flagged output line %0d was taken", last);
      endcase
      $display("[%0t] core reset %s", $realtime, when);
      core_reset_assert();
      drop_unfinished_swath();
      repeat (6) @(posedge vif.core_clk);
      core_reset_release();

      // FLAG_LINE first, before the fabric domain can see the core out of reset
      @(posedge vif.fabric_clk);
      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (!error) begin
        fail($sformatf("FLAG_LINE read in the first fabric cycle after the core reset gave OKAY %0d", value));
      end
      wait_core_seen();
      read_flag_line($sformatf("core reset at the end of flagged line %0d", last), 32'd0, value);
      ahb_read(REG_STATUS, value);
      if (value[4:0] !== models[0].status_word(1'b0)) begin
        fail($sformatf("STATUS %02h after a core reset at the end of flagged line %0d, expected %02h", value[4:0],
                       last, models[0].status_word(1'b0)));
      end
      $display("[%0t] FLAG_LINE as the first access after the core reset: ERROR, and once the core is seen, %08h with STATUS %02h",
               $realtime, models[0].flag_line_word(), models[0].status_word(1'b0));
    endtask

    // Fabric reset cuts a configuration transfer while a swath starts
    task automatic cut_transfer(real delay);
      wtrs_config_t previous;
      wtrs_config_t next;
      swath_plan_t p;
      int first;
      int count;
      wait_drained(20000, "before a cut transfer");
      previous = base_config();
      previous.q = '{32'h180, 32'h18, 32'h180, 32'h180};
      previous.r_ifm = '{32'h2800, 32'h3800, 32'h1800};
      previous.r_cor = '{32'h2400, 32'h2400};
      previous.x_init = '{32'h1000, 32'h100, 32'h6000, 32'h800};
      previous.p_init = '{32'h9000, 32'h1800, 32'h7000, 32'h3000};
      write_config(previous);
      settle_config();
      next = previous;
      next.x_init[0] = previous.x_init[0] + 32'h0001_0000;
      hold_swath_starts = 1'b1;
      p = plan(2, 8);
      p.cor_per_line = 0;
      first = queue_swath(p);
      write_register(REG_X_INIT0, next.x_init[0]);
      #(delay);
      fabric_reset_assert();

      // The core holds either whole configuration, never a mixture or the reset values
      count = models.size();
      for (int i = 0; i < count; i++) begin
        wtrs_model candidate;
        models[i].set_config(previous);
        candidate = models[i].clone();
        candidate.set_config(next);
        models.push_back(candidate);
      end
      allow_swath_in_transfer = 1'b1;
      hold_swath_starts = 1'b0;
      wait_lines_started(first + 1, 4000, "swath start while the fabric domain is in reset");
      allow_swath_in_transfer = 1'b0;
      repeat (20) @(posedge vif.fabric_clk);
      fabric_reset_release();
      settle_config(40);
      wait_core_seen();
      wait_drained(20000, "swath during a cut transfer");
      check_records(first, first + 1, "swath during a cut transfer");
      if (models.size() > 1) begin
        fail("the swath during the cut transfer does not tell the two configurations apart");
        while (models.size() > 1) begin
          void'(models.pop_back());
        end
      end
      $display("[%0t] fabric reset %0.0f ns after the write: the swath ran with the %s configuration", $realtime,
               delay, (models[0].swaths[first].configuration.x_init[0] == next.x_init[0]) ? "new" : "previous");
    endtask

    // Flagged lines, then a fabric reset with FLAG_LINE as the first access after it. The
    // transfer that follows carries no START, so WINDOW and FLAG_LINE keep their values.
    task automatic fabric_reset_keeps_flag();
      wtrs_config_t configuration;
      swath_plan_t p;
      logic [31:0] value;
      bit error;
      int waits;
      int first;
      configuration = current_config();
      configuration.x_init[0] = 32'h0005_0000;
      write_config(configuration);
      settle_config();
      p = plan(4, 16);
      p.cor_per_line = 0;
      p.z0 = 32'h0005_0000;
      p.z0_spread = 32'h0000_2000;
      first = queue_swath(p);
      wait_drained(20000, "out-of-window swath");
      check_status("out-of-window swath");
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (3) @(posedge vif.fabric_clk);
      fabric_reset_release();
      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (!error) begin
        fail($sformatf("FLAG_LINE read in the first cycle after the fabric reset gave OKAY %0d", value));
      end
      $display("[%0t] FLAG_LINE read in the first cycle after the fabric reset: %s", $realtime,
               error ? "ERROR" : "OKAY");
      settle_config(40);
      wait_core_seen();
      check_status("out-of-window swath after a fabric reset");
    endtask

    // Fabric reset alone, in mid-traffic and with an access in the first cycle after it
    task automatic run_fabric_reset();
      wtrs_config_t configuration;
      swath_plan_t p;
      logic [31:0] value;
      bit error;
      int waits;
      int first;
      real cuts[5];
      configuration = base_config();
      configuration.r_ifm[1] = 32'h0000_3000;
      configuration.x_init[0] = 32'h0000_2000;
      bring_up(configuration);
      ready_percent = 80;

      // Fabric reset in mid-swath, then a write in the first cycle
      p = plan(16, 32);
      void'(queue_swath(p));
      wait_lines_started(5, 20000, "first fabric reset");
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (3) @(posedge vif.fabric_clk);
      fabric_reset_release();
      ahb_access(1'b1, 13'(REG_X_INIT0 + 8), 32'h0001_8000, value, error, waits, 3'd2, 1'b1);
      if (error) begin
        fail("write in the first cycle after the fabric reset got ERROR");
      end
      fabric_config.x_init[2] = 32'h0001_8000;
      $display("[%0t] write in the first cycle after the fabric reset: OKAY after %0d wait states", $realtime, waits);
      ahb_read(13'(REG_X_INIT0 + 8), value);
      if (value !== 32'h0001_8000) begin
        fail($sformatf("X_INIT_2 reads %08h after the write in the first cycle, expected 00018000", value));
      end
      ahb_read(REG_CTRL, value);
      if (value !== 32'h0000_0002) begin
        fail($sformatf("CTRL reads %08h after the fabric reset, expected 00000002", value));
      end
      ahb_read(13'(REG_R_IFM_IN + 4), value);
      if (value !== 32'h0000_1000) begin
        fail($sformatf("R_IFM_CROSS reads %08h after the fabric reset, expected 00001000", value));
      end
      settle_config(40);
      wait_core_seen();

      // The next swath takes the reset values with the new X_INIT_2
      p = plan(8, 32);
      first = queue_swath(p);
      wait_lines_started(first + 3, 20000, "second fabric reset");

      // Fabric reset with a read in the first cycle
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (2) @(posedge vif.fabric_clk);
      fabric_reset_release();
      ahb_access(1'b0, REG_CTRL, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (error || value !== 32'h0000_0002 || waits != 0) begin
        fail($sformatf("read in the first cycle after the fabric reset: %s, %08h, %0d wait states",
                       error ? "ERROR" : "OKAY", value, waits));
      end
      settle_config(40);
      wait_core_seen();
      p = plan(6, 32);
      void'(queue_swath(p));
      wait_drained(30000, "swaths across fabric resets");
      check_status("swaths across fabric resets");
      check_records(0, next_line - 1, "swaths across fabric resets");

      // Fabric resets that cut a transfer at several points
      cuts = '{6.0, 14.0, 30.0, 55.0, 90.0};
      foreach (cuts[i]) begin
        cut_transfer(cuts[i]);
      end
      check_status("cut transfers");
      fabric_reset_keeps_flag();
    endtask

    // Configuration takes effect at the next swath only
    task automatic run_config();
      wtrs_config_t first_config;
      wtrs_config_t second_config;
      wtrs_config_t third_config;
      swath_plan_t p;
      int first;
      int second;
      int third;
      int fourth;
      first_config = base_config();
      bring_up(first_config);
      ready_percent = 85;

      // A write in mid-swath waits for the next swath
      p = plan(8, 32);
      first = queue_swath(p);
      wait_lines_started(first + 2, 20000, "write in mid-swath");
      second_config = first_config;
      second_config.q[0] = 32'h0000_0400;
      second_config.r_ifm[0] = 32'h0000_0800;
      second_config.r_cor[0] = 32'h0000_6000;
      second_config.x_init[0] = 32'hFFFF_C000;
      second_config.x_init[2] = 32'hFFFF_0000;
      second_config.p_init[0] = 32'h0001_8000;
      write_config(second_config);
      settle_config();
      $display("[%0t] new configuration written during line %0d of a swath from line %0d", $realtime,
               lines_started - 1, first);

      // The next swath's last two messages come only after the swath after it has started
      p = plan(6, 32);
      p.late_last = 2;
      p.late_gate = next_line + 6 + 2;
      second = queue_swath(p);
      wait_lines_started(second + 1, 20000, "second swath");
      third_config = second_config;
      third_config.q[0] = 32'h0000_0080;
      third_config.r_ifm[0] = 32'h0000_3000;
      third_config.r_ifm[2] = 32'h0000_0800;
      third_config.x_init[0] = 32'h0000_6000;
      write_config(third_config);
      settle_config();
      p = plan(5, 32);
      third = queue_swath(p);
      wait_lines_started(third + 2, 20000, "swath start ahead of the previous swath's last updates");
      if (models[0].has_record(third - 1)) begin
        fail("the last update of the previous swath was not pending at the swath start");
      end
      wait_drained(30000, "configuration at swath starts");

      // A zero noise term gives S = 0 in the first line
      write_register(13'(REG_R_IFM_IN + 8), 32'd0);
      write_register(13'(REG_P_INIT0 + 12), 32'd0);
      settle_config();
      p = plan(3, 16);
      fourth = queue_swath(p);
      wait_lines_started(fourth + 1, 20000, "zero noise term");
      write_register(REG_CTRL, 32'h0000_0006);
      settle_config();
      wait_drained(20000, "zero noise term");
      if (!models[0].records[fourth].divide) begin
        fail("the zero noise term did not give S = 0 in the model");
      end
      check_status("zero noise term");

      // START while running clears the flags; with COR_EN clear every message is consumed silently
      write_register(REG_CTRL, 32'h0000_0005);
      settle_config();
      foreach (models[i]) begin
        models[i].start();
      end
      write_register(13'(REG_R_IFM_IN + 8), third_config.r_ifm[2]);
      write_register(13'(REG_P_INIT0 + 12), third_config.p_init[3]);
      settle_config();
      p = plan(5, 16);
      p.cor_back = 1;
      p.cor_per_line = 2;
      void'(queue_swath(p));
      wait_drained(20000, "COR_EN clear");
      if (models[0].cor_silent == 0) begin
        fail("no correlation message was consumed with COR_EN clear");
      end
      check_status("COR_EN clear");

      // Fabric reset in mid-swath: the swath keeps its copy, the next one takes reset values
      write_config(first_config);
      settle_config();
      p = plan(10, 32);
      first = queue_swath(p);
      wait_lines_started(first + 4, 20000, "fabric reset in mid-swath");
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (3) @(posedge vif.fabric_clk);
      fabric_reset_release();
      settle_config(40);
      wait_core_seen();
      p = plan(4, 32);
      void'(queue_swath(p));
      wait_drained(30000, "fabric reset in mid-swath");
      check_status("configuration");
      check_records(0, next_line - 1, "configuration");
      transfer_among_swaths();
    endtask

    // A write among back-to-back swaths of two one-group lines, with every stream always ready.
    // The transfer must be taken once the swath starts already waiting have started, while the
    // pixel stream still runs.
    task automatic transfer_among_swaths();
      wtrs_config_t next;
      logic [31:0] xfer;
      longint written;
      int first;
      int outputs;
      ready_percent = 100;
      allow_swath_in_transfer = 1'b1;
      first = next_line;
      outputs = out_lines_done;
      for (int s = 0; s < SHORT_SWATHS; s++) begin
        swath_plan_t p;
        p = plan(2, 1);
        p.cor_per_line = 0;
        void'(queue_swath(p));
      end
      wait_lines_out(outputs + 20, 20000, "short swaths ahead of a write");

      // Take each swath start from the write on as a possible start of the new configuration
      next = current_config();
      next.x_init[2] = 32'h0001_8000;
      config_doubt = next;
      config_in_doubt = 1'b1;
      doubt_starts = 0;
      written = cycle;
      write_register(13'(REG_X_INIT0 + 8), next.x_init[2]);
      do begin
        ahb_read(REG_XFER, xfer);
        if (cycle - written > SWATH_TRANSFER_LIMIT) begin
          fail($sformatf("XFER bit 0 still set %0d cycles after a write among short swaths, %0d swath starts later",
                         cycle - written, doubt_starts));
          break;
        end
      end while (xfer[0]);
      if (!xfer[0] && doubt_starts > SWATH_TRANSFER_STARTS) begin
        fail($sformatf("a write among short swaths was taken after %0d swath starts, at most %0d expected",
                       doubt_starts, SWATH_TRANSFER_STARTS));
      end
      if (!xfer[0] && pixel_queue.size() == 0) begin
        fail("the pixel stream ran dry before the transfer was taken, so no swath start met it");
      end
      $display("[%0t] write among short swaths taken after %0d cycles and %0d swath starts, %0d groups still queued",
               $realtime, cycle - written, doubt_starts, pixel_queue.size());
      config_in_doubt = 1'b0;
      model_config(next);
      transfer_pending = 1'b0;
      allow_swath_in_transfer = 1'b0;
      wait_drained(SHORT_SWATHS * 1000, "short swaths across a write");
      check_status("short swaths across a write");
      check_records(first, next_line - 1, "short swaths across a write");
    endtask

    // Cross-scan offset at the limits, one swath of three lines
    task automatic shift_limit(int offset, bit limited);
      wtrs_config_t configuration;
      int first;
      write_register(REG_CTRL, 32'h0000_0003);
      settle_config();
      foreach (models[i]) begin
        models[i].start();
      end
      configuration = current_config();
      configuration.x_init[2] = offset;
      write_config(configuration);
      settle_config();
      first = next_line;
      for (int n = 0; n < 3; n++) begin
        void'(queue_line(24, n == 2, 0, 1, n == 0));
        queue_ifm(0, offset, 0, first + n + 1);
      end
      wait_drained(20000, $sformatf("cross-scan offset %08h", offset));
      if (models[0].status_shift != limited) begin
        fail($sformatf("cross-scan offset %08h: the model %s it", offset, limited ? "did not limit" : "limited"));
      end
      check_status($sformatf("cross-scan offset %08h", offset));
    endtask

    // In-scan positions outside the window and cross-scan offsets beyond 32 pixels
    task automatic run_window();
      wtrs_config_t configuration;
      int z0[14];
      int z1[14];
      int z2[14];
      int first;
      z0 = '{0, 32'h8000, 32'h2B333, 32'h33333, 32'h4E666, -32'h39999, -32'h50000, 32'h14000, 0, 32'h78000,
             -32'h78000, 32'h4CCC, 32'h20000, -32'h10000};
      z1 = '{0, 32'h1FE66, 32'h210000, 32'h2D0000, -32'h280000, -32'h1F8000, 32'h58000, 32'h4000, -32'hC0000,
             32'h140000, 32'h230000, -32'h230000, 32'h20000, 0};
      z2 = '{0, 32'h30000, -32'h40000, 32'h60000, 0, 32'h20000, -32'h20000, 32'h80000, -32'h80000, 32'h10000, 0,
             0, 32'h40000, -32'h40000};
      configuration = base_config();
      configuration.r_ifm = '{32'h100, 32'h100, 32'h100};
      configuration.p_init = '{32'h10000, 32'h1000, 32'h10000, 32'h10000};
      configuration.x_init = '{0, 0, 0, 0};
      bring_up(configuration);
      ready_percent = 70;
      for (int n = 0; n < 14; n++) begin
        void'(queue_line(40, n == 13, 0, 1, n == 0));
        queue_ifm(z0[n], z1[n], z2[n], n + 1);
      end
      wait_drained(30000, "out-of-window trajectory");
      if (models[0].window_lines == 0 || models[0].shift_lines == 0) begin
        fail("the trajectory did not leave the window or the shift range in the model");
      end
      check_status("out-of-window trajectory");

      // Rows clamped to the swath at both ends
      foreach (z0[i]) begin
        z0[i] = (i % 2 == 0) ? -32'h28000 : 32'h28000;
      end
      for (int s = 0; s < 2; s++) begin
        configuration = current_config();
        configuration.x_init[0] = z0[s];
        write_config(configuration);
        settle_config();
        first = next_line;
        for (int n = 0; n < 4; n++) begin
          void'(queue_line(16, n == 3, 0, 2, n == 0));
          queue_ifm(z0[s], 0, 0, first + n + 1);
        end
        wait_drained(20000, "rows clamped to the swath");
      end
      check_status("rows clamped to the swath");

      // Fractional positions at both ends of a swath, with yaw moving the phase along full lines
      for (int s = 0; s < 2; s++) begin
        int sign;
        int high_before;
        int low_before;
        int phase_before;
        sign = (s == 0) ? 1 : -1;
        high_before = models[0].swath_clamps_high;
        low_before = models[0].swath_clamps_low;
        phase_before = models[0].phase_moves;
        configuration = current_config();
        configuration.x_init[0] = sign * 32'h0001_4000;
        configuration.x_init[2] = sign * 32'h0000_6000;
        configuration.x_init[3] = sign * 32'h0001_8000;
        write_config(configuration);
        settle_config();
        first = next_line;
        for (int n = 0; n < 5; n++) begin
          void'(queue_line(MAX_GROUPS, n == 4, 0, 3, n == 0));
          queue_ifm(sign * (32'h0001_4000 + n * 32'h0000_0C00), sign * 32'h0000_6000, sign * 32'h0001_8000,
                    first + n + 1);
        end
        wait_drained(30000, "fractional positions at a swath end");
        if (sign > 0) begin
          require_case(models[0].swath_clamps_high - high_before, MAX_GROUPS,
                       "fractional in-scan positions clamped to the swath's last line");
        end else begin
          require_case(models[0].swath_clamps_low - low_before, MAX_GROUPS,
                       "fractional in-scan positions clamped to the swath's first line");
        end
        require_case(models[0].phase_moves - phase_before, 5 * 16, "in-scan phase steps along the swath's lines");
      end
      require_case(models[0].groups_at(1), MAX_GROUPS, "in-scan integer part 1");
      require_case(models[0].groups_at(-2), MAX_GROUPS, "in-scan integer part -2");
      check_status("fractional positions at the swath ends");
      check_records(0, next_line - 1, "out-of-window trajectory");

      // Offsets of exactly 32 pixels pass, one LSB more is limited
      shift_limit(32'h0020_0000, 1'b0);
      shift_limit(32'hFFE0_0000, 1'b0);
      shift_limit(32'h0020_0001, 1'b1);
      shift_limit(32'hFFDF_FFFF, 1'b1);
      start_meets_flag();
      read_meets_start();
    endtask

    // FLAG_LINE read and then START as the first flagged line of a swath ends, with the read
    // swept across the line's end. The line must be reported by that read or by the one after
    // the swath, and START must not lose it.
    task automatic read_meets_start();
      wtrs_config_t configuration;
      swath_plan_t p;
      logic [31:0] unused;
      int reported_early;
      int reported_late;
      ready_percent = 100;

      // Two full lines inside the window
      configuration = current_config();
      configuration.x_init = '{0, 0, 0, 0};
      write_config(configuration);
      settle_config();
      p = plan(2, MAX_GROUPS);
      p.cor_per_line = 0;
      p.z0 = 0;
      p.z0_spread = 32'h0000_1000;
      void'(queue_swath(p));

      // Swaths of three full lines about 4.5 lines out of the window
      configuration.x_init[0] = 32'h0004_8000;
      write_config(configuration);
      settle_config();
      reported_early = 0;
      reported_late = 0;
      for (int left = READ_START_LEFT; left > 0; left -= 4) begin
        logic [31:0] earlier;
        logic [31:0] later;
        longint start;
        int first;
        string what;

        // Start each swath with WINDOW clear, whether START or a FLAG_LINE read clears it
        clear_flags();
        read_flag_line("FLAG_LINE ahead of a flagged swath", 32'd0, unused);
        p = plan(3, MAX_GROUPS);
        p.cor_per_line = 0;
        p.z0 = 32'h0004_8000;
        p.z0_spread = 32'h0000_1000;
        first = queue_swath(p);

        // Read FLAG_LINE with some groups of the first flagged line to go, START in the next transfer
        start = cycle;
        while (!(out_lines_done == first && out_in_line && out_line_groups >= MAX_GROUPS - left)) begin
          @(posedge vif.core_clk);
          if (cycle - start > 20000) begin
            fail($sformatf("output line %0d never came near its end", first));
            finish_run();
          end
        end
        what = $sformatf("FLAG_LINE read and START with %0d groups of flagged output line %0d to go", left, first);
        read_flag_line(what, 32'd0, earlier);
        write_register(REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1});
        settle_config();
        foreach (models[i]) begin
          models[i].start();
        end
        wait_drained(20000, what);
        read_flag_line($sformatf("FLAG_LINE after the swath from line %0d", first), 32'd0, later);
        if (earlier === 32'd0 && later === {1'b1, 7'd0, 24'(first)}) begin
          reported_late++;
        end else if (earlier === {1'b1, 7'd0, 24'(first)} && later === {1'b1, 7'd0, 24'(first + 1)}) begin
          reported_early++;
        end else begin
          fail($sformatf("%s: FLAG_LINE read %08h, then %08h after the swath, so line %0d is not reported exactly once",
                         what, earlier, later, first));
        end
        $display("[%0t] %s: FLAG_LINE read %08h, then %08h after the swath", $realtime, what, earlier, later);
      end
      $display("[%0t] FLAG_LINE reads around START: %0d reported the line at once, %0d after the swath", $realtime,
               reported_early, reported_late);
      if (reported_late == 0) begin
        fail("no FLAG_LINE read of the sweep came before its flagged line ended, so START never met a line that was still to be reported");
      end
    endtask

    // START accepted around the end of a flagged line. The sink holds a flagged one-line swath,
    // then lets it go a set number of cycles after a START write, and that number is swept a
    // cycle at a time across the acceptance. START leaves WINDOW and FLAG_LINE, so every line
    // of the sweep must be reported, also one that ends in the cycle of the acceptance.
    task automatic start_meets_flag();
      wtrs_config_t configuration;
      int lost;
      ready_percent = 100;
      configuration = current_config();
      configuration.x_init = '{32'h0005_0000, 0, 0, 0};
      write_config(configuration);
      settle_config();
      lost = 0;
      for (int offset = 0; offset < START_SWEEP; offset++) begin
        logic [31:0] status;
        logic [31:0] flag;
        logic [31:0] unused;
        bit error;
        int waits;
        int line;
        longint start;
        longint write_cycle;
        string what;

        // Hold a flagged one-line swath at the output
        sink_hold = 1'b1;
        line = queue_line(8, 1'b1, 0, 1, 1'b1);
        queue_ifm(32'h0005_0000, 0, 0, line + 1);
        start = cycle;
        while (!(lines_completed == line + 1 && ifm_queue.size() == 0 && vif.pix_out_valid)) begin
          @(posedge vif.core_clk);
          if (cycle - start > 5000) begin
            fail($sformatf("flagged output line %0d never reached the port", line));
            finish_run();
          end
        end
        repeat (40) @(posedge vif.core_clk);

        // Write START at a fabric edge in the first half of a core cycle, so that every step
        // sees the same acceptance delay, and release the sink offset cycles later
        do begin
          @(posedge vif.fabric_clk);
        end while ($realtime - last_core_edge > core_period / 2.0);
        write_cycle = cycle;
        transfer_pending = 1'b1;
        fork
          ahb_access(1'b1, REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1}, unused, error, waits, 3'd2, 1'b1);
          begin
            wait (cycle >= write_cycle + START_RELEASE + offset);
            sink_hold = 1'b0;
          end
        join
        if (error) begin
          fail("START write during a held output line gave ERROR");
        end
        wait_drained(5000, $sformatf("START %0d cycles ahead of the sink's release", START_RELEASE + offset));
        settle_config();
        foreach (models[i]) begin
          models[i].start();
        end

        // The line is reported whichever side of the acceptance it ended on
        what = $sformatf("START around the end of flagged output line %0d", line);
        read_status(what, status);
        if ((status[4:0] & ~5'h2) !== (models[0].status_word(1'b1) & ~5'h2)) begin
          fail($sformatf("%s: STATUS %02h, expected %02h", what, status[4:0], models[0].status_word(1'b1)));
        end
        read_flag_line(what, status, flag);
        if (flag !== {1'b1, 7'd0, 24'(line)}) begin
          lost++;
          fail($sformatf("%s, taken %0d cycles after the START write: FLAG_LINE %08h, the line is not reported",
                         what, last_group_cycle - write_cycle, flag));
        end
        $display("[%0t] START written at cycle %0d, flagged line %0d taken %0d cycles later: STATUS %02h, FLAG_LINE %08h",
                 $realtime, write_cycle, line, last_group_cycle - write_cycle, status[4:0], flag);
      end
      if (lost == 0) begin
        $display("[%0t] START sweep: all %0d flagged lines reported", $realtime, START_SWEEP);
      end
    endtask

    function automatic wtrs_config_t random_config();
      wtrs_config_t configuration;
      configuration = reset_config();
      for (int i = 0; i < 4; i++) begin
        configuration.q[i] = random_between(0, 32'h400);
        configuration.p_init[i] = random_between(32'h800, 32'h20000);
      end
      for (int i = 0; i < 3; i++) begin
        configuration.r_ifm[i] = random_between(32'h80, 32'h8000);
      end
      for (int i = 0; i < 2; i++) begin
        configuration.r_cor[i] = random_between(32'h80, 32'h8000);
      end
      configuration.x_init[0] = random_between(-32'h10000, 32'h10000);
      configuration.x_init[1] = random_between(-32'h800, 32'h800);
      configuration.x_init[2] = random_between(-32'h30000, 32'h30000);
      configuration.x_init[3] = random_between(-32'h8000, 32'h8000);
      configuration.cor_en = $urandom_range(99) < 80;
      configuration.gate_force = $urandom_range(99) < 20;
      return configuration;
    endfunction

    // Stray words between messages, which the framing drops
    function automatic void queue_junk(bit correlation);
      int kind;
      word_item_t junk[$];
      kind = $urandom_range(3);
      case (kind)
        0: junk.push_back(word_item({2'd3, 30'($urandom)}, 1'b0));
        1: junk.push_back(word_item({2'd1, 30'($urandom)}, 1'b0));
        2: junk.push_back(word_item({2'd2, 30'($urandom)}, 1'b0));
        default: begin
          junk.push_back(word_item({2'd0, 30'($urandom)}, 1'b0));
          junk.push_back(word_item({2'd1, 30'($urandom)}, 1'b0));
        end
      endcase
      foreach (junk[i]) begin
        if (correlation) begin
          cor_queue.push_back(junk[i]);
        end else begin
          ifm_queue.push_back(junk[i]);
        end
      end
    endfunction

    // Random swaths, gaps, back-pressure, stray words and configuration changes
    task automatic run_random();
      int choices[9];
      int previous_first;
      choices = '{1, 3, 8, 17, 32, 64, 128, 200, 256};
      bring_up(base_config());
      ready_percent = random_between(35, 100);
      ready_burst = random_between(0, 24);
      pixel_gap_percent = random_between(0, 30);
      word_gap_percent = random_between(0, 40);
      $display("sink ready %0d%% in bursts up to %0d, input gaps %0d%%, word gaps %0d%%", ready_percent, ready_burst,
               pixel_gap_percent, word_gap_percent);
      previous_first = 0;
      for (int s = 0; s < 9; s++) begin
        int lines;
        int groups;
        int first;
        bit mark_last;
        lines = ($urandom_range(9) == 0) ? 1 : (($urandom_range(9) == 0) ? 2 : random_between(3, 10));
        groups = choices[$urandom_range(8)];
        if (groups > 64 && lines > 4) begin
          lines = 4;
        end
        if (s > 0 && $urandom_range(99) < 40) begin
          wait_lines_started(previous_first + 1, 40000, "random swath");
          write_config(random_config());
          settle_config();
        end
        first = next_line;
        previous_first = first;
        $display("[%0t] swath %0d: %0d lines of %0d groups from line %0d", $realtime, s, lines, groups, first);
        for (int k = 0; k < lines; k++) begin
          int n;
          int cor_count;
          mark_last = (groups < MAX_GROUPS) || ($urandom_range(1) == 1);
          n = queue_line(groups, k == lines - 1, 0, $urandom_range(1) * 3, k == 0, mark_last);
          if ($urandom_range(99) < 15) begin
            queue_junk(1'b0);
          end
          queue_ifm(random_between(-32'h1C000, 32'h24000), random_between(-32'h40000, 32'h40000),
                    random_between(-32'h20000, 32'h20000), n + 1 + $urandom_range(1));
          cor_count = ($urandom_range(99) < 30) ? 0 : (($urandom_range(99) < 80) ? 1 : 2);
          for (int c = 0; c < cor_count; c++) begin
            int reference;
            case ($urandom_range(5))
              0: reference = first;
              1: reference = first - 1;
              2: reference = n + 2;
              3: reference = n;
              default: reference = n - random_between(1, 12);
            endcase
            if ($urandom_range(99) < 10) begin
              queue_junk(1'b1);
            end
            queue_cor(reference, random_between(-32'h4000, 32'h4000), random_between(-32'h8000, 32'h8000),
                      n + 1, n + 1);
          end
        end
      end
      foreach (ifm_queue[i]) begin
        if (ifm_queue[i].after_started > next_line) begin
          ifm_queue[i].after_started = next_line;
        end
      end
      wait_drained(150000, "random traffic");
      check_status("random traffic");
      check_records(0, next_line - 1, "random traffic");
    endtask

    // Every fabric register at its reset value, each served without wait states
    task automatic check_reset_values(string what);
      wtrs_config_t reset_values;
      logic [31:0] value;
      bit error;
      int waits;
      reset_values = reset_config();
      ahb_access(1'b0, REG_CTRL, 32'd0, value, error, waits);
      if (error || value !== 32'h0000_0002 || waits != 0) begin
        fail($sformatf("%s: CTRL read %s %08h with %0d wait states, expected 00000002", what,
                       error ? "ERROR" : "OKAY", value, waits));
      end
      for (int i = 0; i < 17; i++) begin
        ahb_access(1'b0, config_offset(i), 32'd0, value, error, waits);
        if (error || value !== config_word(reset_values, i) || waits != 0) begin
          fail($sformatf("%s: register %03h read %s %08h with %0d wait states, expected %08h", what, config_offset(i),
                         error ? "ERROR" : "OKAY", value, waits, config_word(reset_values, i)));
        end
      end
    endtask

    // An IDLE, a BUSY and an unselected transfer, none of which may write
    task automatic quiet_transfers();
      logic [1:0] kinds[3];
      kinds = '{2'b00, 2'b01, 2'b10};
      foreach (kinds[i]) begin
        @(posedge vif.fabric_clk);
        vif.ahb_hsel <= (i < 2);
        vif.ahb_htrans <= kinds[i];
        vif.ahb_haddr <= REG_Q0;
        vif.ahb_hwrite <= 1'b1;
        vif.ahb_hsize <= 3'd2;
        @(posedge vif.fabric_clk);
        vif.ahb_hsel <= 1'b0;
        vif.ahb_htrans <= 2'b00;
        vif.ahb_hwrite <= 1'b0;
        vif.ahb_hwdata <= 32'hFFFF_FFFF;
      end
      @(posedge vif.fabric_clk);
      vif.ahb_hwdata <= 32'd0;
    endtask

    // Register map, access outcomes and wait states
    task automatic run_ahb();
      logic [31:0] value;
      logic [31:0] patterns[4];
      logic [12:0] read_only[9];
      logic [12:0] unmapped[8];
      logic [12:0] core_registers[7];
      bit error;
      int waits;
      realtime released;
      wtrs_config_t configuration;
      swath_plan_t p;
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
      read_only = '{REG_ID, REG_STATUS, REG_IN_LINE, REG_OUT_LINE, REG_REC_LINE, REG_FLAG_LINE, REG_XFER, REG_TRAJ,
                    13'h1FFC};
      unmapped = '{13'h044, 13'h048, 13'h04C, 13'h070, 13'h074, 13'h100, 13'h800, 13'hFFC};
      core_registers = '{REG_STATUS, REG_IN_LINE, REG_OUT_LINE, REG_REC_LINE, REG_FLAG_LINE, REG_TRAJ, 13'h1FF8};
      fabric_config = reset_config();
      models.delete();
      models.push_back(fresh_model());
      repeat (3) @(posedge vif.fabric_clk);

      // A read in the first cycle after the fabric reset, with the core still in reset
      fabric_reset_release();
      ahb_access(1'b0, REG_ID, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (error || value !== ID_VALUE || waits != 0) begin
        fail($sformatf("ID read in the first cycle after the fabric reset: %s %08h, %0d wait states",
                       error ? "ERROR" : "OKAY", value, waits));
      end
      check_reset_values("fabric reset");
      ahb_read(REG_XFER, value);
      if (value[1]) begin
        fail("XFER bit 1 is set while the core is in reset");
      end

      // Core registers and START are refused while the core is in reset
      foreach (core_registers[i]) begin
        ahb_read(core_registers[i], value, 1'b1);
      end
      ahb_write(REG_CTRL, 32'h0000_0003, 1'b1);
      ahb_read(REG_CTRL, value);
      if (value !== 32'h0000_0002) begin
        fail($sformatf("CTRL reads %08h after a refused START, expected 00000002", value));
      end

      // Refused writes, unmapped offsets, sizes and alignment change nothing
      foreach (read_only[i]) begin
        ahb_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
      end
      ahb_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %08h after a refused write", value));
      end
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'h1234_5678, 1'b1);
        ahb_read(unmapped[i], value, 1'b1);
      end
      for (int size = 0; size < 8; size++) begin
        logic [31:0] unused;
        if (size == 2) begin
          continue;
        end
        ahb_access(1'b1, REG_Q0, 32'hDEAD_BEEF, unused, error, waits, 3'(size));
        if (!error) begin
          fail($sformatf("write with HSIZE %0d was not refused", size));
        end
        ahb_access(1'b0, REG_Q0, 32'd0, unused, error, waits, 3'(size));
        if (!error) begin
          fail($sformatf("read with HSIZE %0d was not refused", size));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_write(13'(REG_Q0 + offset), 32'hDEAD_BEEF, 1'b1);
        ahb_read(13'(REG_Q0 + offset), value, 1'b1);
      end
      quiet_transfers();
      check_reset_values("refused and quiet transfers");

      // XFER bit 1 follows the core reset within the synchronizers
      @(posedge vif.core_clk);
      #(core_period * 0.3);
      vif.core_rst_n = 1'b1;
      released = $realtime;
      do begin
        realtime sampled;
        sampled = $realtime;
        ahb_read(REG_XFER, value);
        if (!value[1] && sampled > released + 2.0 * core_period + 4.0 * FABRIC_PERIOD) begin
          fail($sformatf("XFER bit 1 still clear %0.0f ns after the core reset ended", sampled - released));
          break;
        end
      end while (!value[1]);
      $display("[%0t] core seen out of reset %0.0f ns after the release", $realtime, $realtime - released);

      // CTRL without START is a plain write
      write_register(REG_CTRL, 32'h0000_0004);
      ahb_read(REG_CTRL, value);
      if (value !== 32'h0000_0004) begin
        fail($sformatf("CTRL reads %08h, expected 00000004", value));
      end
      write_register(REG_CTRL, 32'h0000_0002);

      // Every bit of every read-write register
      for (int i = 0; i < 17; i++) begin
        foreach (patterns[k]) begin
          write_register(config_offset(i), patterns[k]);
          ahb_access(1'b0, config_offset(i), 32'd0, value, error, waits);
          if (error || value !== patterns[k] || waits != 0) begin
            fail($sformatf("register %03h reads %s %08h with %0d wait states after writing %08h", config_offset(i),
                           error ? "ERROR" : "OKAY", value, waits, patterns[k]));
          end
        end
      end

      // A write during a transfer in flight waits for its acknowledge
      begin
        logic [31:0] unused;
        write_register(REG_Q0, 32'h0000_0111);
        ahb_read(REG_XFER, value);
        if (!value[0]) begin
          fail("XFER bit 0 is clear right after a configuration write");
        end
        transfer_pending = 1'b1;
        ahb_access(1'b1, 13'(REG_Q0 + 4), 32'h0000_0022, unused, error, waits);
        fabric_config.q[1] = 32'h0000_0022;
        if (error || waits == 0) begin
          fail($sformatf("write during a transfer in flight: %s after %0d wait states", error ? "ERROR" : "OKAY",
                         waits));
        end
        $display("[%0t] write during a transfer in flight waited %0d cycles", $realtime, waits);
      end

      // Run with a working configuration, then read the core registers across the domains
      configuration = base_config();
      write_config(configuration);
      start_core();
      ahb_access(1'b0, REG_STATUS, 32'd0, value, error, waits);
      if (error || value[0] !== 1'b1 || waits == 0) begin
        fail($sformatf("STATUS of the running core reads %s %08h with %0d wait states", error ? "ERROR" : "OKAY",
                       value, waits));
      end
      ahb_read(REG_CTRL, value);
      if (value !== 32'h0000_0002) begin
        fail($sformatf("CTRL reads %08h after START, expected 00000002", value));
      end
      p = plan(6, 8);
      void'(queue_swath(p));
      wait_drained(20000, "swath for the read-back");
      check_status("AHB read-back");
      check_records(0, next_line - 1, "AHB read-back");
      foreach (read_only[i]) begin
        ahb_write(read_only[i], 32'h0000_0000, 1'b1);
      end
      check_status("refused writes to the core registers");
    endtask

    // One swath with given measurements, no correlation messages
    task automatic measured_swath(wtrs_config_t configuration, int z0[$], int z1[$], int z2[$], int groups,
                                  string what);
      int first;
      write_config(configuration);
      settle_config();
      first = next_line;
      foreach (z0[n]) begin
        void'(queue_line(groups, n == z0.size() - 1, 0, 0, n == 0));
        queue_ifm(z0[n], z1[n], z2[n], first + n + 1);
      end
      wait_drained(20000, what);
    endtask

    // Rounding and saturation edges reached through the ports
    task automatic run_rounding();
      wtrs_config_t configuration;
      int first;
      configuration = reset_config();
      configuration.r_ifm = '{32'h10000, 32'h30000, 32'h8000};
      bring_up(configuration);
      ready_percent = 90;

      // Half an LSB below zero rounds up: K3 * y = -10922.5 LSB gives x3 = FFFFD556
      first = next_line;
      measured_swath(configuration, '{32'h20000, 32'h14000, 32'h18000}, '{32'h18000, 32'h10000, 32'h8000},
                     '{-32'h4000, 0, 32'h1000}, 16, "half an LSB below zero");
      if (models[0].records[first].x3 !== 32'hFFFF_D556) begin
        fail($sformatf("model gives x3 %08h for the hand-worked line, expected FFFFD556", models[0].records[first].x3));
      end

      // Half an LSB subtracted from P00 in the first line moves x0 of the second
      configuration.p_init = '{32'h8000, 32'h10000, 32'h10000, 32'h10000};
      configuration.r_ifm = '{32'h7002, 32'h10000, 32'h10000};
      first = next_line;
      measured_swath(configuration, '{-32'h100000, 32'h200000, -32'h300000}, '{32'h30000, 32'h30000, 32'h30000},
                     '{0, 0, 0}, 16, "half an LSB subtracted");
      if (models[0].records[first + 1].x0 !== 32'h0015_6933) begin
        fail($sformatf("model gives x0 %08h for the second line, expected 00156933", models[0].records[first + 1].x0));
      end

      // S of one LSB: saturated gain, product and state
      configuration = reset_config();
      configuration.p_init[0] = 32'h7FFF_FFFF;
      configuration.r_ifm[0] = 32'h8000_0002;
      configuration.x_init[1] = 32'h0001_0000;
      measured_swath(configuration, '{32'h20000, 32'h20000, 32'h20000}, '{0, 0, 0}, '{0, 0, 0}, 16,
                     "saturated products");

      // S saturates at the top, and a negative S raises the divide flag
      configuration = reset_config();
      configuration.p_init[2] = 32'h7FFF_0000;
      configuration.r_ifm[1] = 32'h7FFF_0000;
      configuration.p_init[3] = 32'hFFFF_0000;
      configuration.r_ifm[2] = 32'h0000_8000;
      measured_swath(configuration, '{0, 0}, '{32'h50000, -32'h30000}, '{32'h20000, 32'h20000}, 16,
                     "saturated and negative S");

      // S = 0 in the last update of one line only, with the next line's start and message already waiting.
      // P22 stays 0, so the gains are 0 and the divide leaves no trace but the flag.
      configuration = reset_config();
      configuration.q[2] = 0;
      configuration.p_init[2] = 0;
      configuration.r_cor[1] = 0;
      write_config(configuration);
      settle_config();
      first = next_line;
      for (int n = 0; n < 5; n++) begin
        void'(queue_line(16, n == 4, 0, 0, n == 0));
        if (n == 2) begin
          queue_cor(first + 1, 32'h0000_1000, 32'h0000_2000, first + 2, 0);
        end
        queue_ifm(32'h0000_4000 + n * 32'h800, 32'h0000_8000, 32'h0000_1000, first + n + 1, 0, (n >= 2) ? 1 : 0);
      end
      wait_drained(20000, "divide flag in one line");
      for (int n = 0; n < 5; n++) begin
        if (models[0].records[first + n].divide != (n == 2) || models[0].records[first + n].cor_applied != (n == 2)) begin
          fail($sformatf("the model gives line %0d divide flag %0b and correlation applied %0b", first + n,
                         models[0].records[first + n].divide, models[0].records[first + n].cor_applied));
        end
      end

      $display("edges reached: %0d half-LSB additions, %0d half-LSB subtractions, %0d saturated products, %0d saturated sums, %0d divides",
               models[0].filter.half_add, models[0].filter.half_subtract, models[0].filter.saturated_product,
               models[0].filter.saturated_sum, models[0].filter.divides);
      if (models[0].filter.half_add == 0 || models[0].filter.half_subtract == 0
          || models[0].filter.saturated_product == 0 || models[0].filter.saturated_sum == 0
          || models[0].filter.divides == 0) begin
        fail("not every rounding or saturation edge was reached");
      end
      check_status("rounding");
      check_records(0, next_line - 1, "rounding");
    endtask

    // Correlation message that must land in line target, with its reference
    function automatic void planned_cor(int target, int reference);
      queue_cor(reference, random_between(-32'h2000, 32'h2000), random_between(-32'h4000, 32'h4000), target, 0);
    endfunction

    // Correlation validity and timing
    task automatic run_correlation();
      swath_plan_t p;
      int first;
      int lines;
      int cor_sent;
      int targets[$];
      int references[$];
      int short_swath;
      bring_up(base_config());
      ready_percent = 90;

      // A short swath ahead of the long one, without correlation messages that could reach into it
      p = plan(6, 4);
      p.cor_per_line = 0;
      void'(queue_swath(p));
      wait_drained(20000, "swath ahead of the long one");

      // A long swath of one-group lines; each message is sent after the message of the line before its target
      first = next_line;
      lines = 262;
      targets = '{first, first + 1, first + 2, first + 3, first + 4, first + 4, first + 6, first + 6, first + 6,
                  first + 256, first + 257, first + 258, first + 259, first + 260};
      references = '{first - 2, first + 1, first + 3, first, first + 1, first + 2, first + 3, first + 4, first + 5,
                     first, first, first + 2, first + 2, first + 259};
      cor_sent = cor_ends + cor_queue.size() / 3;
      for (int k = 0; k < lines; k++) begin
        int n;
        n = queue_line(1, k == lines - 1, 0, 0, k == 0);
        foreach (targets[i]) begin
          if (targets[i] == n) begin
            planned_cor(n, references[i]);
            cor_sent++;
          end
        end
        queue_ifm(random_between(-32'h2000, 32'h4000), random_between(-32'h8000, 32'h8000),
                  random_between(-32'h2000, 32'h2000), n + 1, 0, cor_sent);
      end
      wait_lines_started(first + 20, 40000, "long swath");
      check_records(first, first + 10, "early lines of the long swath");
      wait_drained(150000, "long swath");
      check_records(first + 250, first + lines - 1, "late lines of the long swath");
      foreach (targets[i]) begin
        wtrs_record_t record;
        bit valid;
        record = models[0].records[targets[i] + ((i == 5 || i == 7) ? 1 : ((i == 8) ? 2 : 0))];
        valid = (i == 3) || (i == 4) || (i == 5) || (i == 6) || (i == 7) || (i == 8) || (i == 9) || (i == 11)
             || (i == 13);
        if (record.cor_applied != valid || record.cor_discarded != !valid) begin
          fail($sformatf("message %0d with reference %0d did not reach its planned line in the model", i,
                         references[i]));
        end
      end

      // A one-line swath whose message comes late: the output waits for the record
      short_swath = next_line;
      void'(queue_line(16, 1'b1, 0, 0, 1'b1));
      ifm_queue.push_back(word_item(measurement(0, 32'h3000), 1'b0, short_swath + 1, short_swath + 1));
      ifm_queue.push_back(word_item(measurement(1, 32'h8000), 1'b0, short_swath + 1, short_swath + 1));
      ifm_queue.push_back(word_item(measurement(2, 32'h1000), 1'b1, short_swath + 1, short_swath + 1));
      foreach (ifm_queue[i]) begin
        ifm_queue[i].not_before = cycle + 1500;
      end
      wait_drained(20000, "one-line swath with a late message");

      // The last two messages of a swath come late: the flush waits for their records
      p = plan(4, 16);
      p.late_last = 2;
      p.late_gate = 1 << 30;
      first = queue_swath(p);
      wait_lines_completed(first + 4, 20000, "swath with late messages");
      repeat (800) @(posedge vif.core_clk);
      if (out_lines_done > first + 2) begin
        fail("output lines of a swath came out before their records could be written");
      end
      foreach (ifm_queue[i]) begin
        ifm_queue[i].after_started = 0;
      end
      wait_drained(20000, "swath with late messages");
      check_status("correlation");
      check_records(next_line - 8, next_line - 1, "correlation");
    endtask

    // Swath whose every line leaves the window
    function automatic int queue_flagged_swath(int lines, int groups);
      swath_plan_t p;
      p = plan(lines, groups);
      p.cor_per_line = 0;
      p.z0 = 32'h0005_0000;
      p.z0_spread = 32'h0000_2000;
      return queue_swath(p);
    endfunction

    // STATUS is read while a flagged swath waits at the output, and FLAG_LINE once its first
    // line is out, as a driver may meet them. WINDOW then reads clear, so bit 31 of FLAG_LINE
    // alone tells that the line was flagged.
    task automatic flag_between_reads(int groups, string what);
      logic [31:0] status;
      logic [31:0] flag;
      longint start;
      int first;
      sink_hold = 1'b1;
      first = queue_flagged_swath(3, groups);

      // Hold the swath's first output line at the port
      start = cycle;
      while (!(lines_completed == first + 3 && ifm_queue.size() == 0 && vif.pix_out_valid)) begin
        @(posedge vif.core_clk);
        if (cycle - start > 10000) begin
          fail($sformatf("%s: output line %0d never reached the port", what, first));
          finish_run();
        end
      end
      repeat (40) @(posedge vif.core_clk);

      // STATUS first, with the line still held
      ahb_read(REG_STATUS, status);
      if (status[4:0] !== models[0].status_word(1'b1) || status[1] !== 1'b0) begin
        fail($sformatf("%s: STATUS %02h with output line %0d held at the port, expected %02h", what, status[4:0],
                       first, models[0].status_word(1'b1)));
      end

      // Let the line out, then FLAG_LINE
      sink_hold = 1'b0;
      start = cycle;
      while (out_lines_done < first + 1) begin
        @(posedge vif.core_clk);
        if (cycle - start > 5000) begin
          fail($sformatf("%s: output line %0d never ended", what, first));
          finish_run();
        end
      end
      repeat (8) @(posedge vif.core_clk);
      if (!(models[0].status_window && models[0].flag_line == first)) begin
        fail($sformatf("%s: output line %0d does not set WINDOW in the model", what, first));
      end
      read_flag_line(what, status, flag);
      if (flag[31] !== 1'b1 || flag[23:0] !== 24'(first)) begin
        fail($sformatf("%s: STATUS read WINDOW clear, then FLAG_LINE %08h, expected bit 31 set above line %0d", what,
                       flag, first));
      end
      $display("[%0t] %s: STATUS %02h read with output line %0d held, then FLAG_LINE %08h", $realtime, what,
               status[4:0], first, flag);
      wait_drained(10000, what);
      check_status(what);
    endtask

    // FLAG_LINE in the first fabric cycle after a reset ends must get ERROR
    task automatic flag_first_access(string what);
      logic [31:0] value;
      bit error;
      int waits;
      ahb_access(1'b0, REG_FLAG_LINE, 32'd0, value, error, waits, 3'd2, 1'b1);
      if (!error) begin
        fail($sformatf("FLAG_LINE read in the first cycle after the %s gave OKAY %08h", what, value));
      end
      $display("[%0t] FLAG_LINE read in the first cycle after the %s: %s", $realtime, what, error ? "ERROR" : "OKAY");
    endtask

    task automatic wait_lines_out(int count, int limit_cycles, string what);
      longint start;
      start = cycle;
      while (out_lines_done < count) begin
        @(posedge vif.core_clk);
        if (cycle - start > limit_cycles) begin
          fail($sformatf("%s: only %0d of %0d output lines out after %0d cycles", what, out_lines_done, count,
                         limit_cycles));
          finish_run();
        end
      end
    endtask

    // Write START to the running core, which clears the sticky flags
    task automatic clear_flags();
      write_register(REG_CTRL, {29'd0, ctrl_gate_force, ctrl_cor_en, 1'b1});
      settle_config();
      foreach (models[i]) begin
        models[i].start();
      end
    endtask

    // FLAG_LINE bit 31 against WINDOW through reads, START and both resets
    task automatic run_flag_line();
      wtrs_config_t flagged;
      wtrs_config_t unflagged;
      logic [31:0] status;
      int first;
      int window_before;
      longint start;
      unflagged = base_config();
      flagged = unflagged;
      flagged.x_init[0] = 32'h0005_0000;
      bring_up(flagged);
      ready_percent = 100;

      // Output line 0, and later a line of a later swath, flagged between the two reads
      flag_between_reads(16, "output line 0 flagged between STATUS and FLAG_LINE");
      clear_flags();
      flag_between_reads(24, "later output line flagged between STATUS and FLAG_LINE");

      // START accepted with WINDOW set, while a swath inside the window runs. A FLAG_LINE read
      // would clear WINDOW, so a flagged line comes first and only STATUS is read before START.
      void'(queue_flagged_swath(1, 16));
      wait_drained(10000, "flagged line ahead of START");
      write_config(unflagged);
      settle_config();
      window_before = models[0].window_lines;
      first = queue_swath(plan(6, 32));
      wait_lines_started(first + 2, 20000, "swath inside the window");
      read_status("WINDOW set before START", status);
      if (status[1] !== 1'b1) begin
        fail($sformatf("STATUS %02h before START, expected WINDOW set by the flagged line", status[4:0]));
      end
      clear_flags();
      if (out_lines_done >= first + 6) begin
        fail("the swath inside the window ended before START was accepted, so START did not meet traffic");
      end
      $display("[%0t] START accepted with %0d of 6 lines of the swath out", $realtime, out_lines_done - first);
      check_window("START accepted with WINDOW set");
      wait_drained(20000, "swath inside the window across START");
      if (models[0].window_lines != window_before) begin
        fail("the swath inside the window left it in the model");
      end
      check_status("START accepted with WINDOW set");

      // Fabric reset alone with WINDOW clear, FLAG_LINE first after it
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (3) @(posedge vif.fabric_clk);
      fabric_reset_release();
      flag_first_access("fabric reset with WINDOW clear");
      settle_config(40);
      wait_core_seen();
      check_window("fabric reset with WINDOW clear");

      // Fabric reset alone in mid-traffic with WINDOW set: the core keeps WINDOW and FLAG_LINE
      write_config(flagged);
      settle_config();
      first = queue_flagged_swath(8, 48);
      wait_lines_out(first + 2, 20000, "flagged swath before a fabric reset");
      check_window("flagged swath before a fabric reset");
      @(posedge vif.fabric_clk);
      #1;
      fabric_reset_assert();
      repeat (3) @(posedge vif.fabric_clk);
      fabric_reset_release();
      flag_first_access("fabric reset with WINDOW set");
      settle_config(40);
      wait_core_seen();
      if (out_lines_done >= first + 8) begin
        fail("the flagged swath ended before the fabric reset was over, so the reset did not meet traffic");
      end
      check_window("flagged swath after a fabric reset");
      wait_drained(20000, "flagged swath across a fabric reset");
      check_status("flagged swath across a fabric reset");

      // Core reset alone in mid-line of a flagged swath, FLAG_LINE first after it
      clear_flags();
      first = queue_flagged_swath(12, 48);
      wait_lines_out(first + 1, 20000, "flagged swath before a core reset");
      check_window("flagged swath before a core reset");
      start = cycle;
      while (!(in_line_open && in_groups_in_line >= 8)) begin
        @(posedge vif.core_clk);
        if (cycle - start > 20000) begin
          fail("the flagged swath never reached the middle of an input line");
          finish_run();
        end
      end
      #(core_period * 0.4);
      $display("[%0t] core reset during input line %0d with %0d output lines out, WINDOW set", $realtime,
               lines_started - 1, out_lines_done);
      core_reset_assert();
      drop_unfinished_swath();
      repeat (6) @(posedge vif.core_clk);
      core_reset_release();
      @(posedge vif.fabric_clk);
      flag_first_access("core reset with WINDOW set");
      wait_core_seen();
      check_window("core reset with WINDOW set");

      // After the restart, output line 0 of the new count is flagged again
      start_core();
      flag_between_reads(16, "output line 0 flagged after a core reset");
      require_case(window_checks, 6, "FLAG_LINE checks with WINDOW set");
      require_case(flag_reads_set, 6, "FLAG_LINE reads with bit 31 set");
    endtask

    // Fabric resets against the handshakes of the configuration transfer and of the core reads
    task automatic run_crossings();
      swath_plan_t p;
      run_rounding();

      // Power up again for the fabric resets
      core_reset_assert();
      bring_up(base_config());
      ready_percent = 100;
      p = plan(4, 16);
      p.cor_per_line = 0;
      void'(queue_swath(p));
      wait_drained(20000, "swath ahead of the fabric resets");
      check_records(0, next_line - 1, "swath ahead of the fabric resets");
      reset_after_write();
      reset_in_read();
    endtask

    function automatic int sweep_plusarg(string name, int default_value);
      int value;
      if (!$value$plusargs({name, "=%d"}, value)) begin
        value = default_value;
      end
      return value;
    endfunction

    // A fabric reset of one fabric edge at a swept time after a write of X_INIT_2. Whatever the
    // reset meets of the write's transfer, the reset values must reach the core, and a swath
    // 2 us after the release must run with them.
    task automatic reset_after_write();
      int first_delay;
      int last_delay;
      int step;
      int failed;
      first_delay = sweep_plusarg("write_reset_from", 0);
      last_delay = sweep_plusarg("write_reset_to", WRITE_RESET_TO);
      step = sweep_plusarg("write_reset_step", 1);
      failed = 0;
      for (int delay = first_delay; delay <= last_delay; delay += step) begin
        logic [31:0] value;
        realtime released;
        int line;
        int errors_before;
        write_register(13'(REG_X_INIT0 + 8), 32'hFFE0_4838);
        #(delay);
        fabric_reset_assert();
        fabric_reset_release();
        released = $realtime;
        ahb_read(13'(REG_X_INIT0 + 8), value);
        if (value !== 32'd0) begin
          fail($sformatf("X_INIT_2 reads %08h after a fabric reset %0d ns after its write, expected 00000000", value,
                         delay));
        end
        settle_config(40);
        wait_core_seen();
        while ($realtime < released + 2000.0) begin
          @(posedge vif.core_clk);
        end

        // A one-line swath, whose first groups clamp to the left edge under a shift of -31.7 pixels
        errors_before = errors;
        line = queue_line(16, 1'b1, 0, 1, 1'b1);
        queue_ifm(32'h0000_4000, 32'h0000_2000, 0, line + 1);
        wait_drained(5000, $sformatf("swath after a fabric reset %0d ns after a write of X_INIT_2", delay));
        if (errors > errors_before) begin
          failed++;
          fail($sformatf("the swath 2 us after a fabric reset %0d ns after a write of FFE04838 to X_INIT_2 did not run with the reset values",
                         delay));
        end
      end
      $display("[%0t] fabric reset %0d to %0d ns after a write of X_INIT_2: %0d swaths without the reset values",
               $realtime, first_delay, last_delay, failed);
    endtask

    // A fabric reset of one fabric edge at a swept time into a TRAJ read, then a read of STATUS
    // as soon as XFER bit 1 allows it. The STATUS read must return STATUS, never the cut read's
    // data, so the fabric domain must not take an answer still in flight for its new request.
    task automatic reset_in_read();
      logic [12:0] address;
      logic [31:0] word;
      int first_delay;
      int last_delay;
      int step;
      int cut_reads;
      int failed;
      address = 13'(REG_TRAJ + 16);
      word = models[0].store[1][31:0];
      first_delay = sweep_plusarg("read_reset_from", 0);
      last_delay = sweep_plusarg("read_reset_to", READ_RESET_TO);
      step = sweep_plusarg("read_reset_step", READ_RESET_STEP);
      cut_reads = 0;
      failed = 0;
      for (int delay = first_delay; delay <= last_delay; delay += step) begin
        logic [31:0] data;
        logic [31:0] xfer;
        logic [31:0] status;
        bit error;
        bit cut;
        int waits;
        int polls;
        wait_core_seen();
        @(posedge vif.fabric_clk);
        cut = 1'b0;
        fork
          ahb_access(1'b0, address, 32'd0, data, error, waits, 3'd2, 1'b1);
          begin
            #(delay);
            cut = ahb_busy;
            fabric_reset_assert();
            fabric_reset_release();
          end
        join
        if (!cut && (error || data !== word)) begin
          fail($sformatf("TRAJ read of %03h ended before the fabric reset with %s %08h, expected %08h", address,
                         error ? "ERROR" : "OKAY", data, word));
        end
        cut_reads += cut;

        // Back-to-back XFER reads until bit 1 is set, then STATUS at once. Every other delay
        // retries STATUS after each ERROR instead, which raises the core read one fabric cycle sooner.
        polls = 0;
        if (((delay - first_delay) / step) % 2 == 0) begin
          do begin
            ahb_access(1'b0, REG_XFER, 32'd0, xfer, error, waits, 3'd2, 1'b1);
            polls++;
          end while (!xfer[1] && polls < 16);
          ahb_access(1'b0, REG_STATUS, 32'd0, status, error, waits, 3'd2, 1'b1);
        end else begin
          do begin
            ahb_access(1'b0, REG_STATUS, 32'd0, status, error, waits, 3'd2, 1'b1);
            polls++;
          end while (error && polls < 16);
        end
        if (error || status !== models[0].status_word(1'b1)) begin
          failed++;
          fail($sformatf("STATUS read as soon as the core was seen out of reset, after a fabric reset %0d ns into a TRAJ read: %s %08h, expected %08h (the TRAJ word is %08h)",
                         delay, error ? "ERROR" : "OKAY", status, models[0].status_word(1'b1), word));
        end
        settle_config(4);
      end
      $display("[%0t] fabric reset %0d to %0d ns into a TRAJ read: %0d reads cut, %0d STATUS reads wrong", $realtime,
               first_delay, last_delay, cut_reads, failed);
      if (cut_reads == 0) begin
        fail("no fabric reset of the sweep met the TRAJ read in its wait states");
      end
    endtask

    function new(virtual wtrs_tb_if bus, real period);
      vif = bus;
      core_period = period;
    endfunction

    // Test selection
    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
      trace_ahb = $test$plusargs("trace_ahb");
      if (!$value$plusargs("error_limit=%d", error_limit)) begin
        error_limit = ERROR_LIMIT;
      end
      trace_lines = $test$plusargs("trace_lines");
      fabric_config = reset_config();
      $display("test %s, seed %0d, core period %0.2f ns", test_name, seed, core_period);
      fork
        core_loop();
        fabric_loop();
        watchdog();
      join_none
      case (test_name)
        "workload": run_load(256, 28);
        "half_width": run_load(128, 28);
        "idle": run_idle();
        "swaths": run_swaths();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "config": run_config();
        "window": run_window();
        "random": run_random();
        "ahb": run_ahb();
        "rounding": run_rounding();
        "correlation": run_correlation();
        "flag_line": run_flag_line();
        "crossings": run_crossings();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      // A swath with two flagged lines must have been read with its first told from its last
      $display("FLAG_LINE checked %0d times with WINDOW set, %0d of them after a later flagged line", window_checks,
               window_checks_apart);
      $display("FLAG_LINE read %0d times with bit 31 set and %0d times with it clear", flag_reads_set,
               flag_reads_clear);
      if (models.size() > 0 && models[0].twice_flagged_swaths > 0) begin
        require_case(window_checks_apart, 1, "FLAG_LINE checks with WINDOW set after a later flagged line");
      end
      finish_run();
    endtask

    // Watchdog over the whole run
    task automatic watchdog();
      longint limit;
      if (!$value$plusargs("limit_cycles=%d", limit)) begin
        limit = 400000;
      end
      wait (cycle >= limit);
      fail($sformatf("watchdog: the run did not finish in %0d core cycles", limit));
      finish_run();
    endtask
  endclass

endpackage
