-- Port messages between the core and the predictor, with the block held to its port timing.

const
  LQN: 3;
  SQN: 2;
  RETIRE_GAP: 4;                        -- store retire no earlier than resolve + 4

type
  lqoff: 0..LQN-1;                      -- offset from the LQ head
  sqoff: 0..SQN-1;                      -- offset from the SQ head
  lqcount: 0..LQN;
  sqcount: 0..SQN;
  age_t: 0..RETIRE_GAP;
  phase_t: enum { PH_FRONT, PH_BACK };

  lq_entry: record
    sq: sqcount;                        -- older live stores, so the SQ offset of the next younger store
    exec: boolean;
    bad: boolean;                       -- executed before an older overlapping store resolved
    b_exec: boolean;                    -- block CAM executed bit
    b_row: array [sqoff] of boolean;
  end;

  sq_entry: record
    resolved: boolean;
    age: age_t;
    b_unres: boolean;
  end;

var
  -- CORE QUEUES, IN PROGRAM ORDER FROM THE HEADS
  lqn: lqcount;
  sqn: sqcount;
  ld: array [lqoff] of lq_entry;
  st: array [sqoff] of sq_entry;
  flush_owed: boolean;                  -- squash seen, flush not yet sent
  owed_off: lqoff;
  quiet: boolean;                       -- no voluntary flush from here on

  -- PORT WIRES OF THE CYCLE
  phase: phase_t;
  w_ld: boolean;
  w_predict: boolean;                   -- wait on every older store, or on none
  w_st: boolean;
  w_ldp: boolean;
  w_ldp_off: lqoff;
  w_stp: array [0..1] of boolean;
  w_stp_off: array [0..1] of sqoff;

  -- BLOCK
  b_valid: array [lqoff] of boolean;
  b_held: array [sqoff] of boolean;     -- model only, SQ ownership
  b_rdy: array [lqoff] of boolean;
  match_a: array [lqoff] of boolean;    -- after search
  match_b: array [lqoff] of boolean;    -- after first drop
  squash_valid: boolean;
  squash_off: lqoff;

-- CORE RETIRE AND FLUSH RULES

function load_ok(k: lqoff; gone: 0..1): boolean;
begin
  return lqn > k & ld[k].exec & ld[k].sq = gone & !(flush_owed & owed_off = k);
end;

function store_ok(next_load: 0..LQN): boolean;
begin
  if sqn = 0 then return false; endif;
  if !st[0].resolved then return false; endif;
  if st[0].age < RETIRE_GAP then return false; endif;
  if next_load < lqn then
    if ld[next_load].sq = 0 then return false; endif;
  endif;
  return true;
end;

function retire_ok(rl: 0..1; rs: 0..1; order: 0..1): boolean;
begin
  if rl = 0 & rs = 0 then return order = 0; endif;
  if rl = 1 & rs = 0 then return order = 0 & load_ok(0, 0); endif;
  if rl = 0 & rs = 1 then return order = 0 & store_ok(0); endif;
  if order = 0 then
    return load_ok(0, 0) & store_ok(1);
  else
    return store_ok(0) & load_ok(0, 1);
  endif;
end;

-- f and g are offsets after this cycle's retire, at most the tails before this cycle's dispatch
function cut_ok(rl: 0..1; rs: 0..1; f: lqcount; g: sqcount): boolean;
var nl: 0..LQN;
    ns: 0..SQN;
    s: 0..SQN;
begin
  nl := lqn - rl;
  if w_ld then nl := nl - 1; endif;
  ns := sqn - rs;
  if w_st then ns := ns - 1; endif;
  if f > nl | g > ns then return false; endif;
  for k: lqoff do
    if k + rl < lqn then
      s := ld[k + rl].sq - rs;
      if k < f & s > g then return false; endif;
      if k >= f & s < g then return false; endif;
    endif;
  endfor;
  return true;
end;

function back_ok(rl: 0..1; rs: 0..1; order: 0..1; fk: 0..2; f: lqcount; g: sqcount): boolean;
begin
  if !retire_ok(rl, rs, order) then return false; endif;
  if fk = 0 then return f = 0 & g = 0; endif;
  if fk = 1 & quiet then return false; endif;
  if fk = 2 then
    if !flush_owed then return false; endif;
    if owed_off < rl then return false; endif;
    if f != owed_off - rl then return false; endif;
    if g != ld[owed_off].sq - rs then return false; endif;
  endif;
  return cut_ok(rl, rs, f, g);
end;

-- QUEUE SHIFTS

