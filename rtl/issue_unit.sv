module issue_unit
  import tsq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // P3 item and the instruction register
  input  logic         p3_valid,
  input  fetched_t     p3,
  input  logic [63:0]  instruction,

  // issue port
  output logic         issue_valid,
  output logic [5:0]   issue_slot,
  output logic [119:0] issue_op,
  output logic [3:0]   issue_mask,

  // SRAM writes
  output logic         context_write,
  output logic [7:0]   context_address,
  output logic [31:0]  context_data,
  output logic         lane_write,
  output logic [7:0]   lane_address,
  output logic [63:0]  lane_data,
  output logic [63:0]  lane_mask,

  // scoreboard update
  output logic         update_valid,
  output logic [5:0]   update_slot,
  output logic         update_done,
  output logic         update_instruction,
  output logic         update_wait,
  output logic         update_texture,
  output logic         update_compare,
  output logic [3:0]   update_compare_mask,
  output logic         update_end,

  // extra access
  output logic         access_push,
  output access_t      access_entry,

  output logic         p4_valid
);

  // P4 register
  fetched_t p4;
  logic     p4_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (reset | p3_valid),
    .test_enable (scan_en),
    .gclk        (p4_clock)
  );

  always_ff @(posedge p4_clock) begin
    if (reset) begin
      p4 <= '0;
    end else begin
      p4 <= p3;
    end
  end

  // instruction fields
  logic [4:0]  opcode;
  logic        wait_flag;
  logic [2:0]  guard;
  logic        negate;
  logic [2:0]  pdst;
  logic [9:0]  target;
  logic [7:0]  count;
  logic [5:0]  func;
  logic [4:0]  rd;
  logic [4:0]  ra;
  logic [4:0]  rb;
  logic [11:0] imm;

  assign opcode = instruction[63:59];
  assign wait_flag = instruction[58];
  assign guard = instruction[57:55];
  assign negate = instruction[54];
  assign pdst = instruction[53:51];
  assign target = instruction[50:41];
  assign count = instruction[40:33];
  assign func = instruction[32:27];
  assign rd = instruction[26:22];
  assign ra = instruction[21:17];
  assign rb = instruction[16:12];
  assign imm = instruction[11:0];

  // lane mask
  logic [3:0] active;
  logic [3:0] mask;

  always_comb begin
    logic [15:0] word;
    logic        guard_value;
    for (int lane = 0; lane < 4; lane++) begin
      word = p4.lanes[16 * lane +: 16];
      guard_value = (guard == 3'd0) ? 1'b1 : word[7 + guard];
      active[lane] = word[15];
      mask[lane] = active[lane] & (guard_value ^ negate);
    end
  end

  // instruction classes
  logic       is_instruction;
  logic       is_bubble;
  logic       can_push;
  logic       can_pop;
  logic       is_if;
  logic       is_else;
  logic       is_endif;
  logic       is_loop;
  logic       is_endloop;
  logic       is_jump;
  logic       is_end;
  logic [9:0] pc_next;
  logic [1:0] depth;

  assign is_instruction = p4_valid & ~p4.bubble;
  assign is_bubble = p4_valid & p4.bubble;
  assign depth = p4.depth;
  assign pc_next = p4.pc + 10'd1;
  assign can_push = depth != 2'd3;
  assign can_pop = depth != 2'd0;
  assign is_if = (opcode == OPCODE_IF) & can_push;
  assign is_else = (opcode == OPCODE_ELSE) & can_pop;
  assign is_endif = (opcode == OPCODE_ENDIF) & can_pop;
  assign is_loop = (opcode == OPCODE_LOOP) & can_push;
  assign is_endloop = (opcode == OPCODE_ENDLOOP) & can_pop;
  assign is_jump = opcode == OPCODE_JMP;
  assign is_end = opcode == OPCODE_END;

  // loop bubble outcome
  logic loop_again;

  assign loop_again = p4.loop_count > 8'd1;

  // SRAM writes and the next extra access
  always_comb begin
    context_write = 1'b0;
    context_address = {p4.slot, 2'd0};
    context_data = '0;
    lane_write = 1'b0;
    lane_address = {p4.slot, 2'd0};
    lane_data = '0;
    lane_mask = '0;
    access_push = 1'b0;
    access_entry = '0;
    access_entry.slot = p4.slot;

    if (is_instruction) begin
      if (!is_end && !is_endloop) begin
        context_write = 1'b1;
      end
      if (is_jump) begin
        context_data = context_word(target, depth);
      end else if (is_if || is_loop) begin
        context_data = context_word(pc_next, depth + 2'd1);
      end else if (is_endif) begin
        context_data = context_word(pc_next, depth - 2'd1);
      end else begin
        context_data = context_word(pc_next, depth);
      end

      if (is_if) begin
        lane_write = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          lane_data[16 * lane + 15] = mask[lane];
          lane_mask[16 * lane + 15] = 1'b1;
        end
      end

      access_push = is_if | is_else | is_endif | is_loop | is_endloop;
      if (is_if) begin
        access_entry.kind = BUBBLE_IF;
        access_entry.level = depth + 2'd1;
        access_entry.data = p4.lanes;
      end else if (is_else) begin
        access_entry.kind = BUBBLE_ELSE;
        access_entry.level = depth;
        access_entry.data = {60'd0, active};
      end else if (is_endif) begin
        access_entry.kind = BUBBLE_ENDIF;
        access_entry.level = depth;
      end else if (is_loop) begin
        access_entry.kind = BUBBLE_LOOP;
        access_entry.level = depth + 2'd1;
        access_entry.data = {46'd0, count, pc_next};
      end else begin
        access_entry.kind = BUBBLE_ENDLOOP;
        access_entry.level = depth;
        access_entry.data = {54'd0, pc_next};
      end
    end

    if (is_bubble) begin
      case (p4.kind)
        BUBBLE_IF: begin
          context_write = 1'b1;
          context_address = {p4.slot, p4.level};
          context_data = level_word(LEVEL_IF, 8'd0, 10'd0);
          lane_write = 1'b1;
          lane_address = {p4.slot, p4.level};
          lane_data = p4.lanes;
          lane_mask = '1;
        end
        BUBBLE_ELSE: begin
          lane_write = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            lane_data[16 * lane + 15] = p4.lanes[16 * lane + 15] & ~p4.active[lane];
            lane_mask[16 * lane + 15] = 1'b1;
          end
        end
        BUBBLE_ENDIF: begin
          lane_write = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            lane_data[16 * lane + 15] = p4.lanes[16 * lane + 15];
            lane_mask[16 * lane + 15] = 1'b1;
          end
        end
        BUBBLE_LOOP: begin
          context_write = 1'b1;
          context_address = {p4.slot, p4.level};
          context_data = level_word(LEVEL_LOOP, p4.loop_count, p4.pc);
        end
        BUBBLE_ENDLOOP: begin
          context_write = 1'b1;
          if (loop_again) begin
            context_address = {p4.slot, p4.level};
            context_data = level_word(LEVEL_LOOP, p4.loop_count - 8'd1, p4.loop_start);
            access_push = 1'b1;
            access_entry.kind = BUBBLE_LOOP_BACK;
            access_entry.level = p4.level;
            access_entry.data = {54'd0, p4.loop_start};
          end else begin
            context_data = context_word(p4.pc, p4.level - 2'd1);
          end
        end
        BUBBLE_LOOP_BACK: begin
          context_write = 1'b1;
          context_data = context_word(p4.pc, p4.level);
        end
        default: begin
        end
      endcase
    end
  end

  // scoreboard update
  assign update_valid = is_instruction | (is_bubble & (p4.kind != BUBBLE_STORE));
  assign update_slot = p4.slot;
  assign update_done = ~access_push;
  assign update_instruction = is_instruction;
  assign update_wait = wait_flag;
  assign update_texture = is_instruction & (opcode == OPCODE_TEX) & (|mask);
  assign update_compare = is_instruction & (opcode == OPCODE_CMP) & (|mask);
  assign update_compare_mask = mask;
  assign update_end = is_instruction & is_end;

  // decoded operation
  logic [119:0] operation;

  always_comb begin
    operation = '0;
    for (int lane = 0; lane < 4; lane++) begin
      operation[8 * lane +: 8] = p4.lanes[16 * lane +: 8];
    end
    operation[63:32] = {{20{imm[11]}}, imm};
    operation[74:64] = {p4.slot, rd};
    operation[85:75] = {p4.slot, ra};
    operation[96:86] = {p4.slot, rb};
    operation[102:97] = func;
    operation[105:103] = pdst;
    operation[106] = opcode == OPCODE_TEX;
    operation[107] = opcode == OPCODE_CMP;
    operation[108] = opcode == OPCODE_ALU;
    operation[109] = (opcode >= OPCODE_IF) & (opcode <= OPCODE_END);
    operation[110] = opcode == OPCODE_END;
    operation[111] = p4.queue;
    operation[112] = p4.fresh;
    operation[114:113] = depth;
    operation[119:115] = opcode;
  end

  // issue register
  // The port is low in every cycle in which the core is in reset: at the edge that ends the first of
  // them, the register still holds the operation decoded before the reset.
  logic         valid_register;
  logic [5:0]   slot_register;
  logic [119:0] op_register;
  logic [3:0]   mask_register;
  logic         issue_clock;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (reset | is_instruction | valid_register),
    .test_enable (scan_en),
    .gclk        (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset || !is_instruction) begin
      valid_register <= 1'b0;
      slot_register <= '0;
      op_register <= '0;
      mask_register <= '0;
    end else begin
      valid_register <= 1'b1;
      slot_register <= p4.slot;
      op_register <= operation;
      mask_register <= mask;
    end
  end

  assign issue_valid = valid_register & ~reset;
  assign issue_slot = slot_register & {6{~reset}};
  assign issue_op = op_register & {120{~reset}};
  assign issue_mask = mask_register & {4{~reset}};

endmodule
