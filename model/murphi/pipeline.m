-- Words carry only what decides an access: the stack depth, and the kind and
-- trip count of each level. PCs, lane bits and predicates are left out.
-- Instead every word that an instruction must write is marked due at its P4,
-- and the check is that each due write lands exactly once before the word is
-- read again. One stack level stands for three, so IF and LOOP act as NOP at
-- depth 1 and nesting is not covered (two levels ran past five minutes), and
-- trip counts are 1 and 2. The instruction fetched in P3 is any
-- instruction, and a compare result, a queue head and a program-store access
-- can arrive in any cycle. The texture counter, JMP, guards and the reset are
-- left out (the accounting model covers the counter and the reset). Programs
-- nest properly: ELSE and ENDIF are fetched only over an IF level or at depth
-- 0, and ENDLOOP only over a LOOP level or at depth 0.

const
  SLOTS : 2;
  LEVELS : 1;
  BOUND : 1;

  -- 0 is the design. 1 gives a jumping ENDLOOP one bubble instead of two.
  -- 2 lets a slot with a compare pending be picked.
  FAULT : 0;

type
  slot_t : 0..SLOTS-1;
  slot_choice : 0..SLOTS;
  word_t : 0..LEVELS;
  level_t : 1..LEVELS;
  count_t : 0..2;
  rank_t : 0..SLOTS-1;
  entry_t : 0..SLOTS;
  variant_t : 0..9;
  kind_t : enum { LEVEL_IF, LEVEL_LOOP };
  op_t : enum { I_NOP, I_CMP, I_IF, I_ELSE, I_ENDIF, I_LOOP, I_ENDLOOP, I_END };
  bubble_t : enum { B_STORE, B_IF, B_ELSE, B_ENDIF, B_LOOP, B_ENDLOOP, B_BACK };
  store_t : enum { STORE_IDLE, STORE_WAITING, STORE_IN_PIPE };

  level_word : record
    kind : kind_t;
    count : count_t;
  end;

  slot_words : record
    depth : word_t;
    level : array[level_t] of level_word;
  end;

  slot_state : record
    resident : boolean;
    fragment : boolean;
    in_flight : boolean;
    fresh : boolean;
    cmp_pending : boolean;
    end_pending : boolean;
    held_valid : boolean;
    rank : rank_t;
  end;

  item : record
    valid : boolean;
    bubble : boolean;
    kind : bubble_t;
    slot : slot_t;
    fresh : boolean;
    level : word_t;
    depth : word_t;
    read_count : count_t;
    carry_count : count_t;
    op : op_t;
    mask : boolean;
    count : count_t;
    age : 1..4;
  end;

var
  board : array[slot_t] of slot_state;
  sram : array[slot_t] of slot_words;
  ghost : array[slot_t] of slot_words;
  ctx_due : array[slot_t] of array[word_t] of boolean;
  lane_due : array[slot_t] of array[word_t] of boolean;
  count_due : array[slot_t] of boolean;
  owed : array[slot_t] of boolean;
  p1 : item;
  p2 : item;
  p3 : item;
  p4 : item;
  queue : array[0..SLOTS-1] of item;
  queue_count : entry_t;
  store : store_t;
  pick_bound : 0..BOUND;
  launch_bound : 0..BOUND;

-- NOP, CMP with a zero and a nonzero mask, IF, ELSE, ENDIF, LOOP of one and
-- two trips, ENDLOOP, END
function variant_op(v : variant_t) : op_t;
begin
  switch v
  case 0: return I_NOP;
  case 1, 2: return I_CMP;
  case 3: return I_IF;
  case 4: return I_ELSE;
  case 5: return I_ENDIF;
  case 6, 7: return I_LOOP;
  case 8: return I_ENDLOOP;
  else return I_END;
  endswitch;
end;

function ready_state(b : slot_state) : boolean;
begin
  return b.resident & !b.in_flight & (!b.cmp_pending | FAULT = 2) & !b.end_pending;
end;

function ready(s : slot_t) : boolean;
begin
  return ready_state(board[s]);
end;

function slot_item(x : item; s : slot_t) : boolean;
begin
  return x.valid & !(x.bubble & x.kind = B_STORE) & x.slot = s;
end;

