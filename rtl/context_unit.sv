module context_unit
  import tsq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // P1 item from the arbiter
  input  logic        p1_valid,
  input  item_t       p1,

  // P2 item and the program-store address
  output logic        p2_valid,
  output item_t       p2,
  output logic [9:0]  context_pc,
  input  logic [9:0]  fetch_pc,

  // P3 item to the issue unit
  output logic        p3_valid,
  output fetched_t    p3,

  // write-back of the item in P4
  input  logic        context_write,
  input  logic [7:0]  context_address,
  input  logic [31:0] context_data,
  input  logic        lane_write,
  input  logic [7:0]  lane_address,
  input  logic [63:0] lane_data,
  input  logic [63:0] lane_mask,

  // held compare result
  input  logic        compare_write,
  input  logic [5:0]  compare_slot,
  input  logic [2:0]  compare_pred,
  input  logic [3:0]  compare_result,
  input  logic [3:0]  compare_mask,

  // launch
  input  logic        launch_valid,
  input  logic [5:0]  launch_slot,
  input  logic [63:0] launch_data
);

  // port A in P1
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] context_read;
  logic [63:0] lane_read;

  assign read_enable = p1_valid & (~p1.bubble | (p1.kind == BUBBLE_ELSE) | (p1.kind == BUBBLE_ENDIF) | (p1.kind == BUBBLE_ENDLOOP));
  assign read_address = {p1.slot, p1.level};

  // port B of the lane SRAMs: write-back, then a held compare result, then a launch
  logic [7:0]  lane_write_address;
  logic [63:0] lane_write_data;
  logic [63:0] lane_write_mask;
  logic        lane_write_enable;
  logic [15:0] compare_bit;

  assign compare_bit = (compare_pred == 3'd0) ? 16'd0 : (16'd1 << (4'd7 + 4'(compare_pred)));
  assign lane_write_enable = lane_write | compare_write | launch_valid;
  assign lane_write_address = ({8{lane_write}} & lane_address)
                            | ({8{compare_write}} & {compare_slot, 2'b00})
                            | ({8{launch_valid}} & {launch_slot, 2'b00});

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_write_data[16 * lane +: 16] = ({16{lane_write}} & lane_data[16 * lane +: 16])
                                       | ({16{compare_write & compare_result[lane]}} & compare_bit)
                                       | ({16{launch_valid}} & launch_data[16 * lane +: 16]);
      lane_write_mask[16 * lane +: 16] = ({16{lane_write}} & lane_mask[16 * lane +: 16])
                                       | ({16{compare_write & compare_mask[lane]}} & compare_bit)
                                       | {16{launch_valid}};
    end
  end

  // SRAMs
  sram_ctx u_ctx_ram (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (context_read),
    .wr_en   (context_write),
    .wr_addr (context_address),
    .wr_data (context_data),
    .wr_mask ({32{1'b1}})
  );

  sram_lane u_lane_ram0 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (lane_read[15:0]),
    .wr_en   (lane_write_enable),
    .wr_addr (lane_write_address),
    .wr_data (lane_write_data[15:0]),
    .wr_mask (lane_write_mask[15:0])
  );

  sram_lane u_lane_ram1 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (lane_read[31:16]),
    .wr_en   (lane_write_enable),
    .wr_addr (lane_write_address),
    .wr_data (lane_write_data[31:16]),
    .wr_mask (lane_write_mask[31:16])
  );

  sram_lane u_lane_ram2 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (lane_read[47:32]),
    .wr_en   (lane_write_enable),
    .wr_addr (lane_write_address),
    .wr_data (lane_write_data[47:32]),
    .wr_mask (lane_write_mask[47:32])
  );

  sram_lane u_lane_ram3 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (lane_read[63:48]),
    .wr_en   (lane_write_enable),
    .wr_addr (lane_write_address),
    .wr_data (lane_write_data[63:48]),
    .wr_mask (lane_write_mask[63:48])
  );

  // P2 register
  logic p2_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (reset | p1_valid),
    .test_enable (scan_en),
    .gclk        (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    if (reset) begin
      p2 <= '0;
    end else begin
      p2 <= p1;
    end
  end

  assign context_pc = context_read[9:0];

  // P3 register
  fetched_t p3_next;
  logic     p3_clock;

  always_comb begin
    p3_next.bubble = p2.bubble;
    p3_next.kind = p2.kind;
    p3_next.slot = p2.slot;
    p3_next.queue = p2.queue;
    p3_next.fresh = p2.fresh;
    p3_next.level = p2.level;
    p3_next.pc = p2.bubble ? p2.data[9:0] : fetch_pc;
    p3_next.depth = p2.fresh ? 2'd0 : context_read[11:10];
    p3_next.lanes = (p2.bubble & (p2.kind == BUBBLE_IF)) ? p2.data : lane_read;
    p3_next.loop_start = context_read[9:0];
    p3_next.loop_count = (p2.bubble & (p2.kind == BUBBLE_LOOP)) ? p2.data[17:10] : context_read[17:10];
    p3_next.active = p2.data[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (reset | p2_valid),
    .test_enable (scan_en),
    .gclk        (p3_clock)
  );

  always_ff @(posedge p3_clock) begin
    if (reset) begin
      p3 <= '0;
    end else begin
      p3 <= p3_next;
    end
  end

  // port checks, off while the reset is high or still unknown
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0({lane_write, compare_write, launch_valid}));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable && context_write && read_address == context_address));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable && lane_write_enable && read_address == lane_write_address));

endmodule
