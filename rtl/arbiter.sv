module arbiter
  import tsq_pkg::*;
#(
  parameter int SLOTS = 64
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // slot state
  input  logic [SLOTS-1:0]            ready_fragment,
  input  logic [SLOTS-1:0]            ready_vertex,
  input  logic [SLOTS-1:0][SLOTS-1:0] older,
  input  logic [SLOTS-1:0]            fresh,
  input  logic [7:0]                  bound,

  // skipped picks
  input  logic                        store_req,
  output logic                        store_grant,
  input  logic                        access_valid,
  input  access_t                     access_head,
  output logic                        access_pop,

  // pick
  output logic [SLOTS-1:0]            grant,
  output logic                        pick_valid,
  output logic [5:0]                  pick_slot,
  output logic                        p1_valid,
  output item_t                       p1
);

  // oldest ready slot of each queue
  logic [SLOTS-1:0] win_fragment;
  logic [SLOTS-1:0] win_vertex;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_win
    localparam logic [SLOTS-1:0] SELF = (SLOTS)'(1) << slot;

    assign win_fragment[slot] = ready_fragment[slot] & (&(~ready_fragment | older[slot] | SELF));
    assign win_vertex[slot] = ready_vertex[slot] & (&(~ready_vertex | older[slot] | SELF));
  end

  // queue choice with the vertex bound
  logic       fragment_any;
  logic       vertex_any;
  logic       pick_enable;
  logic       choose_fragment;
  logic [7:0] bound_count;
  logic       bound_below;

  assign fragment_any = |ready_fragment;
  assign vertex_any = |ready_vertex;
  assign bound_below = bound_count < bound;
  assign choose_fragment = fragment_any & (~vertex_any | bound_below);

  // store access first, then the extra-access queue, then a pick
  assign store_grant = store_req;
  assign access_pop = ~store_req & access_valid;
  assign pick_enable = ~store_req & ~access_valid;

  assign grant = {SLOTS{pick_enable}} & (choose_fragment ? win_fragment : win_vertex);
  assign pick_valid = pick_enable & (fragment_any | vertex_any);

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_slot = pick_slot | ({6{grant[slot]}} & 6'(slot));
    end
  end

  // bound counter
  logic bound_enable;
  logic bound_clock;

  assign bound_enable = reset | (pick_enable & vertex_any);

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_enable),
    .test_enable (scan_en),
    .gclk        (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    if (reset) begin
      bound_count <= '0;
    end else if (!choose_fragment) begin
      bound_count <= '0;
    end else if (bound_count != 8'd255) begin
      bound_count <= bound_count + 8'd1;
    end
  end

  // P1 register
  logic  p1_valid_next;
  item_t p1_next;
  logic  p1_clock;

  assign p1_valid_next = store_req | access_valid | pick_valid;

  always_comb begin
    p1_next = '0;
    if (store_req) begin
      p1_next.bubble = 1'b1;
      p1_next.kind = BUBBLE_STORE;
    end else if (access_valid) begin
      p1_next.bubble = 1'b1;
      p1_next.kind = access_head.kind;
      p1_next.slot = access_head.slot;
      p1_next.level = access_head.level;
      p1_next.data = access_head.data;
    end else begin
      p1_next.slot = pick_slot;
      p1_next.queue = choose_fragment;
      p1_next.fresh = |(grant & fresh);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p1_valid_next;
    end
  end

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (reset | p1_valid_next),
    .test_enable (scan_en),
    .gclk        (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    if (reset) begin
      p1 <= '0;
    end else begin
      p1 <= p1_next;
    end
  end

endmodule