procedure retire_load();
begin
  assert !ld[0].bad "load retired before its squash was seen";
  assert b_valid[0] "load retire with no load at the block's LQ head";
  for k: 0..LQN-2 do
    ld[k] := ld[k+1];
    b_valid[k] := b_valid[k+1];
    b_rdy[k] := b_rdy[k+1];
    match_a[k] := match_a[k+1];
    match_b[k] := match_b[k+1];
  endfor;
  undefine ld[LQN-1];
  b_valid[LQN-1] := false;
  b_rdy[LQN-1] := false;
  match_a[LQN-1] := false;
  match_b[LQN-1] := false;
  lqn := lqn - 1;
  if flush_owed then
    owed_off := owed_off - 1;
  endif;
end;

procedure retire_store();
begin
  assert b_held[0] & !st[0].b_unres "store retire of an unresolved or free store";
  for k: 0..SQN-2 do
    st[k] := st[k+1];
    b_held[k] := b_held[k+1];
  endfor;
  undefine st[SQN-1];
  b_held[SQN-1] := false;
  sqn := sqn - 1;
  for i: lqoff do
    if i < lqn then
      ld[i].sq := ld[i].sq - 1;
      for c: 0..SQN-2 do
        ld[i].b_row[c] := ld[i].b_row[c+1];
      endfor;
      ld[i].b_row[SQN-1] := false;
    endif;
  endfor;
end;

procedure flush(f: lqcount; g: sqcount);
begin
  for k: lqoff do
    if k >= f then
      if k < lqn then undefine ld[k]; endif;
      b_valid[k] := false;
      b_rdy[k] := false;
      match_a[k] := false;
      match_b[k] := false;
    endif;
  endfor;
  for c: sqoff do
    if c >= g then
      if c < sqn then undefine st[c]; endif;
      b_held[c] := false;
      for i: lqoff do
        if i < f then ld[i].b_row[c] := false; endif;
      endfor;
    endif;
  endfor;
  lqn := f;
  sqn := g;
  if flush_owed & owed_off >= f then
    flush_owed := false;
    undefine owed_off;
  endif;
end;

-- CORE SEES THE SQUASH

procedure core_sees_squash();
begin
  if squash_valid then
    assert squash_off < lqn "squash names a load the core does not hold";
    assert ld[squash_off].bad "squash names a load that did not violate";
    if !flush_owed then
      flush_owed := true;
      owed_off := squash_off;
    elsif squash_off < owed_off then
      owed_off := squash_off;
    endif;
  endif;
end;

-- BLOCK EDGE, PORT EVENTS OF THIS CYCLE

procedure block_edge(rl: 0..1; rs: 0..1; fk: 0..2; f: lqcount; g: sqcount);
var hit: array [lqoff] of boolean;
    pick: boolean;
    best: lqoff;
    so: array [0..1] of sqoff;
begin
  -- load pipe
  if w_ldp then
    assert b_valid[w_ldp_off] "ldp names a position the block does not hold";
    ld[w_ldp_off].b_exec := true;
  endif;

  -- store resolve, column clear
  for k: 0..1 do
    if w_stp[k] then
      so[k] := w_stp_off[k];
      assert b_held[so[k]] & st[so[k]].b_unres "resolve of a store the block does not hold unresolved";
      st[so[k]].b_unres := false;
      for i: lqoff do
        if i < lqn then ld[i].b_row[so[k]] := false; endif;
      endfor;
    endif;
  endfor;

  -- retire before flush
  if rl = 1 then retire_load(); endif;
  if rs = 1 then
    retire_store();
    for k: 0..1 do
      if w_stp[k] then
        assert so[k] > 0 "store retired in its resolve cycle";
        so[k] := so[k] - 1;
      endif;
    endfor;
  endif;
  if fk > 0 then flush(f, g); endif;

  -- CAM search with load-pipe bypass, every load overlaps
  for i: lqoff do hit[i] := false; endfor;
  for k: 0..1 do
    if w_stp[k] & so[k] < sqn then
      for i: lqoff do
        if b_valid[i] then
          if ld[i].b_exec & ld[i].sq > so[k] then hit[i] := true; endif;
        endif;
      endfor;
    endif;
  endfor;

  -- squash pick from the second match stage
  pick := false;
  for i: lqoff do
    if !pick & match_b[i] & b_valid[i] then
      pick := true;
      best := i;
    endif;
  endfor;
  squash_valid := pick;
  if pick then squash_off := best; else undefine squash_off; endif;
  for i: lqoff do
    match_b[i] := match_a[i] & b_valid[i];
    match_a[i] := hit[i];
  endfor;

  -- dispatch, discarded in a flush cycle
  if fk = 0 then
    if w_ld then
      assert !b_valid[lqn-1] "dispatch into an LQ position the block still holds";
      b_valid[lqn-1] := true;
      ld[lqn-1].b_exec := false;
      for c: sqoff do
        ld[lqn-1].b_row[c] := w_predict & c < ld[lqn-1].sq & st[c].b_unres;
      endfor;
    endif;
    if w_st then
      assert !b_held[sqn-1] "dispatch into an SQ position the block still holds";
      b_held[sqn-1] := true;
      st[sqn-1].b_unres := true;
    endif;
  endif;

  -- ready register
  for i: lqoff do
    b_rdy[i] := b_valid[i];
    if b_valid[i] then
      for c: sqoff do
        if ld[i].b_row[c] then b_rdy[i] := false; endif;
      endfor;
    endif;
  endfor;
