module program_store
  import tsq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // P2 item
  input  logic        p2_valid,
  input  item_t       p2,
  input  logic [9:0]  context_pc,
  input  logic [9:0]  vtx_base,
  input  logic [9:0]  frag_base,
  output logic [9:0]  fetch_pc,

  // P3 item
  input  logic        p3_valid,
  input  fetched_t    p3,

  // store access from the fabric side
  input  logic        store_write,
  input  logic [9:0]  store_index,
  input  logic        store_half,
  input  logic [31:0] store_wdata,
  output logic        store_done,
  output logic [31:0] store_rdata,

  // instruction register
  output logic [63:0] instruction
);

  // P2 address: the context PC, or a base or store index picked while the context SRAM is read
  logic       p2_fetch;
  logic       p2_store;
  logic       access;
  logic [9:0] other_pc;

  assign p2_fetch = p2_valid & ~p2.bubble;
  assign p2_store = p2_valid & p2.bubble & (p2.kind == BUBBLE_STORE);
  assign access = p2_fetch | p2_store;
  assign other_pc = p2.bubble ? store_index : (p2.queue ? frag_base : vtx_base);
  assign fetch_pc = (p2.bubble | p2.fresh) ? other_pc : context_pc;

  // banks
  logic [63:0] write_mask;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign write_mask = store_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_prog u_prog_ram_lo (
    .clk     (clk),
    .en      (access & ~fetch_pc[9]),
    .wr      (p2_store & store_write),
    .addr    (fetch_pc[8:0]),
    .wr_data ({store_wdata, store_wdata}),
    .wr_mask (write_mask),
    .rd_data (read_low)
  );

  sram_prog u_prog_ram_hi (
    .clk     (clk),
    .en      (access & fetch_pc[9]),
    .wr      (p2_store & store_write),
    .addr    (fetch_pc[8:0]),
    .wr_data ({store_wdata, store_wdata}),
    .wr_mask (write_mask),
    .rd_data (read_high)
  );

  // bank select for P3
  logic bank;
  logic bank_clock;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (reset | access),
    .test_enable (scan_en),
    .gclk        (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    if (reset) begin
      bank <= 1'b0;
    end else begin
      bank <= fetch_pc[9];
    end
  end

  // P3 bank mux; reset is folded into the one-hot selects so that nothing else follows the SRAM
  logic        select_low;
  logic        select_high;
  logic [63:0] bank_data;
  logic        instruction_clock;

  assign select_low = ~bank & ~reset;
  assign select_high = bank & ~reset;
  assign bank_data = ({64{select_low}} & read_low) | ({64{select_high}} & read_high);

  clock_gate u_instruction_gate (
    .clk         (clk),
    .enable      (reset | (p3_valid & ~p3.bubble)),
    .test_enable (scan_en),
    .gclk        (instruction_clock)
  );

  always_ff @(posedge instruction_clock) begin
    instruction <= bank_data;
  end

  // store read half
  assign store_done = p3_valid & p3.bubble & (p3.kind == BUBBLE_STORE);
  assign store_rdata = store_half ? bank_data[63:32] : bank_data[31:0];

endmodule
