-- The pipeline from pick to decode is one in-flight bit and a P4 register,
-- and an item reaches P4 any number of cycles after its pick. Lane masks are
-- zero or nonzero, predicates are P0 or P1, and the counter limit is 2, so a
-- slot is ready below 2 outstanding loads instead of 15. The age order, the
-- queues and the launch bound are left out: any ready slot can be picked and
-- any free slot launched. The error record keeps its two bits, not the tag.

const
  SLOTS : 2;
  TEX_LIMIT : 2;

  -- 0 is the design. 1 lets a stray return cancel the increment of a TEX
  -- decoded in the same cycle. 2 lets SIMD responses outlive a core reset.
  -- 3 keeps a slot with its wait bit set from being ready at any count.
  FAULT : 0;

type
  slot_t : 0..SLOTS-1;
  slot_choice : 0..SLOTS;
  count_t : 0..TEX_LIMIT;
  pred_t : 0..1;
  phase_t : enum { CLOCK, TEX_INPUT, CMP_INPUT, DECODE };
  op_t : enum { OP_TEX, OP_CMP, OP_END, OP_LANE, OP_OTHER };

  slot_state : record
    resident : boolean;
    in_flight : boolean;
    fresh : boolean;
    waiting : boolean;
    cmp_pending : boolean;
    end_pending : boolean;
    counter : count_t;
    held_valid : boolean;
    held_pred : pred_t;
    cmp_pdst : pred_t;
  end;

  decode_item : record
    valid : boolean;
    slot : slot_t;
    op : op_t;
    mask : boolean;
    wait_flag : boolean;
    pdst : pred_t;
  end;

  tex_input : record
    valid : boolean;
    slot : slot_t;
    stray : boolean;
  end;

  cmp_input : record
    valid : boolean;
    slot : slot_t;
    pred : pred_t;
    stray : boolean;
  end;

var
  phase : phase_t;
  board : array[slot_t] of slot_state;
  p4 : decode_item;
  tex_port : tex_input;
  cmp_port : cmp_input;
  tex_owed : array[slot_t] of count_t;
  cmp_owed : array[slot_t] of boolean;
  cmp_owed_pred : array[slot_t] of pred_t;
  error_tex : boolean;
  error_cmp : boolean;
  resets_left : 0..1;

function ready(s : slot_t) : boolean;
begin
  return board[s].resident & !board[s].in_flight & !board[s].cmp_pending
       & !board[s].end_pending & board[s].counter < TEX_LIMIT
       & (!board[s].waiting | (board[s].counter = 0 & FAULT != 3));
end;

function lane_write_in_p4() : boolean;
begin
  return p4.valid & p4.op = OP_LANE;
end;

function any_held() : boolean;
begin
  return exists s : slot_t do board[s].held_valid endexists;
end;

procedure clear_slot(s : slot_t);
begin
  board[s].resident := false;
  board[s].in_flight := false;
  board[s].fresh := false;
  board[s].waiting := false;
  board[s].cmp_pending := false;
  board[s].end_pending := false;
  board[s].counter := 0;
  board[s].held_valid := false;
  undefine board[s].held_pred;
  undefine board[s].cmp_pdst;
end;

procedure clear_p4();
begin
  p4.valid := false;
  undefine p4.slot;
  undefine p4.op;
  undefine p4.mask;
  undefine p4.wait_flag;
  undefine p4.pdst;
end;

procedure clear_ports();
begin
  tex_port.valid := false;
  undefine tex_port.slot;
  undefine tex_port.stray;
  cmp_port.valid := false;
  undefine cmp_port.slot;
  undefine cmp_port.pred;
  undefine cmp_port.stray;
end;

procedure clear_simd();
begin
  for s : slot_t do
    tex_owed[s] := 0;
    cmp_owed[s] := false;
    undefine cmp_owed_pred[s];
  endfor;
end;

procedure reset_core();
begin
  for s : slot_t do
    clear_slot(s);
  endfor;
  clear_p4();
  clear_ports();
  error_tex := false;
  error_cmp := false;
  phase := TEX_INPUT;
end;

startstate
begin
  reset_core();
  clear_simd();
  resets_left := 1;
end;