function busy(s : slot_t) : boolean;
begin
  return slot_item(p1, s) | slot_item(p2, s) | slot_item(p3, s) | slot_item(p4, s)
       | exists i : 0..SLOTS-1 do i < queue_count & queue[i].slot = s endexists;
end;

function nothing_due(s : slot_t) : boolean;
begin
  return !count_due[s] & forall w : word_t do !ctx_due[s][w] & !lane_due[s][w] endforall;
end;

function quiet(s : slot_t) : boolean;
begin
  return board[s].resident & !board[s].in_flight & !board[s].cmp_pending & !busy(s);
end;

procedure clear_item(var x : item);
begin
  undefine x;
  x.valid := false;
end;

procedure new_bubble(var x : item; kind : bubble_t; s : slot_t; level : word_t);
begin
  undefine x;
  x.valid := true;
  x.bubble := true;
  x.kind := kind;
  x.slot := s;
  x.level := level;
end;

procedure push_entry(x : item);
begin
  assert queue_count < SLOTS "extra-access queue holds more than one entry a slot";
  queue[queue_count] := x;
  queue_count := queue_count + 1;
end;

procedure read_ctx(s : slot_t; w : word_t);
begin
  assert !ctx_due[s][w] "context word read before its write landed";
end;

procedure read_lane(s : slot_t; w : word_t);
begin
  assert !lane_due[s][w] "lane word read before its write landed";
end;

procedure land_ctx(s : slot_t; w : word_t);
begin
  assert ctx_due[s][w] "context word written without a due write";
  ctx_due[s][w] := false;
end;

procedure land_lane(s : slot_t; w : word_t);
begin
  assert lane_due[s][w] "lane word written without a due write";
  lane_due[s][w] := false;
end;

procedure release_slot(s : slot_t);
begin
  if board[s].resident then
    for t : slot_t do
      if board[t].resident & t != s & board[t].rank > board[s].rank then
        board[t].rank := board[t].rank - 1;
      endif;
    endfor;
  endif;
  undefine board[s];
  board[s].resident := false;
  board[s].in_flight := false;
  board[s].cmp_pending := false;
  board[s].end_pending := false;
  board[s].held_valid := false;
  undefine sram[s];
  undefine ghost[s];
  for w : word_t do
    ctx_due[s][w] := false;
    lane_due[s][w] := false;
  endfor;
  count_due[s] := false;
end;

-- drop the levels above the depth of a quiet slot
procedure tidy(s : slot_t);
begin
  if quiet(s) then
    for l : level_t do
      if l > ghost[s].depth then
        undefine ghost[s].level[l];
        undefine sram[s].level[l];
      endif;
    endfor;
  endif;
end;

startstate
begin
  for s : slot_t do
    undefine board[s];
    board[s].resident := false;
  endfor;
  for s : slot_t do
    release_slot(s);
    owed[s] := false;
  endfor;
  clear_item(p1);
  clear_item(p2);
  clear_item(p3);
  clear_item(p4);
  for i : 0..SLOTS-1 do
    clear_item(queue[i]);
  endfor;
  queue_count := 0;
  store := STORE_IDLE;
  pick_bound := 0;
  launch_bound := 0;
end;

-- one core edge
ruleset fetched : variant_t; vertex_head : boolean; fragment_head : boolean;
        result : slot_choice; store_request : boolean do
rule "edge"
  ((p3.valid & !p3.bubble)
   ? ((!(variant_op(fetched) = I_ELSE | variant_op(fetched) = I_ENDIF)
       | ghost[p3.slot].depth = 0
       | ghost[p3.slot].level[ghost[p3.slot].depth].kind = LEVEL_IF)
      & (variant_op(fetched) != I_ENDLOOP | ghost[p3.slot].depth = 0
         | ghost[p3.slot].level[ghost[p3.slot].depth].kind = LEVEL_LOOP))
   : fetched = 0)
  & (result = SLOTS | owed[result])
  & (!store_request | store = STORE_IDLE)
