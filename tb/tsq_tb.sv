module tsq_tb;

  // fabric clock and input timing, in ps
  localparam int FAB_PERIOD_PS = 20000;
  localparam int FAB_OFFSET_PS = 5011;
  localparam int APPLY_PS = 400;
  localparam int CHECK_PS = 300;

  // check mask bits of a core record
  localparam int CHECK_VTX_READY = 0;
  localparam int CHECK_FRAG_READY = 1;
  localparam int CHECK_ISSUE_VALID = 2;
  localparam int CHECK_ISSUE_SLOT = 3;
  localparam int CHECK_ISSUE_OP = 4;
  localparam int CHECK_ISSUE_MASK = 5;

  // check mask bits of a fabric record
  localparam int CHECK_HRDATA = 0;
  localparam int CHECK_HREADYOUT = 1;
  localparam int CHECK_HRESP = 2;

  typedef struct {
    logic         vtx_valid;
    logic [63:0]  vtx_data;
    logic         frag_valid;
    logic [63:0]  frag_data;
    logic         tex_valid;
    logic [5:0]   tex_slot;
    logic         cmp_valid;
    logic [5:0]   cmp_slot;
    logic [2:0]   cmp_pred;
    logic [3:0]   cmp_result;
    logic [7:0]   check;
    logic         vtx_ready;
    logic         frag_ready;
    logic         issue_valid;
    logic [5:0]   issue_slot;
    logic [119:0] issue_op;
    logic [3:0]   issue_mask;
  } core_record_t;

  typedef struct {
    logic         hsel;
    logic [13:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic [7:0]   check;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
  } fab_record_t;

  typedef struct {
    longint time_ps;
    bit     fabric;
    logic   level;
  } reset_event_t;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         vtx_valid;
  logic [63:0]  vtx_data;
  logic         vtx_ready;
  logic         frag_valid;
  logic [63:0]  frag_data;
  logic         frag_ready;
  logic         issue_valid;
  logic [5:0]   issue_slot;
  logic [119:0] issue_op;
  logic [3:0]   issue_mask;
  logic         tex_valid;
  logic [5:0]   tex_slot;
  logic         cmp_valid;
  logic [5:0]   cmp_slot;
  logic [2:0]   cmp_pred;
  logic [3:0]   cmp_result;
  logic         ahb_hsel;
  logic [13:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  tsq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_data      (vtx_data),
    .vtx_ready     (vtx_ready),
    .frag_valid    (frag_valid),
    .frag_data     (frag_data),
    .frag_ready    (frag_ready),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_op      (issue_op),
    .issue_mask    (issue_mask),
    .tex_valid     (tex_valid),
    .tex_slot      (tex_slot),
    .cmp_valid     (cmp_valid),
    .cmp_slot      (cmp_slot),
    .cmp_pred      (cmp_pred),
    .cmp_result    (cmp_result),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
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

  core_record_t core_records[$];
  fab_record_t fab_records[$];
  reset_event_t reset_events[$];
  string figure_names[$];
  int figure_from[$];
  int figure_to[$];
  int figure_count[$];

  string test_name;
  string vector_path;
  int seed;
  real core_period_ns;
  longint core_period_ps;
  bit loaded;
  bit core_done;
  bit fab_done;
  bit failed;

  // failure and pass reports

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit is_space(input byte c);
    // character codes, because not every simulator knows the escape for carriage return
    return c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  function automatic void split(input string line, ref string tokens[$]);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line.getc(i))) begin
        if (start >= 0) begin
          tokens.push_back(line.substr(start, i - 1));
          start = -1;
        end
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // strict hex and decimal parsing, so that a malformed token fails the run
  function automatic bit parse_hex(input string text, input int width, output logic [127:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > (width + 3) / 4) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      int digit;
      c = text.getc(i);
      if (c >= "0" && c <= "9") begin
        digit = c - "0";
      end else if (c >= "a" && c <= "f") begin
        digit = c - "a" + 10;
      end else begin
        return 1'b0;
      end
      value = {value[123:0], digit[3:0]};
    end
    if (width < 128 && (value >> width) != 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit parse_decimal(input string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 15) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte c;
      c = text.getc(i);
      if (c < "0" || c > "9") begin
        return 1'b0;
      end
      value = value * 10 + longint'(c - "0");
    end
    return 1'b1;
  endfunction

  // core record fields, each given only where it changes
  function automatic bit set_core_field(ref core_record_t record, input string key, input logic [127:0] value);
    case (key)
      "vv": record.vtx_valid = value[0];
      "vd": record.vtx_data = value[63:0];
      "fv": record.frag_valid = value[0];
      "fd": record.frag_data = value[63:0];
      "tv": record.tex_valid = value[0];
      "ts": record.tex_slot = value[5:0];
      "cv": record.cmp_valid = value[0];
      "cs": record.cmp_slot = value[5:0];
      "cp": record.cmp_pred = value[2:0];
      "cr": record.cmp_result = value[3:0];
      "k": record.check = value[7:0];
      "vr": record.vtx_ready = value[0];
      "fr": record.frag_ready = value[0];
      "iv": record.issue_valid = value[0];
      "is": record.issue_slot = value[5:0];
      "io": record.issue_op = value[119:0];
      "im": record.issue_mask = value[3:0];
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic int core_field_width(input string key);
    case (key)
      "vd", "fd": return 64;
      "ts", "cs", "is": return 6;
      "cp": return 3;
      "cr", "im": return 4;
      "k": return 8;
      "io": return 120;
      "so": return 9;
      default: return 1;
    endcase
  endfunction

  function automatic bit set_fab_field(ref fab_record_t record, input string key, input logic [127:0] value);
    case (key)
      "hs": record.hsel = value[0];
      "ha": record.haddr = value[13:0];
      "ht": record.htrans = value[1:0];
      "hw": record.hwrite = value[0];
      "hz": record.hsize = value[2:0];
      "hd": record.hwdata = value[31:0];
      "hy": record.hready = value[0];
      "k": record.check = value[7:0];
      "rd": record.hrdata = value[31:0];
      "ro": record.hreadyout = value[0];
      "re": record.hresp = value[0];
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic int fab_field_width(input string key);
    case (key)
      "ha": return 14;
      "ht": return 2;
      "hz": return 3;
      "hd", "rd": return 32;
      "k": return 8;
      default: return 1;
    endcase
  endfunction

  // vector file

  task automatic load_vectors();
    int fd;
    int line_number;
    int status;
    string line;
    string tokens[$];
    core_record_t core_current;
    fab_record_t fab_current;
    longint last_reset_ps;
    longint number;
    logic [127:0] value;
    bit header_seen;
    bit end_seen;

    core_current = '{default: '0};
    fab_current = '{default: '0};
    fab_current.hready = 1'b1;
    last_reset_ps = 0;
    header_seen = 1'b0;
    end_seen = 1'b0;
    line_number = 0;

    fd = $fopen(vector_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", vector_path));
      return;
    end

    while (!$feof(fd) && !end_seen) begin
      line = "";
      status = $fgets(line, fd);
      if (status == 0) begin
        break;
      end
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0].getc(0) == "#") begin
        continue;
      end

      case (tokens[0])
        "P": begin
          longint core_ps;
          longint fab_ps;
          longint offset_ps;
          if (tokens.size() != 4 || !parse_decimal(tokens[1], core_ps) || !parse_decimal(tokens[2], fab_ps)
              || !parse_decimal(tokens[3], offset_ps)) begin
            fail($sformatf("%s:%0d: bad timing line", vector_path, line_number));
            return;
          end
          // the vectors fix the order of core and fabric edges, so every period must match
          if (core_ps != core_period_ps || fab_ps != FAB_PERIOD_PS || offset_ps != FAB_OFFSET_PS) begin
            fail($sformatf("%s: vectors made for core %0d ps, fabric %0d ps at %0d ps, bench runs core %0d ps",
                           vector_path, core_ps, fab_ps, offset_ps, core_period_ps));
            return;
          end
          header_seen = 1'b1;
        end

        "C": begin
          for (int i = 1; i + 1 < tokens.size(); i += 2) begin
            if (!parse_hex(tokens[i + 1], core_field_width(tokens[i]), value)
                || !set_core_field(core_current, tokens[i], value)) begin
              fail($sformatf("%s:%0d: bad core field %s", vector_path, line_number, tokens[i]));
              return;
            end
          end
          if (tokens.size() % 2 == 0) begin
            fail($sformatf("%s:%0d: odd core field list", vector_path, line_number));
            return;
          end
          core_records.push_back(core_current);
        end

        "F": begin
          for (int i = 1; i + 1 < tokens.size(); i += 2) begin
            if (!parse_hex(tokens[i + 1], fab_field_width(tokens[i]), value)
                || !set_fab_field(fab_current, tokens[i], value)) begin
              fail($sformatf("%s:%0d: bad fabric field %s", vector_path, line_number, tokens[i]));
              return;
            end
          end
          if (tokens.size() % 2 == 0) begin
            fail($sformatf("%s:%0d: odd fabric field list", vector_path, line_number));
            return;
          end
          fab_records.push_back(fab_current);
        end

        "R": begin
          reset_event_t event_record;
          if (tokens.size() != 4 || !parse_decimal(tokens[1], number) || number <= last_reset_ps
              || !(tokens[2] == "core" || tokens[2] == "fab") || !(tokens[3] == "0" || tokens[3] == "1")) begin
            fail($sformatf("%s:%0d: bad reset line", vector_path, line_number));
            return;
          end
          event_record.time_ps = number;
          event_record.fabric = tokens[2] == "fab";
          event_record.level = tokens[3] == "1";
          reset_events.push_back(event_record);
          last_reset_ps = number;
        end

        "M": begin
          longint from_cycle;
          longint to_cycle;
          if (tokens.size() != 4 || !parse_decimal(tokens[2], from_cycle) || !parse_decimal(tokens[3], to_cycle)
              || to_cycle <= from_cycle) begin
            fail($sformatf("%s:%0d: bad figure window", vector_path, line_number));
            return;
          end
          figure_names.push_back(tokens[1]);
          figure_from.push_back(int'(from_cycle));
          figure_to.push_back(int'(to_cycle));
          figure_count.push_back(0);
        end

        "E": begin
          longint core_count;
          longint fab_count;
          if (tokens.size() != 3 || !parse_decimal(tokens[1], core_count) || !parse_decimal(tokens[2], fab_count)
              || core_count != core_records.size() || fab_count != fab_records.size()) begin
            fail($sformatf("%s:%0d: record count does not match the end line", vector_path, line_number));
            return;
          end
          end_seen = 1'b1;
        end

        default: begin
          fail($sformatf("%s:%0d: unknown record %s", vector_path, line_number, tokens[0]));
          return;
        end
      endcase
    end
    $fclose(fd);

    if (!header_seen || !end_seen) begin
      fail($sformatf("%s: timing line or end line missing", vector_path));
      return;
    end
    foreach (figure_to[i]) begin
      if (figure_to[i] > core_records.size()) begin
        fail($sformatf("%s: figure window past the last cycle", vector_path));
        return;
      end
    end
    loaded = 1'b1;
  endtask

  // comparison

  task automatic compare_core(input int cycle, input core_record_t record);
    if (record.check[CHECK_VTX_READY] && vtx_ready !== record.vtx_ready) begin
      fail($sformatf("MISMATCH core cycle %0d vtx_ready expected %h actual %h", cycle, record.vtx_ready, vtx_ready));
    end
    if (record.check[CHECK_FRAG_READY] && frag_ready !== record.frag_ready) begin
      fail($sformatf("MISMATCH core cycle %0d frag_ready expected %h actual %h", cycle, record.frag_ready, frag_ready));
    end
    if (record.check[CHECK_ISSUE_VALID] && issue_valid !== record.issue_valid) begin
      fail($sformatf("MISMATCH core cycle %0d issue_valid expected %h actual %h", cycle, record.issue_valid,
                     issue_valid));
    end
    if (record.check[CHECK_ISSUE_SLOT] && issue_slot !== record.issue_slot) begin
      fail($sformatf("MISMATCH core cycle %0d issue_slot expected %h actual %h", cycle, record.issue_slot, issue_slot));
    end
    if (record.check[CHECK_ISSUE_OP] && issue_op !== record.issue_op) begin
      fail($sformatf("MISMATCH core cycle %0d issue_op expected %h actual %h", cycle, record.issue_op, issue_op));
    end
    if (record.check[CHECK_ISSUE_MASK] && issue_mask !== record.issue_mask) begin
      fail($sformatf("MISMATCH core cycle %0d issue_mask expected %h actual %h", cycle, record.issue_mask, issue_mask));
    end
  endtask

  task automatic compare_fab(input int cycle, input fab_record_t record);
    if (record.check[CHECK_HRDATA] && ahb_hrdata !== record.hrdata) begin
      fail($sformatf("MISMATCH fabric cycle %0d ahb_hrdata expected %h actual %h", cycle, record.hrdata, ahb_hrdata));
    end
    if (record.check[CHECK_HREADYOUT] && ahb_hreadyout !== record.hreadyout) begin
      fail($sformatf("MISMATCH fabric cycle %0d ahb_hreadyout expected %h actual %h", cycle, record.hreadyout,
                     ahb_hreadyout));
    end
    if (record.check[CHECK_HRESP] && ahb_hresp !== record.hresp) begin
      fail($sformatf("MISMATCH fabric cycle %0d ahb_hresp expected %h actual %h", cycle, record.hresp, ahb_hresp));
    end
  endtask

  task automatic wait_ps(input longint delay_ps);
    #(real'(delay_ps) / 1000.0);
  endtask

  // setup, clocks and stimulus

  initial begin
    core_clk = 1'b0;
    fab_clk = 1'b0;
    // both resets fall at times that the vectors give, so that the first fall is an edge
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    vtx_valid = 1'b0;
    vtx_data = '0;
    frag_valid = 1'b0;
    frag_data = '0;
    tex_valid = 1'b0;
    tex_slot = '0;
    cmp_valid = 1'b0;
    cmp_slot = '0;
    cmp_pred = '0;
    cmp_result = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    loaded = 1'b0;
    core_done = 1'b0;
    fab_done = 1'b0;
    failed = 1'b0;
    seed = 0;
    core_period_ns = 0.0;
    core_period_ps = 0;
    test_name = "";
    vector_path = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      fail("no +period_ns=NS given");
    end
    core_period_ps = longint'(core_period_ns * 1000.0);
    if (core_period_ps % 2 != 0) begin
      fail("the core period must be an even number of ps, so that no core edge meets a fabric edge");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      vector_path = $sformatf("tests/cases/%s_seed%0d.vec", test_name, seed);
    end else begin
      vector_path = $sformatf("tests/cases/%s.vec", test_name);
    end
    load_vectors();
  end

  // core edges at whole core periods (even ps), fabric edges at an odd ps offset
  initial begin
    wait (loaded);
    wait_ps(core_period_ps);
    forever begin
      core_clk = 1'b1;
      wait_ps(core_period_ps / 2);
      core_clk = 1'b0;
      wait_ps(core_period_ps - core_period_ps / 2);
    end
  end

  initial begin
    wait (loaded);
    wait_ps(FAB_OFFSET_PS);
    forever begin
      fab_clk = 1'b1;
      wait_ps(FAB_PERIOD_PS / 2);
      fab_clk = 1'b0;
      wait_ps(FAB_PERIOD_PS / 2);
    end
  end

  // record k holds the inputs sampled at edge k and the outputs expected just before it
  initial begin
    core_record_t record;
    wait (loaded);
    for (int cycle = 1; cycle <= core_records.size(); cycle++) begin
      record = core_records[cycle - 1];
      if (cycle > 1) begin
        @(posedge core_clk);
        wait_ps(APPLY_PS);
      end
      vtx_valid = record.vtx_valid;
      vtx_data = record.vtx_data;
      frag_valid = record.frag_valid;
      frag_data = record.frag_data;
      tex_valid = record.tex_valid;
      tex_slot = record.tex_slot;
      cmp_valid = record.cmp_valid;
      cmp_slot = record.cmp_slot;
      cmp_pred = record.cmp_pred;
      cmp_result = record.cmp_result;
      wait_ps(cycle > 1 ? core_period_ps - APPLY_PS - CHECK_PS : core_period_ps - CHECK_PS);
      compare_core(cycle, record);
      foreach (figure_names[i]) begin
        if (cycle >= figure_from[i] && cycle < figure_to[i] && issue_valid === 1'b1) begin
          figure_count[i]++;
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    fab_record_t record;
    wait (loaded);
    for (int cycle = 1; cycle <= fab_records.size(); cycle++) begin
      record = fab_records[cycle - 1];
      if (cycle > 1) begin
        @(posedge fab_clk);
        wait_ps(APPLY_PS);
      end
      ahb_hsel = record.hsel;
      ahb_haddr = record.haddr;
      ahb_htrans = record.htrans;
      ahb_hwrite = record.hwrite;
      ahb_hsize = record.hsize;
      ahb_hwdata = record.hwdata;
      ahb_hready = record.hready;
      if (cycle > 1) begin
        wait_ps(FAB_PERIOD_PS - APPLY_PS - CHECK_PS);
      end else begin
        wait_ps(FAB_OFFSET_PS - CHECK_PS);
      end
      compare_fab(cycle, record);
    end
    fab_done = 1'b1;
  end

  // resets change at their own times, between edges
  // the elapsed time is counted here, since $realtime may be rounded to the time unit
  initial begin
    longint elapsed_ps;
    elapsed_ps = 0;
    wait (loaded);
    elapsed_ps = longint'($realtime * 1000.0);
    foreach (reset_events[i]) begin
      wait_ps(reset_events[i].time_ps - elapsed_ps);
      elapsed_ps = reset_events[i].time_ps;
      if (reset_events[i].fabric) begin
        fab_rst_n = reset_events[i].level;
      end else begin
        core_rst_n = reset_events[i].level;
      end
    end
  end

  // end of run and figures
  initial begin
    wait (loaded && core_done && fab_done);
    if (!failed) begin
      foreach (figure_names[i]) begin
        $display("FIGURE %s %0.4f", figure_names[i],
                 real'(figure_count[i]) / real'(figure_to[i] - figure_from[i]));
      end
      $display("cycles run: %0d core, %0d fabric", core_records.size(), fab_records.size());
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog, in case a clock or a process stalls
  initial begin
    wait (loaded);
    wait_ps((longint'(core_records.size()) + 4) * core_period_ps
            + (longint'(fab_records.size()) + 4) * FAB_PERIOD_PS + 1000000);
    fail("watchdog: the run did not finish in time");
  end

endmodule
