// Reference model check on hand-worked cases

module wtrs_model_check;

  import wtrs_model_pkg::*;

  int errors;
  int checks;
  string case_file;
  int line_number;

  wtrs_filter filter;
  wtrs_model model;
  wtrs_config_t configuration;
  wtrs_group_t inputs[$];

  // Report a failed check with its place in the case file
  function automatic void fail(string message);
    $display("MISMATCH %s:%0d %s", case_file, line_number, message);
    errors++;
  endfunction

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
    end
  endfunction

  function automatic void expect_group(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s is %016h, expected %016h", what, seen, expected));
    end
  endfunction

  // Pop every output the model can give
  function automatic void drain(ref wtrs_group_t outputs[$], ref int output_lines[$]);
    wtrs_group_t group;
    int line;
    int index;
    while (model.next_group(group, line, index)) begin
      outputs.push_back(group);
      output_lines.push_back(line);
    end
  endfunction

  // Interpret one case file
  task automatic run_case(string name);
    int file;
    string text;
    string keyword;
    wtrs_group_t outputs[$];
    int output_lines[$];
    int words;
    case_file = name;
    line_number = 0;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail("cannot open the case file");
      return;
    end
    $display("case %s", name);
    filter = new;
    model = new;
    configuration = reset_config();
    inputs.delete();
    while ($fgets(text, file) > 0) begin
      line_number++;
      keyword = "";
      words = $sscanf(text, "%s", keyword);
      if (words < 1 || keyword.len() == 0 || keyword[0] == "#") begin
        continue;
      end
      case (keyword)
        "weights": begin
          int phase;
          int w[4];
          void'($sscanf(text, "%s %d %d %d %d %d", keyword, phase, w[0], w[1], w[2], w[3]));
          for (int k = 0; k < 4; k++) begin
            expect_word($sformatf("weight %0d of phase %0d", k, phase), weight(phase, k), w[k]);
          end
        end
        "rnd": begin
          logic [63:0] product;
          logic [31:0] expected;
          void'($sscanf(text, "%s %h %h", keyword, product, expected));
          expect_word($sformatf("rnd(%016h)", product), rnd(longint'(product)), expected);
        end
        "recip": begin
          logic [31:0] s;
          logic [31:0] expected;
          void'($sscanf(text, "%s %h %h", keyword, s, expected));
          expect_word($sformatf("recip(%08h)", s), recip(int'(s)), expected);
        end
        "mac": begin
          string operation;
          logic [31:0] c;
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] expected;
          void'($sscanf(text, "%s %s %h %h %h %h", keyword, operation, c, a, b, expected));
          expect_word($sformatf("%s %08h, %08h * %08h", operation, c, a, b),
                      filter.mac(int'(c), int'(a), int'(b), operation == "sub"), expected);
        end
        "state_x": begin
          logic [31:0] x[4];
          void'($sscanf(text, "%s %h %h %h %h", keyword, x[0], x[1], x[2], x[3]));
          for (int i = 0; i < 4; i++) begin
            filter.x[i] = int'(x[i]);
          end
        end
        "state_p": begin
          int i;
          int k;
          logic [31:0] value;
          void'($sscanf(text, "%s %d %d %h", keyword, i, k, value));
          filter.set_p(i, k, int'(value));
        end
        "time": begin
          logic [31:0] q[4];
          void'($sscanf(text, "%s %h %h %h %h", keyword, q[0], q[1], q[2], q[3]));
          for (int i = 0; i < 4; i++) begin
            configuration.q[i] = int'(q[i]);
          end
          filter.time_update(configuration);
        end
        "scalar": begin
          int j;
          logic [31:0] noise;
          logic [31:0] z;
          void'($sscanf(text, "%s %d %h %h", keyword, j, noise, z));
          filter.divide = 1'b0;
          filter.scalar_update(j, int'(noise), int'(z));
        end
        "check_x": begin
          logic [31:0] x[4];
          void'($sscanf(text, "%s %h %h %h %h", keyword, x[0], x[1], x[2], x[3]));
          for (int i = 0; i < 4; i++) begin
            expect_word($sformatf("x%0d", i), filter.x[i], x[i]);
          end
        end
        "check_p": begin
          int i;
          int k;
          logic [31:0] value;
          void'($sscanf(text, "%s %d %d %h", keyword, i, k, value));
          expect_word($sformatf("P%0d%0d", i, k), filter.p[i][k], value);
        end
        "check_divide": begin
          int value;
          void'($sscanf(text, "%s %d", keyword, value));
          expect_word("divide flag", filter.divide, value);
        end
        "config": begin
          int index;
          logic [31:0] value;
          void'($sscanf(text, "%s %d %h", keyword, index, value));
          configuration = set_config_word(configuration, index, int'(value));
        end
        "cor_en": begin
          int value;
          void'($sscanf(text, "%s %d", keyword, value));
          configuration.cor_en = (value != 0);
        end
        "transfer": begin
          model.set_config(configuration);
        end
        "ifm", "cor": begin
          logic [31:0] word[3];
          void'($sscanf(text, "%s %h %h %h", keyword, word[0], word[1], word[2]));
          for (int i = 0; i < 3; i++) begin
            if (keyword == "ifm") begin
              model.measure(1'b1, word[i], 1'b0, 32'd0);
            end else begin
              model.measure(1'b0, 32'd0, 1'b1, word[i]);
            end
          end
        end
        "word": begin
          string stream;
          logic [31:0] value;
          void'($sscanf(text, "%s %s %h", keyword, stream, value));
          if (stream == "ifm") begin
            model.measure(1'b1, value, 1'b0, 32'd0);
          end else begin
            model.measure(1'b0, 32'd0, 1'b1, value);
          end
        end
        "group": begin
          int eol;
          int eos;
          logic [63:0] data;
          void'($sscanf(text, "%s %d %d %h", keyword, eol, eos, data));
          inputs.push_back('{data: data, eol: eol[0], eos: eos[0]});
          void'(model.pixel(data, eol[0], eos[0]));
        end
        "line": begin
          int groups;
          int eos;
          logic [15:0] pixel[4];
          void'($sscanf(text, "%s %d %d %h %h %h %h", keyword, groups, eos, pixel[0], pixel[1], pixel[2], pixel[3]));
          for (int g = 0; g < groups; g++) begin
            logic [63:0] data;
            data = {pixel[3], pixel[2], pixel[1], pixel[0]};
            inputs.push_back('{data: data, eol: g == groups - 1, eos: (g == groups - 1) && eos != 0});
            void'(model.pixel(data, g == groups - 1, (g == groups - 1) && eos != 0));
          end
        end
        "record": begin
          int n;
          logic [31:0] x0;
          logic [31:0] x2;
          logic [31:0] x3;
          logic [3:0] flags;
          void'($sscanf(text, "%s %d %h %h %h %h", keyword, n, x0, x2, x3, flags));
          checks++;
          if (!model.has_record(n)) begin
            fail($sformatf("no record for line %0d", n));
          end else begin
            expect_word($sformatf("record %0d x0", n), model.records[n].x0, x0);
            expect_word($sformatf("record %0d x2", n), model.records[n].x2, x2);
            expect_word($sformatf("record %0d x3", n), model.records[n].x3, x3);
            expect_word($sformatf("record %0d line", n), model.records[n].line, n);
            expect_word($sformatf("record %0d flags", n),
                        {model.records[n].divide, model.records[n].cor_discarded,
                         model.records[n].cor_applied, model.records[n].first}, flags);
          end
        end
        "flags": begin
          int n;
          logic [3:0] flags;
          void'($sscanf(text, "%s %d %h", keyword, n, flags));
          checks++;
          if (!model.has_record(n)) begin
            fail($sformatf("no record for line %0d", n));
          end else begin
            expect_word($sformatf("record %0d flags", n),
                        {model.records[n].divide, model.records[n].cor_discarded,
                         model.records[n].cor_applied, model.records[n].first}, flags);
          end
        end
        "output": begin
          int n;
          int index;
          logic [15:0] pixel[4];
          int seen;
          void'($sscanf(text, "%s %d %h %h %h %h", keyword, n, pixel[0], pixel[1], pixel[2], pixel[3]));
          drain(outputs, output_lines);
          index = 0;
          seen = 0;
          foreach (output_lines[i]) begin
            if (output_lines[i] == n) begin
              expect_group($sformatf("output line %0d group %0d", n, index), outputs[i].data,
                          {pixel[3], pixel[2], pixel[1], pixel[0]});
              index++;
              seen = 1;
            end
          end
          if (!seen) begin
            fail($sformatf("output line %0d not produced", n));
          end
        end
        "output_group": begin
          int n;
          int index;
          int position;
          logic [15:0] pixel[4];
          void'($sscanf(text, "%s %d %d %h %h %h %h", keyword, n, index, pixel[0], pixel[1], pixel[2], pixel[3]));
          drain(outputs, output_lines);
          position = -1;
          foreach (output_lines[i]) begin
            if (output_lines[i] == n && position < 0) begin
              position = i + index;
            end
          end
          checks++;
          if (position < 0 || position >= outputs.size() || output_lines[position] != n) begin
            fail($sformatf("output line %0d group %0d not produced", n, index));
          end else begin
            expect_group($sformatf("output line %0d group %0d", n, index), outputs[position].data,
                        {pixel[3], pixel[2], pixel[1], pixel[0]});
          end
        end
        "passthrough": begin
          drain(outputs, output_lines);
          checks++;
          if (outputs.size() != inputs.size()) begin
            fail($sformatf("%0d groups out for %0d in", outputs.size(), inputs.size()));
          end else begin
            foreach (inputs[i]) begin
              expect_group($sformatf("output group %0d", i), outputs[i].data, inputs[i].data);
              expect_word($sformatf("output group %0d markers", i), {outputs[i].eol, outputs[i].eos},
                          {inputs[i].eol, inputs[i].eos});
            end
          end
        end
        "status": begin
          logic [31:0] value;
          void'($sscanf(text, "%s %h", keyword, value));
          expect_word("status", model.status_word(1'b1), value);
        end
        "flag_line": begin
          int value;
          void'($sscanf(text, "%s %d", keyword, value));
          expect_word("FLAG_LINE", model.flag_line, value);
        end
        "flag_word": begin
          logic [31:0] value;
          void'($sscanf(text, "%s %h", keyword, value));
          expect_word("FLAG_LINE word", model.flag_line_word(), value);
        end
        "read_flag": begin
          logic [31:0] value;
          void'($sscanf(text, "%s %h", keyword, value));
          drain(outputs, output_lines);
          expect_word("FLAG_LINE read", model.read_flag_line(), value);
        end
        "start": begin
          model.start();
        end
        "counts": begin
          int in_lines;
          int out_lines;
          int rec_lines;
          void'($sscanf(text, "%s %d %d %d", keyword, in_lines, out_lines, rec_lines));
          drain(outputs, output_lines);
          expect_word("input lines", model.in_lines, in_lines);
          expect_word("output lines", model.out_lines, out_lines);
          expect_word("records", model.rec_lines, rec_lines);
        end
        default: begin
          fail($sformatf("unknown keyword %s", keyword));
        end
      endcase
      if (model.fault.len() != 0) begin
        fail(model.fault);
        model.fault = "";
      end
    end
    $fclose(file);
  endtask

  // Check every phase of the table
  task automatic check_table();
    case_file = "weight table";
    line_number = 0;
    for (int phase = 0; phase < 32; phase++) begin
      int sum;
      sum = 0;
      for (int k = 0; k < 4; k++) begin
        sum += weight(phase, k);
        checks++;
        if (weight(phase, k) < -2048 || weight(phase, k) > 2047) begin
          fail($sformatf("weight %0d of phase %0d is not a signed 12-bit value", k, phase));
        end
      end
      expect_word($sformatf("sum of phase %0d", phase), sum, 1024);
    end
  endtask

  initial begin
    string cases;
    string names[$];
    int start;
    errors = 0;
    checks = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "weights,arithmetic,kalman,passthrough,resample,swath";
    end
    start = 0;
    for (int i = 0; i <= cases.len(); i++) begin
      if (i == cases.len() || cases[i] == ",") begin
        if (i > start) begin
          names.push_back(cases.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    check_table();
    foreach (names[i]) begin
      run_case({"tests/cases/", names[i], ".txt"});
    end
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL");
      $error("model check failed");
    end
    $finish;
  end

endmodule