==>
var
  ctx_read : boolean;
  ctx_read_word : word_t;
  ctx_write : boolean;
  ctx_write_word : word_t;
  lane_read : boolean;
  lane_read_word : word_t;
  lane_write : boolean;
  lane_write_slot : slot_t;
  lane_write_word : word_t;
  held_slot : slot_choice;
  launch_slot : slot_choice;
  launch_fragment : boolean;
  d : word_t;
  s : slot_t;
  entry : item;
  winner : slot_choice;
  vertex_ready : boolean;
  fragment_ready : boolean;
  new_p1 : item;
  residents : 0..SLOTS;
  now : array[slot_t] of slot_state;
  was_busy : array[slot_t] of boolean;
begin
  now := board;
  for t : slot_t do
    was_busy[t] := busy(t);
  endfor;

  -- port a in p1
  ctx_read := false;
  lane_read := false;
  if p1.valid then
    if !p1.bubble then
      ctx_read := true;
      ctx_read_word := 0;
      lane_read := true;
      lane_read_word := 0;
      read_ctx(p1.slot, 0);
      read_lane(p1.slot, 0);
      if !p1.fresh then
        p1.depth := sram[p1.slot].depth;
      endif;
    elsif p1.kind = B_ELSE | p1.kind = B_ENDIF | p1.kind = B_ENDLOOP then
      ctx_read := true;
      ctx_read_word := p1.level;
      lane_read := true;
      lane_read_word := p1.level;
      read_ctx(p1.slot, p1.level);
      read_lane(p1.slot, p1.level);
      if p1.kind = B_ENDLOOP then
        p1.read_count := sram[p1.slot].level[p1.level].count;
        ctx_due[p1.slot][p1.level] := count_due[p1.slot];
        count_due[p1.slot] := false;
      endif;
    endif;
  endif;

  -- p4: reference effect of the whole instruction
  ctx_write := false;
  lane_write := false;
  if p4.valid & !p4.bubble then
    s := p4.slot;
    d := p4.depth;
    assert p4.age = 4 "instruction reached decode late";
    board[s].in_flight := false;
    switch p4.op
    case I_NOP:
      ctx_due[s][0] := true;
    case I_CMP:
      ctx_due[s][0] := true;
      if p4.mask then
        board[s].cmp_pending := true;
        owed[s] := true;
        lane_due[s][0] := true;
      endif;
    case I_IF:
      ctx_due[s][0] := true;
      if d < LEVELS then
        ghost[s].depth := d + 1;
        ghost[s].level[d + 1].kind := LEVEL_IF;
        ghost[s].level[d + 1].count := 0;
        lane_due[s][0] := true;
        ctx_due[s][d + 1] := true;
        lane_due[s][d + 1] := true;
      endif;
    case I_ELSE:
      ctx_due[s][0] := true;
      if d > 0 then
        lane_due[s][0] := true;
      endif;
    case I_ENDIF:
      ctx_due[s][0] := true;
      if d > 0 then
        ghost[s].depth := d - 1;
        lane_due[s][0] := true;
      endif;
    case I_LOOP:
      ctx_due[s][0] := true;
      if d < LEVELS then
        ghost[s].depth := d + 1;
        ghost[s].level[d + 1].kind := LEVEL_LOOP;
        ghost[s].level[d + 1].count := p4.count;
        ctx_due[s][d + 1] := true;
      endif;
    case I_ENDLOOP:
      if d > 0 then
        ctx_due[s][0] := true;
        -- the level is read before it is written, so its write is due from
        -- the read on
        if ghost[s].level[d].count > 1 then
          ghost[s].level[d].count := ghost[s].level[d].count - 1;
          count_due[s] := true;
        else
          ghost[s].depth := d - 1;
        endif;
      else
        ctx_due[s][0] := true;
      endif;
    case I_END:
      board[s].end_pending := true;
    endswitch;

    -- accesses of the instruction itself
    if p4.op != I_END & !(p4.op = I_ENDLOOP & d > 0) then
      ctx_write := true;
      ctx_write_word := 0;
      land_ctx(s, 0);
      if (p4.op = I_IF | p4.op = I_LOOP) & d < LEVELS then
        sram[s].depth := d + 1;
      elsif p4.op = I_ENDIF & d > 0 then
        sram[s].depth := d - 1;
      else
        sram[s].depth := d;
      endif;
    endif;
    if p4.op = I_IF & d < LEVELS then
      lane_write := true;
      lane_write_slot := s;
      lane_write_word := 0;
      land_lane(s, 0);
      new_bubble(entry, B_IF, s, d + 1);
      push_entry(entry);
      board[s].in_flight := true;
    elsif p4.op = I_LOOP & d < LEVELS then
      new_bubble(entry, B_LOOP, s, d + 1);
      entry.carry_count := p4.count;
      push_entry(entry);
      board[s].in_flight := true;
    elsif (p4.op = I_ELSE | p4.op = I_ENDIF | p4.op = I_ENDLOOP) & d > 0 then
      switch p4.op
      case I_ELSE: new_bubble(entry, B_ELSE, s, d);
      case I_ENDIF: new_bubble(entry, B_ENDIF, s, d);
      else new_bubble(entry, B_ENDLOOP, s, d);
      endswitch;
      push_entry(entry);
      board[s].in_flight := true;
    endif;

  -- p4: accesses of a bubble
  elsif p4.valid & p4.kind != B_STORE then
    s := p4.slot;
    board[s].in_flight := false;
    switch p4.kind
    case B_IF:
      ctx_write := true;
      ctx_write_word := p4.level;
      land_ctx(s, p4.level);
      sram[s].level[p4.level].kind := LEVEL_IF;
      sram[s].level[p4.level].count := 0;
      lane_write := true;
      lane_write_slot := s;
      lane_write_word := p4.level;
      land_lane(s, p4.level);
    case B_LOOP:
      ctx_write := true;
      ctx_write_word := p4.level;
      land_ctx(s, p4.level);
      sram[s].level[p4.level].kind := LEVEL_LOOP;
      sram[s].level[p4.level].count := p4.carry_count;
    case B_ELSE, B_ENDIF:
      lane_write := true;
      lane_write_slot := s;
      lane_write_word := 0;
      land_lane(s, 0);
    case B_ENDLOOP:
      ctx_write := true;
      if p4.read_count > 1 then
        ctx_write_word := p4.level;
        land_ctx(s, p4.level);
        sram[s].level[p4.level].count := p4.read_count - 1;
        if FAULT != 1 then
          new_bubble(entry, B_BACK, s, p4.level);
          push_entry(entry);
          board[s].in_flight := true;
        endif;
      else
        ctx_write_word := 0;
        land_ctx(s, 0);
        sram[s].depth := p4.level - 1;
      endif;
    case B_BACK:
      ctx_write := true;
      ctx_write_word := 0;
      land_ctx(s, 0);
      sram[s].depth := p4.level;
    endswitch;
  endif;

  -- no word is read and written in one cycle
  if ctx_read & ctx_write then
    assert !(p1.slot = p4.slot & ctx_read_word = ctx_write_word) "context word read and written in one cycle";
  endif;
  if lane_read & lane_write then
    assert !(p1.slot = lane_write_slot & lane_read_word = lane_write_word) "lane word read and written in one cycle";
  endif;

  -- lane port b: held compare, then launch
  held_slot := SLOTS;
  launch_slot := SLOTS;
  if !lane_write then
    for t : slot_t do
      if held_slot = SLOTS & now[t].held_valid then
        held_slot := t;
      endif;
    endfor;
    if held_slot != SLOTS then
      if lane_read then
        assert !(p1.slot = held_slot & lane_read_word = 0) "lane word read and written in one cycle";
      endif;
      land_lane(held_slot, 0);
      board[held_slot].held_valid := false;
      board[held_slot].cmp_pending := false;
    elsif vertex_head | fragment_head then
      launch_fragment := fragment_head & !(vertex_head & launch_bound >= BOUND);
      for t : slot_t do
        if !now[t].resident & (launch_fragment | launch_slot = SLOTS) then
          launch_slot := t;
        endif;
      endfor;
      if launch_slot != SLOTS & lane_read then
        assert !(p1.slot = launch_slot & lane_read_word = 0) "lane word read and written in one cycle";
      endif;
    endif;
  endif;

  -- compare result into the held register
  if result != SLOTS then
    assert now[result].cmp_pending & !now[result].held_valid "compare result with nowhere to go";
    board[result].held_valid := true;
    owed[result] := false;
  endif;

  -- arbiter
  winner := SLOTS;
  clear_item(new_p1);
  if store = STORE_WAITING then
    new_bubble(new_p1, B_STORE, 0, 0);
    store := STORE_IN_PIPE;
  elsif queue_count > 0 then
    new_p1 := queue[0];
    for i : 0..SLOTS-2 do
      queue[i] := queue[i + 1];
    endfor;
    clear_item(queue[SLOTS-1]);
    queue_count := queue_count - 1;
  else
    vertex_ready := exists t : slot_t do ready_state(now[t]) & !now[t].fragment endexists;
    fragment_ready := exists t : slot_t do ready_state(now[t]) & now[t].fragment endexists;
    for t : slot_t do
      if ready_state(now[t]) & now[t].fragment = (fragment_ready & (!vertex_ready | pick_bound < BOUND))
         & (winner = SLOTS | now[t].rank < now[winner].rank) then
        winner := t;
      endif;
    endfor;
    if winner != SLOTS then
      assert !was_busy[winner] "slot picked with an access in the pipeline";
      if now[winner].fragment then
        if vertex_ready & pick_bound < BOUND then
          pick_bound := pick_bound + 1;
        endif;
      else
        pick_bound := 0;
      endif;
      new_p1.valid := true;
      new_p1.bubble := false;
      new_p1.slot := winner;
      new_p1.fresh := now[winner].fresh;
      if now[winner].fresh then
        new_p1.depth := 0;
      endif;
      new_p1.age := 1;
      board[winner].in_flight := true;
      board[winner].fresh := false;
    endif;
  endif;

  -- free ended slots
  for t : slot_t do
    if now[t].resident & now[t].end_pending & !now[t].cmp_pending then
      assert !was_busy[t] & !owed[t] & nothing_due(t) "slot freed with work outstanding";
      release_slot(t);
    endif;
  endfor;

  -- launch
  if launch_slot != SLOTS then
    if launch_fragment then
      if vertex_head & launch_bound < BOUND then
        launch_bound := launch_bound + 1;
      endif;
    else
      launch_bound := 0;
    endif;
    residents := 0;
    for t : slot_t do
      if board[t].resident then residents := residents + 1; endif;
    endfor;
    board[launch_slot].resident := true;
    board[launch_slot].fragment := launch_fragment;
    board[launch_slot].fresh := true;
    board[launch_slot].in_flight := false;
    board[launch_slot].cmp_pending := false;
    board[launch_slot].end_pending := false;
    board[launch_slot].held_valid := false;
    board[launch_slot].rank := residents;
    ghost[launch_slot].depth := 0;
  endif;

  -- advance p1 to p4
  if p3.valid & p3.bubble & p3.kind = B_STORE then
    store := STORE_IDLE;
  endif;
  p4 := p3;
  if p4.valid & !p4.bubble then
    p4.op := variant_op(fetched);
    p4.mask := fetched != 1;
    p4.count := (fetched = 7 ? 2 : (fetched = 6 ? 1 : 0));
    p4.age := 4;
  endif;
  p3 := p2;
  if p3.valid & !p3.bubble then
    p3.age := 3;
  endif;
  p2 := p1;
  if p2.valid & !p2.bubble then
    p2.age := 2;
  endif;
  p1 := new_p1;

  -- program-store access taken from the fabric side
  if store_request then
    store := STORE_WAITING;
  endif;

  for t : slot_t do
    tidy(t);
  endfor;
endrule;
endruleset;

ruleset s : slot_t do
invariant "every due write lands while the slot is in flight"
  quiet(s) -> nothing_due(s);

invariant "context words match the reference"
  (quiet(s) & !board[s].fresh & !board[s].end_pending) ->
    (sram[s].depth = ghost[s].depth
     & forall l : level_t do
         l > ghost[s].depth
         | (sram[s].level[l].kind = ghost[s].level[l].kind
            & sram[s].level[l].count = ghost[s].level[l].count)
       endforall);

invariant "in flight exactly while accesses remain"
  board[s].resident -> (board[s].in_flight = busy(s));
endruleset;

ruleset s : slot_t do
liveness "slot ready or free"
  !board[s].resident | ready(s);
endruleset;

liveness "extra-access queue drains"
  queue_count = 0;

liveness "program-store access completes"
  store = STORE_IDLE;