end;

procedure clear_wires();
begin
  w_ld := false; w_st := false; w_ldp := false;
  undefine w_predict; undefine w_ldp_off;
  for k: 0..1 do w_stp[k] := false; endfor;
  undefine w_stp_off;
end;

-- INITIAL STATE

startstate "reset"
  lqn := 0; sqn := 0;
  undefine ld; undefine st;
  flush_owed := false; undefine owed_off;
  quiet := false;
  phase := PH_FRONT;
  clear_wires();
  for i: lqoff do
    b_valid[i] := false; b_rdy[i] := false; match_a[i] := false; match_b[i] := false;
  endfor;
  for c: sqoff do b_held[c] := false; endfor;
  squash_valid := false; undefine squash_off;
endstartstate;

-- DISPATCH, LOAD PIPE AND STORE PIPES

ruleset dk: 0..2; predict: boolean; x: 0..LQN; r0: 0..SQN; r1: 0..SQN do
  rule "front"
    phase = PH_FRONT
    & (dk != 1 -> !predict)
    & (dk = 1 -> lqn < LQN)
    & (dk = 2 -> sqn < SQN)
    & (x > 0 -> (x <= lqn & !ld[x-1].exec & b_rdy[x-1]))
    & (r0 > 0 -> (r0 <= sqn & !st[r0-1].resolved))
    & (r1 > 0 -> (r0 > 0 & r1 > r0 & r1 <= sqn & !st[r1-1].resolved))
  ==>
  begin
    if x > 0 then
      ld[x-1].exec := true;
      w_ldp := true;
      w_ldp_off := x-1;
    endif;

    -- violation truth, a load in the pipe this cycle counts
    for k: 0..1 do
      if (k = 0 & r0 > 0) | (k = 1 & r1 > 0) then
        w_stp[k] := true;
        if k = 0 then w_stp_off[k] := r0-1; else w_stp_off[k] := r1-1; endif;
        st[w_stp_off[k]].resolved := true;
        st[w_stp_off[k]].age := 0;
        for i: lqoff do
          if i < lqn then
            if ld[i].exec & ld[i].sq > w_stp_off[k] then ld[i].bad := true; endif;
          endif;
        endfor;
      endif;
    endfor;

    -- dispatch after the pipes, so no pipe names the new entry
    if dk = 1 then
      ld[lqn].sq := sqn;
      ld[lqn].exec := false;
      ld[lqn].bad := false;
      ld[lqn].b_exec := false;
      for c: sqoff do ld[lqn].b_row[c] := false; endfor;
      w_ld := true;
      w_predict := predict;
      lqn := lqn + 1;
    endif;
    if dk = 2 then
      st[sqn].resolved := false;
      w_st := true;
      sqn := sqn + 1;
    endif;
    phase := PH_BACK;
  endrule;
endruleset;

-- RETIRE AND FLUSH, THEN THE CLOCK EDGE

ruleset rl: 0..1; rs: 0..1; order: 0..1; fk: 0..2; f: lqcount; g: sqcount do
  rule "back"
    phase = PH_BACK & back_ok(rl, rs, order, fk, f, g)
  ==>
  begin
    block_edge(rl, rs, fk, f, g);

    for c: sqoff do
      if c < sqn then
        if st[c].resolved then
          if st[c].age < RETIRE_GAP then st[c].age := st[c].age + 1; endif;
        endif;
      endif;
    endfor;
    clear_wires();
    core_sees_squash();
    phase := PH_FRONT;
  endrule;
endruleset;

rule "core stops voluntary flushes"
  phase = PH_FRONT & !quiet
==>
  quiet := true;
endrule;

-- PROPERTIES

invariant "block holds exactly the core's loads"
  phase = PH_FRONT -> forall i: lqoff do b_valid[i] = (i < lqn) endforall;

invariant "block holds exactly the core's stores"
  phase = PH_FRONT -> forall c: sqoff do
    b_held[c] = (c < sqn) & (c < sqn -> (st[c].b_unres = !st[c].resolved))
  endforall;

invariant "a row waits only on older unresolved stores"
  phase = PH_FRONT -> forall i: lqoff do forall c: sqoff do
    (i < lqn) -> (ld[i].b_row[c] -> (c < ld[i].sq & st[c].b_unres))
  endforall endforall;

liveness "with voluntary flushes stopped, both queues drain"
  quiet & phase = PH_FRONT & lqn = 0 & sqn = 0 & !squash_valid;