-- one core edge
ruleset pick : slot_choice; launch : slot_choice; next_p4 : slot_choice do
rule "edge"
  phase = CLOCK
  & (pick = SLOTS | ready(pick))
  & (launch = SLOTS | (!board[launch].resident & !lane_write_in_p4() & !any_held()))
  & (next_p4 = SLOTS | (board[next_p4].in_flight & !(p4.valid & p4.slot = next_p4)))
==>
var
  next : array[slot_t] of slot_state;
  tex_accepted : boolean;
  cmp_accepted : boolean;
  increment : boolean;
  written : boolean;
begin
  next := board;

  -- texture return registered at the last edge
  tex_accepted := false;
  if tex_port.valid then
    tex_accepted := board[tex_port.slot].resident & board[tex_port.slot].counter > 0;
    if tex_port.stray then
      assert !tex_accepted "stray texture return accepted";
    else
      assert tex_accepted "owed texture return dropped";
    endif;
    if !tex_accepted then
      error_tex := true;
    endif;
  endif;

  -- compare result registered at the last edge
  cmp_accepted := false;
  if cmp_port.valid then
    cmp_accepted := board[cmp_port.slot].resident & board[cmp_port.slot].cmp_pending
                  & !board[cmp_port.slot].held_valid;
    if cmp_port.stray then
      assert !cmp_accepted "stray compare result accepted";
    else
      assert cmp_accepted "owed compare result dropped";
      assert cmp_port.pred = board[cmp_port.slot].cmp_pdst "compare result for another compare";
    endif;
    if cmp_accepted then
      next[cmp_port.slot].held_valid := true;
      next[cmp_port.slot].held_pred := cmp_port.pred;
    else
      error_cmp := true;
    endif;
  endif;

  -- decode in p4
  increment := false;
  if p4.valid then
    next[p4.slot].in_flight := false;
    next[p4.slot].waiting := p4.wait_flag;
    switch p4.op
    case OP_TEX:
      if p4.mask then
        increment := true;
        tex_owed[p4.slot] := tex_owed[p4.slot] + 1;
      endif;
    case OP_CMP:
      if p4.mask then
        next[p4.slot].cmp_pending := true;
        next[p4.slot].cmp_pdst := p4.pdst;
        cmp_owed[p4.slot] := true;
        cmp_owed_pred[p4.slot] := p4.pdst;
      endif;
    case OP_END:
      next[p4.slot].end_pending := true;
    endswitch;
  endif;

  -- texture counters
  for s : slot_t do
    if increment & p4.slot = s then
      if tex_accepted & tex_port.slot = s then
        next[s].counter := board[s].counter;
      elsif FAULT = 1 & tex_port.valid & tex_port.slot = s then
        next[s].counter := board[s].counter;
      else
        next[s].counter := board[s].counter + 1;
      endif;
    elsif tex_accepted & tex_port.slot = s then
      next[s].counter := board[s].counter - 1;
    endif;
  endfor;

  -- held compare write through lane port b
  written := false;
  if !lane_write_in_p4() then
    for s : slot_t do
      if !written & board[s].held_valid then
        written := true;
        assert board[s].held_pred = board[s].cmp_pdst "held compare for another compare";
        next[s].held_valid := false;
        next[s].cmp_pending := false;
        undefine next[s].held_pred;
        undefine next[s].cmp_pdst;
      endif;
    endfor;
  endif;

  -- free ended slots
  for s : slot_t do
    if board[s].resident & board[s].end_pending & board[s].counter = 0 & !board[s].cmp_pending then
      next[s].resident := false;
      next[s].in_flight := false;
      next[s].fresh := false;
      next[s].waiting := false;
      next[s].end_pending := false;
      next[s].counter := 0;
      next[s].held_valid := false;
      undefine next[s].held_pred;
      undefine next[s].cmp_pdst;
    endif;
  endfor;

  -- launch
  if launch != SLOTS then
    next[launch].resident := true;
    next[launch].fresh := true;
    next[launch].in_flight := false;
    next[launch].waiting := false;
    next[launch].cmp_pending := false;
    next[launch].end_pending := false;
    next[launch].counter := 0;
    next[launch].held_valid := false;
    undefine next[launch].held_pred;
    undefine next[launch].cmp_pdst;
  endif;

  -- pick
  if pick != SLOTS then
    next[pick].in_flight := true;
    next[pick].fresh := false;
  endif;

  board := next;

  clear_p4();
  if next_p4 != SLOTS then
    p4.valid := true;
    p4.slot := next_p4;
  endif;

  clear_ports();
  phase := TEX_INPUT;
