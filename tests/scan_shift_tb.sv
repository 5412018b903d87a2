`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN = 32;
  localparam real PERIOD_NS = 40.0;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         vtx_ready;
  logic         frag_ready;
  logic         issue_valid;
  logic [5:0]   issue_slot;
  logic [119:0] issue_op;
  logic [3:0]   issue_mask;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  tsq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .vtx_valid     (1'b0),
    .vtx_data      (64'd0),
    .vtx_ready     (vtx_ready),
    .frag_valid    (1'b0),
    .frag_data     (64'd0),
    .frag_ready    (frag_ready),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_op      (issue_op),
    .issue_mask    (issue_mask),
    .tex_valid     (1'b0),
    .tex_slot      (6'd0),
    .cmp_valid     (1'b0),
    .cmp_slot      (6'd0),
    .cmp_pred      (3'd0),
    .cmp_result    (4'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks in phase at the shift period
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) fab_clk = ~fab_clk;

  // chain lengths from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  bit fabric [CHAINS];
  int longest;
  int seed = 1;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL expected +chains=%0d", CHAINS);
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL no +length%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      value = 0;
      void'($value$plusargs($sformatf("fabric%0d=%%d", chain), value));
      fabric[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // patterns
  // Each chain gets its own pseudo-random pattern of its length plus a margin. The bits behind the
  // pattern are the complement of its last bit, so that a chain one register short fails on that bit.
  bit pattern [CHAINS][MAX_LENGTH + MARGIN];
  int pattern_length [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unsigned state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1)) ^ seed;
      pattern_length[chain] = length[chain] + MARGIN;
      for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // shift
  // A chain's input is driven and its output read at the falling edge of its own clock. At the
  // falling edge numbered k, counted from 0, scan_out shows pattern bit k - length.
  int errors [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = fabric[chain] ? fab_clk : core_clk;
    int shifts = 0;
    bit done = 1'b0;

    always @(negedge clock) begin
      if (pattern_length[chain] != 0 && !done) begin
        int bit_index;
        bit expected;
        bit_index = shifts - length[chain];
        if (bit_index >= 0) begin
          expected = pattern[chain][bit_index] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("SCAN MISMATCH chain %0d bit %0d after %0d shifts: expected %b, scan_out %b", chain,
                       bit_index, shifts, expected, scan_out[chain]);
            end
            errors[chain]++;
          end
          checked[chain]++;
          if (bit_index == pattern_length[chain] - 1) begin
            done = 1'b1;
            finished++;
          end
        end
        if (shifts < pattern_length[chain]) begin
          scan_in[chain] <= pattern[chain][shifts];
        end else begin
          scan_in[chain] <= ~pattern[chain][pattern_length[chain] - 1];
        end
        shifts++;
      end
    end
  end

  // verdict
  initial begin
    int failed;
    #2;
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d clock %s bits %0d wrong %0d", chain, length[chain],
               fabric[chain] ? "fab_clk" : "core_clk", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_length[chain]) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #((2 * longest + MARGIN + 8) * PERIOD_NS);
    $error("SCAN FAIL shifting did not finish");
    $finish;
  end

endmodule
