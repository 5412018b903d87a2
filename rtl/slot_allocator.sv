module slot_allocator #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [SLOTS-1:0] resident,
  input  logic             vertex_head,
  input  logic             fragment_head,
  input  logic             lanes_busy,
  input  logic [7:0]       bound,
  output logic             launch_valid,
  output logic             launch_queue,
  output logic [SLOTS-1:0] launch_select,
  output logic [SLOTS-1:0] launch_at_or_above,
  output logic [5:0]       launch_slot,
  output logic             vertex_pop,
  output logic             fragment_pop
);

  // lowest and highest free slot
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] lowest;
  logic [SLOTS-1:0] highest;
  logic [SLOTS-1:0] none_below;
  logic [SLOTS-1:0] some_at_or_above;

  assign free = ~resident;

  always_comb begin
    logic [SLOTS-1:0] lower;
    logic [SLOTS-1:0] higher;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lower = ((SLOTS)'(1) << slot) - (SLOTS)'(1);
      higher = ~lower & ~((SLOTS)'(1) << slot);
      none_below[slot] = ~|(free & lower);
      some_at_or_above[slot] = |(free & ~lower);
      lowest[slot] = free[slot] & none_below[slot];
      highest[slot] = free[slot] & ~|(free & higher);
    end
  end

  // queue choice with the launch bound
  logic       launch_possible;
  logic       vertex_first;
  logic [7:0] bound_count;

  assign launch_possible = ~lanes_busy & (|free);
  assign vertex_first = vertex_head & (~fragment_head | (bound_count >= bound));
  assign vertex_pop = launch_possible & vertex_first;
  assign fragment_pop = launch_possible & fragment_head & ~vertex_first;
  assign launch_valid = vertex_pop | fragment_pop;
  assign launch_queue = fragment_pop;
  assign launch_select = vertex_pop ? lowest : (fragment_pop ? highest : '0);

  // rows of the age matrix that the launch writes, without waiting for the one-hot select
  assign launch_at_or_above = ({SLOTS{vertex_pop}} & none_below) | ({SLOTS{fragment_pop}} & some_at_or_above);

  always_comb begin
    launch_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      launch_slot = launch_slot | ({6{launch_select[slot]}} & 6'(slot));
    end
  end

  // launch bound counter
  logic bound_clock;

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (reset | vertex_pop | (fragment_pop & vertex_head)),
    .test_enable (scan_en),
    .gclk        (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    if (reset) begin
      bound_count <= '0;
    end else if (vertex_pop) begin
      bound_count <= '0;
    end else if (bound_count != 8'd255) begin
      bound_count <= bound_count + 8'd1;
    end
  end

endmodule