endrule;
endruleset;

-- texture port for the next cycle
rule "no texture return"
  phase = TEX_INPUT
==>
begin
  phase := CMP_INPUT;
endrule;

ruleset s : slot_t do
rule "texture return"
  phase = TEX_INPUT & tex_owed[s] > 0
==>
begin
  tex_owed[s] := tex_owed[s] - 1;
  tex_port.valid := true;
  tex_port.slot := s;
  tex_port.stray := false;
  phase := CMP_INPUT;
endrule;

-- only a return that the counter cannot take is sent as stray
rule "stray texture return"
  phase = TEX_INPUT & board[s].counter = 0 & tex_owed[s] = 0
==>
begin
  tex_port.valid := true;
  tex_port.slot := s;
  tex_port.stray := true;
  phase := CMP_INPUT;
endrule;
endruleset;

-- compare port for the next cycle
rule "no compare result"
  phase = CMP_INPUT
==>
begin
  phase := DECODE;
endrule;

ruleset s : slot_t do
rule "compare result"
  phase = CMP_INPUT & cmp_owed[s]
==>
begin
  cmp_port.valid := true;
  cmp_port.slot := s;
  cmp_port.pred := cmp_owed_pred[s];
  cmp_port.stray := false;
  cmp_owed[s] := false;
  undefine cmp_owed_pred[s];
  phase := DECODE;
endrule;
endruleset;

ruleset s : slot_t; p : pred_t do
rule "stray compare result"
  phase = CMP_INPUT & !cmp_owed[s]
  & (!board[s].resident | !board[s].cmp_pending | board[s].held_valid)
==>
begin
  cmp_port.valid := true;
  cmp_port.slot := s;
  cmp_port.pred := p;
  cmp_port.stray := true;
  phase := DECODE;
endrule;
endruleset;

-- instruction in p4 for the next cycle
rule "p4 empty"
  phase = DECODE & !p4.valid
==>
begin
  phase := CLOCK;
endrule;

ruleset op : op_t; mask : boolean; wait_flag : boolean; pdst : pred_t do
rule "p4 instruction"
  phase = DECODE & p4.valid
  & (op = OP_TEX | op = OP_CMP | mask)
  & (op = OP_CMP | pdst = 0)
  & (op = OP_TEX | op = OP_OTHER | !wait_flag)
==>
begin
  p4.op := op;
  p4.mask := mask;
  p4.wait_flag := wait_flag;
  if op = OP_CMP then
    p4.pdst := pdst;
  endif;
  phase := CLOCK;
endrule;
endruleset;

-- core reset, which also resets the simd and the texture path
rule "core reset"
  phase = CLOCK & resets_left > 0
==>
begin
  reset_core();
  if FAULT != 2 then
    clear_simd();
  endif;
  resets_left := 0;
endrule;

-- ownership
ruleset s : slot_t do
invariant "no response owed to a free slot"
  !board[s].resident ->
    (tex_owed[s] = 0 & !cmp_owed[s]
     & !(tex_port.valid & !tex_port.stray & tex_port.slot = s)
     & !(cmp_port.valid & !cmp_port.stray & cmp_port.slot = s));
endruleset;

-- data
ruleset s : slot_t do
invariant "counter equals loads outstanding"
  board[s].counter = tex_owed[s]
    + (tex_port.valid & !tex_port.stray & tex_port.slot = s ? 1 : 0);

invariant "compare pending equals compare outstanding or held"
  board[s].cmp_pending =
    (cmp_owed[s] | (cmp_port.valid & !cmp_port.stray & cmp_port.slot = s)
     | board[s].held_valid);

invariant "held compare only while pending"
  board[s].held_valid -> (board[s].resident & board[s].cmp_pending);
endruleset;

-- order and deadlock
ruleset s : slot_t do
liveness "ended quad freed"
  resets_left = 0 & !board[s].end_pending;

liveness "slot ready or free"
  resets_left = 0 & (!board[s].resident | ready(s));
endruleset;
