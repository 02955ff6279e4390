// WAINSCOT-TRS reference model

package wtrs_model_pkg;

  localparam int LINE_MASK = 32'h00FF_FFFF;
  localparam int MAX_GROUPS = 256;
  localparam int ONE = 32'h0001_0000;
  localparam int RECIP_MAX = 32'h00FF_FFFF;
  localparam int SHIFT_LIMIT = 32'h0020_0000;

  // Register offsets
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_CTRL = 13'h004;
  localparam logic [12:0] REG_STATUS = 13'h008;
  localparam logic [12:0] REG_IN_LINE = 13'h00C;
  localparam logic [12:0] REG_OUT_LINE = 13'h010;
  localparam logic [12:0] REG_REC_LINE = 13'h014;
  localparam logic [12:0] REG_FLAG_LINE = 13'h018;
  localparam logic [12:0] REG_XFER = 13'h01C;
  localparam logic [12:0] REG_Q0 = 13'h020;
  localparam logic [12:0] REG_R_IFM_IN = 13'h030;
  localparam logic [12:0] REG_R_COR_IN = 13'h03C;
  localparam logic [12:0] REG_X_INIT0 = 13'h050;
  localparam logic [12:0] REG_P_INIT0 = 13'h060;
  localparam logic [12:0] REG_TRAJ = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5754_5253;

  // Configuration of one swath
  typedef struct {
    int q[4];
    int r_ifm[3];
    int r_cor[2];
    int x_init[4];
    int p_init[4];
    bit cor_en;
    bit gate_force;
  } wtrs_config_t;

  // Record of one line, bit 0 is record bit 0
  typedef struct packed {
    logic [3:0]  zero;
    logic        divide;
    logic        cor_discarded;
    logic        cor_applied;
    logic        first;
    logic [23:0] line;
    logic [31:0] x3;
    logic [31:0] x2;
    logic [31:0] x0;
  } wtrs_record_t;

  // Pixel group at a port
  typedef struct packed {
    logic [63:0] data;
    logic        eol;
    logic        eos;
  } wtrs_group_t;

  typedef struct packed {
    logic [31:0] word2;
    logic [31:0] word1;
    logic [31:0] word0;
  } wtrs_message_t;

  typedef struct {
    int            tag;
    wtrs_message_t words;
  } wtrs_cor_message_t;

  typedef struct {
    int first;
    int groups;
    bit complete;
  } wtrs_line_t;

  typedef struct {
    int           first;
    int           last;
    bit           ended;
    int           windows;
    wtrs_config_t configuration;
  } wtrs_swath_t;

  // Rounding and saturation
  function automatic int sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 32'sh7FFF_FFFF;
    end
    if (value < -64'sd2147483648) begin
      return 32'sh8000_0000;
    end
    return int'(value);
  endfunction

  function automatic int rnd(longint product);
    return sat32((product + 64'sd32768) >>> 16);
  endfunction

  function automatic int recip(int s);
    longint quotient;
    if (s <= 0) begin
      return RECIP_MAX;
    end
    quotient = 64'sh1_0000_0000 / longint'(s);
    if (quotient > longint'(RECIP_MAX)) begin
      return RECIP_MAX;
    end
    return int'(quotient);
  endfunction

  // Catmull-Rom weights of phase k, tap 0 to 3
  function automatic int weight(int phase, int tap);
    longint k;
    longint w0;
    longint w2;
    longint w3;
    k = longint'(phase);
    w0 = (-k * k * k + 64 * k * k - 1024 * k + 32) >>> 6;
    w2 = (-3 * k * k * k + 128 * k * k + 1024 * k + 32) >>> 6;
    w3 = (k * k * k - 32 * k * k + 32) >>> 6;
    case (tap)
      0: return int'(w0);
      2: return int'(w2);
      3: return int'(w3);
      default: return int'(1024 - w0 - w2 - w3);
    endcase
  endfunction

  // Weighted sum of four taps, 1024 times the pixel
  function automatic longint kernel_sum(int phase, int a0, int a1, int a2, int a3);
    return longint'(weight(phase, 0)) * a0 + longint'(weight(phase, 1)) * a1
         + longint'(weight(phase, 2)) * a2 + longint'(weight(phase, 3)) * a3;
  endfunction

  // Four-tap interpolation of one pixel, rounded half-up and clamped
  function automatic logic [15:0] interpolate(int phase, int a0, int a1, int a2, int a3);
    longint sum;
    sum = kernel_sum(phase, a0, a1, a2, a3);
    sum = (sum + 512) >>> 10;
    if (sum < 0) begin
      return 16'd0;
    end
    if (sum > 65535) begin
      return 16'hFFFF;
    end
    return 16'(sum);
  endfunction

  // Measurement payload as Q16.16
  function automatic int payload(logic [31:0] word);
    return int'({{2{word[29]}}, word[29:0]});
  endfunction

  function automatic wtrs_config_t reset_config();
    wtrs_config_t configuration;
    configuration.q[0] = 32'h0000_0100;
    configuration.q[1] = 32'h0000_0010;
    configuration.q[2] = 32'h0000_0100;
    configuration.q[3] = 32'h0000_0100;
    for (int i = 0; i < 3; i++) begin
      configuration.r_ifm[i] = 32'h0000_1000;
    end
    for (int i = 0; i < 2; i++) begin
      configuration.r_cor[i] = 32'h0000_1000;
    end
    for (int i = 0; i < 4; i++) begin
      configuration.x_init[i] = 0;
      configuration.p_init[i] = ONE;
    end
    configuration.cor_en = 1'b1;
    configuration.gate_force = 1'b0;
    return configuration;
  endfunction

  // Register offset of configuration word, in register order
  function automatic logic [12:0] config_offset(int index);
    if (index < 4) begin
      return 13'(REG_Q0 + 4 * index);
    end
    if (index < 9) begin
      return 13'(REG_R_IFM_IN + 4 * (index - 4));
    end
    if (index < 13) begin
      return 13'(REG_X_INIT0 + 4 * (index - 9));
    end
    return 13'(REG_P_INIT0 + 4 * (index - 13));
  endfunction

  function automatic int config_word(wtrs_config_t configuration, int index);
    if (index < 4) begin
      return configuration.q[index];
    end
    if (index < 7) begin
      return configuration.r_ifm[index - 4];
    end
    if (index < 9) begin
      return configuration.r_cor[index - 7];
    end
    if (index < 13) begin
      return configuration.x_init[index - 9];
    end
    return configuration.p_init[index - 13];
  endfunction

  function automatic wtrs_config_t set_config_word(wtrs_config_t configuration, int index, int value);
    if (index < 4) begin
      configuration.q[index] = value;
    end else if (index < 7) begin
      configuration.r_ifm[index - 4] = value;
    end else if (index < 9) begin
      configuration.r_cor[index - 7] = value;
    end else if (index < 13) begin
      configuration.x_init[index - 9] = value;
    end else begin
      configuration.p_init[index - 13] = value;
    end
    return configuration;
  endfunction

  // Filter state of one line
  class wtrs_filter;
    int x[4];
    int p[4][4];
    bit divide;

    // Edges reached by the arithmetic
    int half_add;
    int half_subtract;
    int saturated_product;
    int saturated_sum;
    int divides;

    function int mac(int c, int a, int b, bit subtract);
      longint product;
      int rounded;
      longint sum;
      product = longint'(a) * longint'(b);
      rounded = rnd(product);
      if (product[15:0] == 16'h8000) begin
        if (subtract) begin
          half_subtract++;
        end else begin
          half_add++;
        end
      end
      if (rounded != int'((product + 64'sd32768) >>> 16)) begin
        saturated_product++;
      end
      sum = subtract ? longint'(c) - longint'(rounded) : longint'(c) + longint'(rounded);
      if (sum != longint'(sat32(sum))) begin
        saturated_sum++;
      end
      return sat32(sum);
    endfunction

    function int add(int a, int b);
      return mac(a, b, ONE, 1'b0);
    endfunction

    function void initialize(wtrs_config_t configuration);
      x = configuration.x_init;
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          p[i][k] = (i == k) ? configuration.p_init[i] : 0;
        end
      end
    endfunction

    function void set_p(int i, int k, int value);
      p[i][k] = value;
      p[k][i] = value;
    endfunction

    function void time_update(wtrs_config_t configuration);
      int p01;
      int p00;
      int p11;
      int p02;
      int p03;
      int p22;
      int p33;
      x[0] = add(x[0], x[1]);
      p01 = add(p[0][1], p[1][1]);
      p00 = add(add(add(p[0][0], p[0][1]), p01), configuration.q[0]);
      p11 = add(p[1][1], configuration.q[1]);
      p02 = add(p[0][2], p[1][2]);
      p03 = add(p[0][3], p[1][3]);
      p22 = add(p[2][2], configuration.q[2]);
      p33 = add(p[3][3], configuration.q[3]);
      set_p(0, 0, p00);
      set_p(0, 1, p01);
      set_p(1, 1, p11);
      set_p(0, 2, p02);
      set_p(0, 3, p03);
      set_p(2, 2, p22);
      set_p(3, 3, p33);
    endfunction

    function void scalar_update(int j, int noise, int z);
      int s;
      int inverse;
      int y;
      int gain[4];
      int x_next[4];
      int p_next[4][4];
      s = add(p[j][j], noise);
      inverse = recip(s);
      if (s <= 0) begin
        divide = 1'b1;
        divides++;
      end
      y = mac(z, x[j], ONE, 1'b1);
      for (int i = 0; i < 4; i++) begin
        gain[i] = mac(0, p[i][j], inverse, 1'b0);
      end
      for (int i = 0; i < 4; i++) begin
        x_next[i] = mac(x[i], gain[i], y, 1'b0);
      end
      for (int i = 0; i < 4; i++) begin
        for (int k = i; k < 4; k++) begin
          p_next[i][k] = mac(p[i][k], gain[i], p[j][k], 1'b1);
          p_next[k][i] = p_next[i][k];
        end
      end
      x = x_next;
      p = p_next;
    endfunction
  endclass

  // Block model, fed with what is accepted at the ports
  class wtrs_model;
    wtrs_config_t held;

    // Framing per stream, 0 interferometer and 1 correlation
    int expect_index[2];
    logic [31:0] partial[2][3];
    int ifm_done;
    wtrs_message_t ifm_messages[int];
    wtrs_cor_message_t cor_queue[$];
    int cor_last_line;
    bit cor_any;

    // Input lines and swaths
    int in_line;
    bit in_open;
    bit new_swath;
    int swath_first;
    wtrs_line_t lines[int];
    wtrs_swath_t swaths[int];
    logic [63:0] raw[int][$];
    logic [15:0] shifted[int][$];
    int xs_next;

    // Estimator
    wtrs_filter filter;
    int est_next;
    wtrs_record_t records[int];
    wtrs_record_t store[256];
    bit store_written[256];

    // Output
    int out_next;
    wtrs_group_t out_queue[$];
    int out_queue_line[$];
    int out_queue_group[$];

    // Status
    bit status_window;
    bit status_shift;
    bit status_divide;
    bit status_discard;
    int in_lines;
    int out_lines;
    int rec_lines;
    int flag_line;
    int window_history[$];
    int window_since;
    int window_last;
    int window_lines;
    int twice_flagged_swaths;
    int shift_lines;
    int cor_applied;
    int cor_discarded;
    int cor_silent;

    // Resampling cases reached, index 0 across the line and 1 across lines
    int in_scan_whole[int];
    int in_scan_phased;
    int rows_above;
    int rows_below;
    int phase_moves;
    int window_clamps;
    int swath_clamps_low;
    int swath_clamps_high;
    int cross_phased[2];
    int cross_edges;
    int half_sums[2];
    int floor_clamps[2];
    int ceiling_clamps[2];

    // Invariant breaks seen by the model
    string fault;

    // Output line whose rows and phases are printed
    int debug_line = -1;

    function new();
      held = reset_config();
      filter = new;
      for (int i = 0; i < 256; i++) begin
        store_written[i] = 1'b0;
      end
      core_reset();
    endfunction

    // Copy with its own filter, so that two candidates can run apart
    function wtrs_model clone();
      wtrs_model copy;
      copy = new this;
      copy.filter = new filter;
      return copy;
    endfunction

    // Core reset clears all but the trajectory store
    function void core_reset();
      expect_index = '{0, 0};
      ifm_done = 0;
      ifm_messages.delete();
      cor_queue.delete();
      cor_last_line = 0;
      cor_any = 1'b0;
      in_line = 0;
      in_open = 1'b0;
      new_swath = 1'b1;
      swath_first = 0;
      lines.delete();
      swaths.delete();
      raw.delete();
      shifted.delete();
      xs_next = 0;
      est_next = 0;
      records.delete();
      out_next = 0;
      out_queue.delete();
      out_queue_line.delete();
      out_queue_group.delete();
      clear_status();
      in_lines = 0;
      out_lines = 0;
      rec_lines = 0;
      window_last = 0;
    endfunction

    // FLAG_LINE clears with WINDOW
    function void clear_status();
      window_history.delete();
      window_since = 0;
      window_state();
      status_shift = 1'b0;
      status_divide = 1'b0;
      status_discard = 1'b0;
    endfunction

    // WINDOW and FLAG_LINE from the flagged lines since WINDOW was last cleared
    function void window_state();
      status_window = window_history.size() > window_since;
      flag_line = status_window ? window_history[window_since] : 0;
    endfunction

    // A FLAG_LINE read with bit 31 set clears WINDOW in the cycle that serves it. The flagged
    // lines from index cut of the history on came in that cycle or later and set it again.
    function void flag_read(int cut);
      window_since = cut;
      window_state();
    endfunction

    // FLAG_LINE read with nothing in flight
    function logic [31:0] read_flag_line();
      logic [31:0] word;
      word = flag_line_word();
      flag_read(window_history.size());
      return word;
    endfunction

    // Configuration transfer accepted by the core
    function void set_config(wtrs_config_t configuration);
      held = configuration;
    endfunction

    // START leaves WINDOW and FLAG_LINE to the FLAG_LINE read
    function void start();
      status_shift = 1'b0;
      status_divide = 1'b0;
      status_discard = 1'b0;
    endfunction

    function bit frame(int stream, logic [31:0] word);
      int index;
      index = int'(word[31:30]);
      if (index == expect_index[stream]) begin
        partial[stream][index] = word;
        if (index == 2) begin
          expect_index[stream] = 0;
          return 1'b1;
        end
        expect_index[stream] = index + 1;
        return 1'b0;
      end
      if (index == 0) begin
        partial[stream][0] = word;
        expect_index[stream] = 1;
        return 1'b0;
      end
      expect_index[stream] = 0;
      return 1'b0;
    endfunction

    // Words accepted in one core cycle
    function void measure(bit ifm_valid, logic [31:0] ifm_word, bit cor_valid, logic [31:0] cor_word);
      if (cor_valid && frame(1, cor_word)) begin
        wtrs_cor_message_t message;
        message.tag = ifm_done;
        message.words = {partial[1][2], partial[1][1], partial[1][0]};
        cor_queue.push_back(message);
      end
      if (ifm_valid && frame(0, ifm_word)) begin
        ifm_messages[ifm_done] = {partial[0][2], partial[0][1], partial[0][0]};
        ifm_done++;
      end
      advance();
    endfunction

    // Group accepted at the pixel input, returns its line
    function int pixel(logic [63:0] data, bit eol, bit eos);
      int n;
      n = in_line;
      if (!in_open) begin
        if (new_swath) begin
          swaths[n] = '{first: n, last: 0, ended: 1'b0, windows: 0, configuration: held};
          swath_first = n;
          new_swath = 1'b0;
        end
        lines[n] = '{first: swath_first, groups: 0, complete: 1'b0};
        in_open = 1'b1;
        in_lines++;
      end
      raw[n].push_back(data);
      lines[n].groups++;
      if (eos || eol || lines[n].groups == MAX_GROUPS) begin
        lines[n].complete = 1'b1;
        in_open = 1'b0;
        in_line++;
        if (eos) begin
          swaths[swath_first].last = n;
          swaths[swath_first].ended = 1'b1;
          new_swath = 1'b1;
        end
      end
      advance();
      return n;
    endfunction

    function bit has_record(int n);
      return records.exists(n);
    endfunction

    function int line_first(int n);
      return lines[n].first;
    endfunction

    // Run every update whose inputs are present
    function void advance();
      while (lines.exists(est_next) && ifm_messages.exists(est_next)) begin
        estimate(est_next);
        est_next++;
      end
      while (lines.exists(xs_next) && lines[xs_next].complete && cross_scan(xs_next)) begin
        xs_next++;
      end
    endfunction

    function void estimate(int n);
      int first;
      wtrs_config_t configuration;
      wtrs_message_t message;
      wtrs_record_t record;
      bit applied;
      bit discarded;
      first = lines[n].first;
      configuration = swaths[first].configuration;
      filter.divide = 1'b0;
      applied = 1'b0;
      discarded = 1'b0;
      if (n == first) begin
        filter.initialize(configuration);
      end else begin
        filter.time_update(configuration);
      end
      message = ifm_messages[n];
      filter.scalar_update(0, configuration.r_ifm[0], payload(message.word0));
      filter.scalar_update(2, configuration.r_ifm[1], payload(message.word1));
      filter.scalar_update(3, configuration.r_ifm[2], payload(message.word2));
      ifm_messages.delete(n);

      // Correlation message of this line
      if (cor_queue.size() > 0) begin
        int target;
        target = cor_queue[0].tag;
        if (cor_any && cor_last_line + 1 > target) begin
          target = cor_last_line + 1;
        end
        if (target < n) begin
          fault = $sformatf("correlation message for line %0d reached line %0d", target, n);
        end
        if (target <= n) begin
          wtrs_cor_message_t cor;
          int reference;
          bit valid;
          cor = cor_queue.pop_front();
          cor_last_line = n;
          cor_any = 1'b1;
          reference = int'(cor.words.word0[23:0]);
          valid = (((reference - first) & LINE_MASK) < ((n - first) & LINE_MASK))
               && store_written[reference & 255]
               && (int'(store[reference & 255].line) == reference);
          if (!configuration.cor_en) begin
            cor_silent++;
          end else if (valid) begin
            wtrs_record_t reference_record;
            reference_record = store[reference & 255];
            filter.scalar_update(0, configuration.r_cor[0],
                                 sat32(longint'(int'(reference_record.x0)) + longint'(payload(cor.words.word1))));
            filter.scalar_update(2, configuration.r_cor[1],
                                 sat32(longint'(int'(reference_record.x2)) + longint'(payload(cor.words.word2))));
            applied = 1'b1;
            cor_applied++;
          end else begin
            discarded = 1'b1;
            status_discard = 1'b1;
            cor_discarded++;
          end
        end
      end

      // Record of the line
      record = '0;
      record.x0 = filter.x[0];
      record.x2 = filter.x[2];
      record.x3 = filter.x[3];
      record.line = 24'(n);
      record.first = (n == first);
      record.cor_applied = applied;
      record.cor_discarded = discarded;
      record.divide = filter.divide;
      records[n] = record;
      store[n & 255] = record;
      store_written[n & 255] = 1'b1;
      rec_lines++;
      if (filter.divide) begin
        status_divide = 1'b1;
      end
    endfunction

    // Interpolate one pixel and count the rounding and clamp cases
    function logic [15:0] resample(int stage, int phase, int a0, int a1, int a2, int a3);
      longint sum;
      sum = kernel_sum(phase, a0, a1, a2, a3);
      if ((sum & 1023) == 512) begin
        half_sums[stage]++;
      end
      if (sum + 512 < 0) begin
        floor_clamps[stage]++;
      end
      if (sum + 512 >= 64'sd67108864) begin
        ceiling_clamps[stage]++;
      end
      return interpolate(phase, a0, a1, a2, a3);
    endfunction

    // Cross-scan resampling of a complete input line
    function bit cross_scan(int n);
      int first;
      int c;
      int whole;
      int phase;
      int length;
      logic [15:0] pixels[$];
      if (shifted.exists(n)) begin
        return 1'b1;
      end
      if (!lines.exists(n) || !lines[n].complete) begin
        return 1'b0;
      end
      first = lines[n].first;
      if (n - first < 2) begin
        c = swaths[first].configuration.x_init[2];
      end else if (records.exists(n - 2)) begin
        c = int'(records[n - 2].x2);
      end else begin
        return 1'b0;
      end
      if (c > SHIFT_LIMIT) begin
        c = SHIFT_LIMIT;
        status_shift = 1'b1;
        shift_lines++;
      end else if (c < -SHIFT_LIMIT) begin
        c = -SHIFT_LIMIT;
        status_shift = 1'b1;
        shift_lines++;
      end
      whole = c >>> 16;
      phase = (c >> 11) & 31;
      length = 4 * lines[n].groups;
      if (n == debug_line) begin
        $display("model: input line %0d shifted by %08h, %0d pixels", n, c, length);
      end
      if (phase != 0) begin
        cross_phased[c < 0]++;
      end
      for (int p = 0; p < length; p++) begin
        int tap[4];
        bit at_edge;
        at_edge = 1'b0;
        for (int k = 0; k < 4; k++) begin
          int source;
          source = p + whole - 1 + k;
          if (source < 0) begin
            source = 0;
            at_edge |= weight(phase, k) != 0;
          end
          if (source > length - 1) begin
            source = length - 1;
            at_edge |= weight(phase, k) != 0;
          end
          tap[k] = int'(raw[n][source / 4][16 * (source % 4) +: 16]);
        end
        if (at_edge) begin
          cross_edges++;
        end
        pixels.push_back(resample(0, phase, tap[0], tap[1], tap[2], tap[3]));
      end
      shifted[n] = pixels;
      return 1'b1;
    endfunction

    // Output line m once its record and input lines are present
    function bit produce(int m);
      int first;
      int last;
      bit ended;
      int needed;
      int groups;
      int x0;
      int x3;
      bit window;
      if (!records.exists(m) || !lines.exists(m)) begin
        return 1'b0;
      end
      first = lines[m].first;
      ended = swaths[first].ended;
      last = swaths[first].last;
      needed = m + 3;
      if (ended && last < needed) begin
        needed = last;
      end
      if (!lines.exists(needed) || !lines[needed].complete) begin
        return 1'b0;
      end
      for (int r = m - 3; r <= m + 3; r++) begin
        if (r >= first && (!ended || r <= last)) begin
          if (!cross_scan(r)) begin
            return 1'b0;
          end
        end
      end
      groups = lines[m].groups;
      x0 = int'(records[m].x0);
      x3 = int'(records[m].x3);
      window = 1'b0;
      for (int g = 0; g < groups; g++) begin
        int d;
        int whole;
        int phase;
        int row[4];
        bit above;
        bit below;
        bit clamped[3];
        wtrs_group_t group;
        d = sat32(longint'(x0) + ((longint'(x3) * longint'(g - 128) + 128) >>> 8));
        whole = d >>> 16;
        phase = (d >> 11) & 31;
        above = 1'b0;
        below = 1'b0;
        clamped = '{1'b0, 1'b0, 1'b0};
        for (int k = 0; k < 4; k++) begin
          int offset;
          offset = whole - 1 + k;
          if (offset < -3) begin
            offset = -3;
            window = 1'b1;
            clamped[0] = 1'b1;
          end
          if (offset > 3) begin
            offset = 3;
            window = 1'b1;
            clamped[0] = 1'b1;
          end
          if (offset < first - m) begin
            offset = first - m;
            clamped[1] |= weight(phase, k) != 0;
          end
          if (ended && offset > last - m) begin
            offset = last - m;
            clamped[2] |= weight(phase, k) != 0;
          end
          row[k] = m + offset;
          if (weight(phase, k) != 0) begin
            above |= offset > 0;
            below |= offset < 0;
          end
        end

        // Count the positions reached
        in_scan_whole[(whole < -4) ? -4 : ((whole > 4) ? 4 : whole)]++;
        in_scan_phased += (phase != 0);
        rows_above += above;
        rows_below += below;
        window_clamps += clamped[0];
        swath_clamps_low += clamped[1];
        swath_clamps_high += clamped[2];
        if (g > 0 && phase != ((sat32(longint'(x0) + ((longint'(x3) * longint'(g - 129) + 128) >>> 8)) >> 11) & 31)) begin
          phase_moves++;
        end
        if (m == debug_line) begin
          $display("model: output line %0d group %0d d %08h phase %0d rows %0d %0d %0d %0d", m, g, d, phase, row[0], row[1],
                   row[2], row[3]);
        end
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          index = 4 * g + lane;
          group.data[16 * lane +: 16] = resample(1, phase,
                                                 int'(shifted[row[0]][index]),
                                                 int'(shifted[row[1]][index]),
                                                 int'(shifted[row[2]][index]),
                                                 int'(shifted[row[3]][index]));
        end
        group.eol = (g == groups - 1);
        group.eos = (g == groups - 1) && ended && (m == last);
        out_queue.push_back(group);
        out_queue_line.push_back(m);
        out_queue_group.push_back(g);
      end
      if (window) begin
        window_history.push_back(m);
        window_state();
        window_last = m;
        window_lines++;
        swaths[first].windows++;
        if (swaths[first].windows == 2) begin
          twice_flagged_swaths++;
        end
      end
      out_lines++;

      // Drop the input line that no later output reads
      raw.delete(m - 3);
      shifted.delete(m - 3);
      return 1'b1;
    endfunction

    // Next expected output group, 0 when the inputs for it are not all present
    function bit next_group(output wtrs_group_t group, output int line, output int index);
      if (out_queue.size() == 0) begin
        if (!produce(out_next)) begin
          return 1'b0;
        end
        out_next++;
      end
      group = out_queue.pop_front();
      line = out_queue_line.pop_front();
      index = out_queue_group.pop_front();
      return 1'b1;
    endfunction

    // Output lines still to come from what was accepted
    function int lines_pending();
      return in_line - out_next + (in_open ? 1 : 0);
    endfunction

    // Groups of the output at in-scan integer part whole
    function int groups_at(int whole);
      return in_scan_whole.exists(whole) ? in_scan_whole[whole] : 0;
    endfunction

    function void report_coverage();
      string histogram;
      histogram = "";
      for (int i = -4; i <= 4; i++) begin
        histogram = {histogram, $sformatf(" %0d:%0d", i, groups_at(i))};
      end
      $display("coverage: in-scan groups by integer part%s", histogram);
      $display("coverage: in-scan %0d groups with a phase, %0d phase steps along a line, rows above %0d and below %0d, window clamps %0d, swath clamps %0d low and %0d high",
               in_scan_phased, phase_moves, rows_above, rows_below, window_clamps, swath_clamps_low, swath_clamps_high);
      $display("coverage: cross-scan lines with a phase %0d positive and %0d negative, %0d edge pixels",
               cross_phased[0], cross_phased[1], cross_edges);
      $display("coverage: half-LSB sums %0d across and %0d along, clamps at 0 %0d and %0d, at 65535 %0d and %0d",
               half_sums[0], half_sums[1], floor_clamps[0], floor_clamps[1], ceiling_clamps[0], ceiling_clamps[1]);
    endfunction

    function logic [31:0] status_word(bit running);
      return {27'd0, status_discard, status_divide, status_shift, status_window, running};
    endfunction

    // FLAG_LINE carries WINDOW in bit 31 above the line
    function logic [31:0] flag_line_word();
      return {status_window, 7'd0, 24'(flag_line)};
    endfunction
  endclass

endpackage
