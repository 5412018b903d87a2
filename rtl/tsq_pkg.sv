package tsq_pkg;

  // opcodes
  localparam logic [4:0] OPCODE_NOP = 5'd0;
  localparam logic [4:0] OPCODE_ALU = 5'd1;
  localparam logic [4:0] OPCODE_TEX = 5'd2;
  localparam logic [4:0] OPCODE_CMP = 5'd3;
  localparam logic [4:0] OPCODE_IF = 5'd4;
  localparam logic [4:0] OPCODE_ELSE = 5'd5;
  localparam logic [4:0] OPCODE_ENDIF = 5'd6;
  localparam logic [4:0] OPCODE_LOOP = 5'd7;
  localparam logic [4:0] OPCODE_ENDLOOP = 5'd8;
  localparam logic [4:0] OPCODE_JMP = 5'd9;
  localparam logic [4:0] OPCODE_END = 5'd10;

  // stack level kinds
  localparam logic [1:0] LEVEL_IF = 2'd1;
  localparam logic [1:0] LEVEL_LOOP = 2'd3;

  // bubble kinds
  localparam logic [2:0] BUBBLE_STORE = 3'd0;
  localparam logic [2:0] BUBBLE_IF = 3'd1;
  localparam logic [2:0] BUBBLE_ELSE = 3'd2;
  localparam logic [2:0] BUBBLE_ENDIF = 3'd3;
  localparam logic [2:0] BUBBLE_LOOP = 3'd4;
  localparam logic [2:0] BUBBLE_ENDLOOP = 3'd5;
  localparam logic [2:0] BUBBLE_LOOP_BACK = 3'd6;

  // extra access of a control instruction
  // data holds the lane words (IF), the current active bits (ELSE), or the PC in bits 9..0 and the trip count in bits 17..10
  typedef struct packed {
    logic [2:0]  kind;
    logic [5:0]  slot;
    logic [1:0]  level;
    logic [63:0] data;
  } access_t;

  // pipeline item in P1 and P2
  typedef struct packed {
    logic        bubble;
    logic [2:0]  kind;
    logic [5:0]  slot;
    logic        queue;
    logic        fresh;
    logic [1:0]  level;
    logic [63:0] data;
  } item_t;

  // pipeline item in P3 and P4
  typedef struct packed {
    logic        bubble;
    logic [2:0]  kind;
    logic [5:0]  slot;
    logic        queue;
    logic        fresh;
    logic [1:0]  level;
    logic [9:0]  pc;
    logic [1:0]  depth;
    logic [63:0] lanes;
    logic [9:0]  loop_start;
    logic [7:0]  loop_count;
    logic [3:0]  active;
  } fetched_t;

  // context words
  function automatic logic [31:0] context_word(logic [9:0] pc, logic [1:0] depth);
    return {20'd0, depth, pc};
  endfunction

  function automatic logic [31:0] level_word(logic [1:0] kind, logic [7:0] count, logic [9:0] start);
    return {12'd0, kind, count, start};
  endfunction

endpackage
