`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.474;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam real FAB_OFFSET_NS = 3.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int AFTER_ACCESS_CYCLES = 200;

  // AHB-Lite
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;
  localparam logic [2:0] Word = 3'b010;
  localparam logic [13:0] AddressCtrl = 14'h2000;
  localparam logic [13:0] AddressBound = 14'h200C;
  localparam logic [13:0] AddressStatus = 14'h2010;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = Idle;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = Word;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         vtx_ready;
  logic         frag_ready;
  logic         issue_valid;
  logic [5:0]   issue_slot;
  logic [119:0] issue_op;
  logic [3:0]   issue_mask;
  logic [8:0]   scan_out;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(FAB_OFFSET_NS);
    forever #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;
  end

  int core_cycle = 0;
  int fab_cycle = 0;
  int release_core_cycle;
  int release_fab_cycle;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  // control outputs
  localparam int SIGNALS = 8;
  localparam string NAMES [SIGNALS] = '{"vtx_ready", "frag_ready", "issue_valid", "issue_mask", "issue_slot",
                                        "ahb_hreadyout", "ahb_hresp", "issue_op"};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(vtx_ready);
      1: return $isunknown(frag_ready);
      2: return $isunknown(issue_valid);
      3: return $isunknown(issue_mask);
      4: return $isunknown(issue_slot);
      5: return $isunknown(ahb_hreadyout);
      6: return $isunknown(ahb_hresp);
      default: return $isunknown(issue_op);
    endcase
  endfunction

  // checks at every edge of both clocks once both resets have acted
  bit checking = 1'b0;
  int unknown_edges [SIGNALS];
  int edges = 0;
  string phase = "idle";

  always @(core_clk or fab_clk) begin
    if (checking) begin
      edges++;
      for (int index = 0; index < SIGNALS; index++) begin
        if (unknown(index)) begin
          if (unknown_edges[index] == 0) begin
            $display("RESET X %s unknown at %0.3f ns (%s, core cycle %0d and fabric cycle %0d after release)",
                     NAMES[index], $realtime, phase, core_cycle - release_core_cycle,
                     fab_cycle - release_fab_cycle);
          end
          unknown_edges[index]++;
        end
      end
    end
  end

  // bus transfers
  task automatic transfer(input logic [13:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = Nonseq;
    ahb_hwrite = write;
    ahb_hsize = Word;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = Idle;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fab_clk);
      #1;
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      $error("RESET X FAIL access to 0x%h got hresp %b", address, ahb_hresp);
    end
  endtask

  // sequence
  int start_unknown;
  logic [31:0] read_data;

  initial begin
    // the start must be unknown, or the check proves nothing
    #0.1;
    start_unknown = 0;
    for (int index = 0; index < SIGNALS; index++) start_unknown += unknown(index);
    $display("outputs unknown at the start: %0d of %0d", start_unknown, SIGNALS);
    if (start_unknown == 0) begin
      $error("RESET X FAIL no control output is unknown before reset, so the start is not all-X");
    end

    // both resets asserted from the start, each held for its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #1 fab_rst_n = 1'b1;
      end
    join
    release_core_cycle = core_cycle;
    release_fab_cycle = fab_cycle;
    checking = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // register writes and reads
    phase = "register access";
    transfer(AddressBound, 1'b1, 32'h0000_005A, read_data);
    transfer(AddressBound, 1'b0, 32'h0, read_data);
    if (read_data !== 32'h0000_005A) begin
      $error("RESET X FAIL BOUND reads 0x%h after a write of 0x5A", read_data);
    end
    transfer(AddressStatus, 1'b0, 32'h0, read_data);
    $display("STATUS reads 0x%h", read_data);
    transfer(AddressCtrl, 1'b1, 32'h0000_0001, read_data);

    // idle with launches enabled
    phase = "after the register access";
    repeat (AFTER_ACCESS_CYCLES) @(posedge core_clk);

    report();
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%s unknown at %0d of %0d edges", NAMES[index], unknown_edges[index], edges);
      if (unknown_edges[index] != 0) failed++;
    end
    if (failed != 0) begin
      $error("RESET X FAIL %0d control outputs unknown after reset", failed);
    end else begin
      $display("RESET X PASS %0d control outputs known at %0d edges", SIGNALS, edges);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #((CORE_RESET_CYCLES + IDLE_CYCLES + AFTER_ACCESS_CYCLES + 200) * CORE_PERIOD_NS);
    $error("RESET X FAIL the sequence did not finish");
    $finish;
  end

endmodule
