module scoreboard_miter #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             tex_valid,
  input  logic [5:0]       tex_slot,
  input  logic             cmp_valid,
  input  logic [5:0]       cmp_slot,
  input  logic [2:0]       cmp_pred,
  input  logic [3:0]       cmp_result,
  input  logic [SLOTS-1:0] launch_select,
  input  logic             launch_queue,
  input  logic [SLOTS-1:0] grant,
  input  logic             update_valid,
  input  logic [5:0]       update_slot,
  input  logic             update_done,
  input  logic             update_instruction,
  input  logic             update_wait,
  input  logic             update_texture,
  input  logic             update_compare,
  input  logic [3:0]       update_compare_mask,
  input  logic             update_end,
  input  logic             lane_write_busy
);

  typedef struct packed {
    logic             held_any;
    logic             compare_write;
    logic [5:0]       compare_slot;
    logic [2:0]       compare_pred;
    logic [3:0]       compare_result;
    logic [3:0]       compare_mask;
    logic [SLOTS-1:0] resident;
    logic [SLOTS-1:0] fresh;
    logic [SLOTS-1:0] ready_fragment;
    logic [SLOTS-1:0] ready_vertex;
    logic [6:0]       resident_count;
    logic             err_tex;
    logic [5:0]       err_tex_slot;
    logic             err_cmp;
    logic [5:0]       err_cmp_slot;
  } outputs_t;

  outputs_t gated;
  outputs_t open;

  // the two copies
  // Both are the unchanged scoreboard.sv. The formal script gives every clock gate of
  // u_open the model that a free input can open.
  scoreboard #(
    .SLOTS (SLOTS)
  ) u_gated (
    .clk, .reset, .scan_en, .tex_valid, .tex_slot, .cmp_valid, .cmp_slot, .cmp_pred, .cmp_result,
    .launch_select, .launch_queue, .grant, .update_valid, .update_slot, .update_done,
    .update_instruction, .update_wait, .update_texture, .update_compare, .update_compare_mask,
    .update_end, .lane_write_busy,
    .held_any       (gated.held_any),
    .compare_write  (gated.compare_write),
    .compare_slot   (gated.compare_slot),
    .compare_pred   (gated.compare_pred),
    .compare_result (gated.compare_result),
    .compare_mask   (gated.compare_mask),
    .resident       (gated.resident),
    .fresh          (gated.fresh),
    .ready_fragment (gated.ready_fragment),
    .ready_vertex   (gated.ready_vertex),
    .resident_count (gated.resident_count),
    .err_tex        (gated.err_tex),
    .err_tex_slot   (gated.err_tex_slot),
    .err_cmp        (gated.err_cmp),
    .err_cmp_slot   (gated.err_cmp_slot)
  );

  scoreboard #(
    .SLOTS (SLOTS)
  ) u_open (
    .clk, .reset, .scan_en, .tex_valid, .tex_slot, .cmp_valid, .cmp_slot, .cmp_pred, .cmp_result,
    .launch_select, .launch_queue, .grant, .update_valid, .update_slot, .update_done,
    .update_instruction, .update_wait, .update_texture, .update_compare, .update_compare_mask,
    .update_end, .lane_write_busy,
    .held_any       (open.held_any),
    .compare_write  (open.compare_write),
    .compare_slot   (open.compare_slot),
    .compare_pred   (open.compare_pred),
    .compare_result (open.compare_result),
    .compare_mask   (open.compare_mask),
    .resident       (open.resident),
    .fresh          (open.fresh),
    .ready_fragment (open.ready_fragment),
    .ready_vertex   (open.ready_vertex),
    .resident_count (open.resident_count),
    .err_tex        (open.err_tex),
    .err_tex_slot   (open.err_tex_slot),
    .err_cmp        (open.err_cmp),
    .err_cmp_slot   (open.err_cmp_slot)
  );

  // reset in the first cycle, checked from the next
  // Both copies start from any state. Every later input is free, reset included.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) checking <= 1'b1;
  end

  always_comb begin
    if (!checking) first_cycle_reset: assume (reset);
  end

  // outputs
  always_comb begin
    if (checking) begin
      held_any_equal: assert (gated.held_any == open.held_any);
      compare_write_equal: assert (gated.compare_write == open.compare_write);
      compare_slot_equal: assert (gated.compare_slot == open.compare_slot);
      compare_pred_equal: assert (gated.compare_pred == open.compare_pred);
      compare_result_equal: assert (gated.compare_result == open.compare_result);
      compare_mask_equal: assert (gated.compare_mask == open.compare_mask);
      resident_equal: assert (gated.resident == open.resident);
      fresh_equal: assert (gated.fresh == open.fresh);
      ready_fragment_equal: assert (gated.ready_fragment == open.ready_fragment);
      ready_vertex_equal: assert (gated.ready_vertex == open.ready_vertex);
      resident_count_equal: assert (gated.resident_count == open.resident_count);
      err_tex_equal: assert (gated.err_tex == open.err_tex);
      err_tex_slot_equal: assert (gated.err_tex_slot == open.err_tex_slot);
      err_cmp_equal: assert (gated.err_cmp == open.err_cmp);
      err_cmp_slot_equal: assert (gated.err_cmp_slot == open.err_cmp_slot);
    end
  end

  // port registers
  always_comb begin
    if (checking) begin
      port_registers_equal: assert ({u_gated.texture_valid, u_gated.texture_slot, u_gated.result_valid,
                                     u_gated.result_slot, u_gated.result_pred, u_gated.result_bits}
                                    == {u_open.texture_valid, u_open.texture_slot, u_open.result_valid,
                                        u_open.result_slot, u_open.result_pred, u_open.result_bits});
    end
  end

  // slot registers and the ready rule
  // These assertions strengthen the induction. Every one of them is proven with the outputs, and
  // a register left out of them can only leave the proof undecided, never pass it wrongly.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [26:0] gated_state;
    logic [26:0] open_state;
    logic        ready;

    assign gated_state = {u_gated.g_slot[slot].is_resident, u_gated.g_slot[slot].is_fragment,
                          u_gated.g_slot[slot].is_fresh, u_gated.g_slot[slot].is_in_flight,
                          u_gated.g_slot[slot].is_waiting, u_gated.g_slot[slot].has_compare,
                          u_gated.g_slot[slot].has_end, u_gated.g_slot[slot].count,
                          u_gated.g_slot[slot].has_held, u_gated.g_slot[slot].pred,
                          u_gated.g_slot[slot].result, u_gated.g_slot[slot].mask,
                          u_gated.g_slot[slot].is_ready_fragment, u_gated.g_slot[slot].is_ready_vertex};
    assign open_state = {u_open.g_slot[slot].is_resident, u_open.g_slot[slot].is_fragment,
                         u_open.g_slot[slot].is_fresh, u_open.g_slot[slot].is_in_flight,
                         u_open.g_slot[slot].is_waiting, u_open.g_slot[slot].has_compare,
                         u_open.g_slot[slot].has_end, u_open.g_slot[slot].count,
                         u_open.g_slot[slot].has_held, u_open.g_slot[slot].pred,
                         u_open.g_slot[slot].result, u_open.g_slot[slot].mask,
                         u_open.g_slot[slot].is_ready_fragment, u_open.g_slot[slot].is_ready_vertex};

    assign ready = u_gated.g_slot[slot].is_resident
                 & ~u_gated.g_slot[slot].is_in_flight
                 & ~u_gated.g_slot[slot].has_compare
                 & ~u_gated.g_slot[slot].has_end
                 & (u_gated.g_slot[slot].count != 4'd15)
                 & (~u_gated.g_slot[slot].is_waiting | (u_gated.g_slot[slot].count == 4'd0));

    always_comb begin
      if (checking) begin
        registers_equal: assert (gated_state == open_state);
        ready_fragment_rule: assert (u_gated.g_slot[slot].is_ready_fragment == (ready & u_gated.g_slot[slot].is_fragment));
        ready_vertex_rule: assert (u_gated.g_slot[slot].is_ready_vertex == (ready & ~u_gated.g_slot[slot].is_fragment));
      end
    end
  end

endmodule
