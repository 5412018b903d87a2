module scoreboard #(
  parameter int SLOTS = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // texture returns and compare results from the ports
  input  logic             tex_valid,
  input  logic [5:0]       tex_slot,
  input  logic             cmp_valid,
  input  logic [5:0]       cmp_slot,
  input  logic [2:0]       cmp_pred,
  input  logic [3:0]       cmp_result,

  // launch and pick
  input  logic [SLOTS-1:0] launch_select,
  input  logic             launch_queue,
  input  logic [SLOTS-1:0] grant,

  // write-back of the item in P4
  input  logic             update_valid,
  input  logic [5:0]       update_slot,
  input  logic             update_done,
  input  logic             update_instruction,
  input  logic             update_wait,
  input  logic             update_texture,
  input  logic             update_compare,
  input  logic [3:0]       update_compare_mask,
  input  logic             update_end,

  // held compare result to the lane write port
  input  logic             lane_write_busy,
  output logic             held_any,
  output logic             compare_write,
  output logic [5:0]       compare_slot,
  output logic [2:0]       compare_pred,
  output logic [3:0]       compare_result,
  output logic [3:0]       compare_mask,

  // slot state
  output logic [SLOTS-1:0] resident,
  output logic [SLOTS-1:0] fresh,
  output logic [SLOTS-1:0] ready_fragment,
  output logic [SLOTS-1:0] ready_vertex,

  // status and errors
  output logic [6:0]       resident_count,
  output logic             err_tex,
  output logic [5:0]       err_tex_slot,
  output logic             err_cmp,
  output logic [5:0]       err_cmp_slot
);

  // port registers
  logic       texture_valid;
  logic [5:0] texture_slot;
  logic       result_valid;
  logic [5:0] result_slot;
  logic [2:0] result_pred;
  logic [3:0] result_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      texture_valid <= 1'b0;
      texture_slot <= '0;
      result_valid <= 1'b0;
      result_slot <= '0;
      result_pred <= '0;
      result_bits <= '0;
    end else begin
      texture_valid <= tex_valid;
      texture_slot <= tex_slot;
      result_valid <= cmp_valid;
      result_slot <= cmp_slot;
      result_pred <= cmp_pred;
      result_bits <= cmp_result;
    end
  end

  // per-slot state
  logic [SLOTS-1:0] held_valid;
  logic [2:0]       held_pred [SLOTS];
  logic [3:0]       held_result [SLOTS];
  logic [3:0]       held_mask [SLOTS];

  logic [SLOTS-1:0] texture_accept;
  logic [SLOTS-1:0] result_accept;
  logic [SLOTS-1:0] compare_select;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       update_hit;
    logic       texture_hit;
    logic       result_hit;
    logic       written;
    logic       release_slot;
    logic       launch;
    logic       pick;
    logic       slot_enable;
    logic       slot_clock;
    logic       resident_next;
    logic       queue_next;
    logic       in_flight_kept;
    logic       waiting_next;
    logic       compare_pending_next;
    logic       end_pending_next;
    logic [3:0] count_next;
    logic       ready_kept;

    // slot registers
    logic       is_resident;
    logic       is_fragment;
    logic       is_fresh;
    logic       is_in_flight;
    logic       is_waiting;
    logic       has_compare;
    logic       has_end;
    logic [3:0] count;
    logic       has_held;
    logic [2:0] pred;
    logic [3:0] result;
    logic [3:0] mask;
    logic       is_ready_fragment;
    logic       is_ready_vertex;

    // events of this cycle
    assign launch = launch_select[slot];
    assign pick = grant[slot];
    assign update_hit = update_valid & (update_slot == slot);
    assign texture_hit = texture_valid & (texture_slot == slot);
    assign result_hit = result_valid & (result_slot == slot);
    assign texture_accept[slot] = texture_hit & is_resident & (count != 4'd0);
    assign result_accept[slot] = result_hit & is_resident & has_compare & ~has_held;
    assign written = compare_write & compare_select[slot];
    assign release_slot = is_resident & has_end & (count == 4'd0) & ~has_compare;

    // next state apart from the pick
    assign resident_next = launch | (is_resident & ~release_slot);
    assign queue_next = launch ? launch_queue : is_fragment;
    assign in_flight_kept = ~launch & is_in_flight & ~(update_hit & update_done);
    assign waiting_next = ~launch & ((update_hit & update_instruction) ? update_wait : is_waiting);
    assign compare_pending_next = ~launch & ((update_hit & update_compare) | (has_compare & ~written));
    assign end_pending_next = ~launch & (has_end | (update_hit & update_end));
    assign count_next = launch ? 4'd0 : count + {3'd0, update_hit & update_texture} - {3'd0, texture_accept[slot]};

    assign ready_kept = resident_next
                      & ~in_flight_kept
                      & ~compare_pending_next
                      & ~end_pending_next
                      & (count_next != 4'd15)
                      & (~waiting_next | (count_next == 4'd0));

    assign slot_enable = reset | launch | pick | update_hit | texture_accept[slot] | result_accept[slot] | written | release_slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (reset) begin
        is_resident <= 1'b0;
        is_fragment <= 1'b0;
        is_fresh <= 1'b0;
        is_in_flight <= 1'b0;
        is_waiting <= 1'b0;
        has_compare <= 1'b0;
        has_end <= 1'b0;
        count <= '0;
        has_held <= 1'b0;
        pred <= '0;
        result <= '0;
        mask <= '0;
        is_ready_fragment <= 1'b0;
        is_ready_vertex <= 1'b0;
      end else begin
        is_resident <= resident_next;
        is_fragment <= queue_next;
        is_fresh <= launch | (is_fresh & ~pick);
        is_in_flight <= pick | in_flight_kept;
        is_waiting <= waiting_next;
        has_compare <= compare_pending_next;
        has_end <= end_pending_next;
        count <= count_next;
        has_held <= ~launch & (result_accept[slot] | (has_held & ~written));

        // the held result and compare mask are read only behind their valid bits, so a launch leaves them
        if (result_accept[slot]) begin
          pred <= result_pred;
          result <= result_bits;
        end
        if (update_hit & update_compare) begin
          mask <= update_compare_mask;
        end

        is_ready_fragment <= ready_kept & queue_next & ~pick;
        is_ready_vertex <= ready_kept & ~queue_next & ~pick;
      end
    end

    assign resident[slot] = is_resident;
    assign fresh[slot] = is_fresh;
    assign ready_fragment[slot] = is_ready_fragment;
    assign ready_vertex[slot] = is_ready_vertex;
    assign held_valid[slot] = has_held;
    assign held_pred[slot] = pred;
    assign held_result[slot] = result;
    assign held_mask[slot] = mask;
  end

  // lowest slot with a held result
  always_comb begin
    logic [SLOTS-1:0] lower;
    compare_select = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lower = ((SLOTS)'(1) << slot) - (SLOTS)'(1);
      compare_select[slot] = held_valid[slot] & ~|(held_valid & lower);
    end
  end

  assign held_any = |held_valid;
  assign compare_write = held_any & ~lane_write_busy;

  always_comb begin
    compare_slot = '0;
    compare_pred = '0;
    compare_result = '0;
    compare_mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      compare_slot = compare_slot | ({6{compare_select[slot]}} & 6'(slot));
      compare_pred = compare_pred | ({3{compare_select[slot]}} & held_pred[slot]);
      compare_result = compare_result | ({4{compare_select[slot]}} & held_result[slot]);
      compare_mask = compare_mask | ({4{compare_select[slot]}} & held_mask[slot]);
    end
  end

  // stray responses
  assign err_tex = texture_valid & ~|texture_accept;
  assign err_tex_slot = texture_slot;
  assign err_cmp = result_valid & ~|result_accept;
  assign err_cmp_slot = result_slot;

  // resident slots
  always_comb begin
    resident_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      resident_count = resident_count + 7'(resident[slot]);
    end
  end

endmodule
