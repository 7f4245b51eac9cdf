-- Ordering pipeline of the predictor cycle by cycle, with one dispatch slot, load pipe and store pipe.

const
  LQN: 2;
  SQN: 2;
  VEC: 1;                               -- vector bits, fewer than SQ slots as 32 against 48
  RETIRE_GAP: 4;

type
  lqidx: 0..LQN-1;
  sqidx: 0..SQN-1;
  lqpos: 0..2*LQN-1;
  sqpos: 0..2*SQN-1;
  dist_t: 1..SQN;
  vecidx: 0..VEC-1;
  age_t: 0..RETIRE_GAP;
  phase_t: enum { PH_FRONT, PH_BACK };

  core_load: record
    sq: sqpos;
    exec: boolean;
    bad: boolean;                       -- executed before an older overlapping store resolved
    wait: array [dist_t] of boolean;    -- predicted waits by store distance, known from D+2
  end;

  core_store: record
    resolved: boolean;
    age: age_t;
  end;

  load_stage: record
    valid: boolean;
    lq: lqpos;
    sq: sqpos;
    vec: array [vecidx] of boolean;     -- SRAM word in b, vector in c
    row: array [sqidx] of boolean;      -- rotated, stage d only
  end;

var
  -- CONFIGURATION
  enable: boolean;
  force_wait: boolean;

  -- CORE
  c_lq_head, c_lq_tail: lqpos;
  c_sq_head, c_sq_tail: sqpos;
  cl: array [lqidx] of core_load;
  cs: array [sqidx] of core_store;
  owed: boolean;                        -- squash seen, flush not yet sent
  owed_pos: lqpos;

  -- PORT WIRES OF THE CYCLE
  phase: phase_t;
  w_ld: boolean;
  w_ld_lq: lqpos;
  w_ld_sq: sqpos;
  w_st: boolean;
  w_st_sq: sqpos;
  w_ldp: boolean;
  w_ldp_lq: lqpos;
  w_stp: boolean;
  w_stp_sq: sqpos;

  -- INPUT REGISTERS
  in_ld: load_stage;                    -- dispatch stage a
  in_st: boolean;
  in_st_sq: sqpos;
  in_ldp: boolean;
  in_ldp_lq: lqpos;
  in_stp: boolean;
  in_stp_sq: sqpos;
  in_rl: 0..1;
  in_rs: 0..1;
  in_fl: boolean;
  in_f: lqpos;
  in_g: sqpos;

  -- LQ AND SQ STATE
  lq_head: lqpos;
  sq_head: sqpos;
  valid: array [lqidx] of boolean;
  pending: array [lqidx] of boolean;
  ld_sq: array [lqidx] of sqpos;
  row: array [lqidx] of array [sqidx] of boolean;
  rdy: array [lqidx] of boolean;
  unres: array [sqidx] of boolean;
  cam: array [lqidx] of boolean;        -- executed bits, one address

  -- DISPATCH STAGES
  stg_b: load_stage;
  stg_c: load_stage;
  stg_d: load_stage;

  -- VIOLATION AND TRAINING
  match: array [lqidx] of boolean;
  match_sq: sqpos;
  squash_valid: boolean;
  squash_lq: lqpos;
  squash_dist: dist_t;
  train: boolean;
  train_bit: vecidx;
  table: array [vecidx] of boolean;     -- one entry, every load shares the PC hash

-- POSITION HELPERS

function lpos(head: lqpos; i: lqidx): lqpos;
begin
  if i >= head % LQN then
    return head - head % LQN + i;
  else
    return (head - head % LQN + LQN + i) % (2*LQN);
  endif;
end;

function spos(head: sqpos; j: sqidx): sqpos;
begin
  if j >= head % SQN then
    return head - head % SQN + j;
  else
    return (head - head % SQN + SQN + j) % (2*SQN);
  endif;
end;

function ldist(x: lqpos; ref: lqpos): 0..2*LQN-1;
begin
  return (x + 2*LQN - ref) % (2*LQN);
end;

function sdist(x: sqpos; ref: sqpos): 0..2*SQN-1;
begin
  return (x + 2*SQN - ref) % (2*SQN);
end;

function c_ld_live(i: lqidx): boolean;
begin
  return ldist(lpos(c_lq_head, i), c_lq_head) < ldist(c_lq_tail, c_lq_head);
end;

function c_st_live(j: sqidx): boolean;
begin
  return sdist(spos(c_sq_head, j), c_sq_head) < sdist(c_sq_tail, c_sq_head);
end;

-- store distance 1..SQN of store j from load i, 0 if j is not older
function c_older(j: sqidx; i: lqidx): 0..SQN;
var s: sqpos;
begin
  if !c_st_live(j) then return 0; endif;
  s := spos(c_sq_head, j);
  if sdist(s, c_sq_head) >= sdist(cl[i].sq, c_sq_head) then return 0; endif;
  return sdist(cl[i].sq, s);
end;

-- CORE RETIRE AND FLUSH RULES

function load_ok(i: lqidx; sqh: sqpos): boolean;
begin
  if !c_ld_live(i) then return false; endif;
  if !cl[i].exec then return false; endif;
  if w_ldp & w_ldp_lq % LQN = i then return false; endif;
  if w_ld & w_ld_lq % LQN = i then return false; endif;
  if cl[i].sq != sqh then return false; endif;
  if owed & owed_pos = lpos(c_lq_head, i) then return false; endif;
  return true;
end;

function store_ok(lqh: lqpos): boolean;
var j: sqidx;
begin
  if c_sq_head = c_sq_tail then return false; endif;
  j := c_sq_head % SQN;
  if !cs[j].resolved then return false; endif;
  if cs[j].age < RETIRE_GAP then return false; endif;
  if lqh != c_lq_tail then
    if cl[lqh % LQN].sq = c_sq_head then return false; endif;
  endif;
  return true;
end;

function retire_ok(rl: 0..1; rs: 0..1; order: 0..1): boolean;
begin
  if rl = 0 & rs = 0 then return order = 0; endif;
  if rl = 1 & rs = 0 then return order = 0 & c_lq_head != c_lq_tail & load_ok(c_lq_head % LQN, c_sq_head); endif;
  if rl = 0 & rs = 1 then return order = 0 & store_ok(c_lq_head); endif;
  if c_lq_head = c_lq_tail then return false; endif;
  if order = 0 then
    return load_ok(c_lq_head % LQN, c_sq_head) & store_ok((c_lq_head + 1) % (2*LQN));
  else
    return store_ok(c_lq_head) & load_ok(c_lq_head % LQN, (c_sq_head + 1) % (2*SQN));
  endif;
end;

-- flush point after this cycle's retire, within the tails before this cycle's dispatch
function cut_ok(rl: 0..1; rs: 0..1; f: lqpos; g: sqpos): boolean;
var lh: lqpos;
    sh: sqpos;
    lt: lqpos;
    st: sqpos;
    p: lqpos;
begin
  lh := (c_lq_head + rl) % (2*LQN);
  sh := (c_sq_head + rs) % (2*SQN);
  lt := c_lq_tail;
  if w_ld then lt := w_ld_lq; endif;
  st := c_sq_tail;
  if w_st then st := w_st_sq; endif;
  if ldist(f, lh) > ldist(lt, lh) then return false; endif;
  if sdist(g, sh) > sdist(st, sh) then return false; endif;
  for i: lqidx do
    p := lpos(lh, i);
    if ldist(p, lh) < ldist(lt, lh) then
      if ldist(p, lh) < ldist(f, lh) then
        if sdist(cl[i].sq, sh) > sdist(g, sh) then return false; endif;
      else
        if sdist(cl[i].sq, sh) < sdist(g, sh) then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

function back_ok(rl: 0..1; rs: 0..1; order: 0..1; fk: 0..2; f: lqpos; g: sqpos): boolean;
begin
  if !retire_ok(rl, rs, order) then return false; endif;
  if fk = 0 then return f = 0 & g = 0; endif;
  if fk = 2 then
    if !owed then return false; endif;
    if f != owed_pos then return false; endif;
    if g != cl[f % LQN].sq then return false; endif;
  endif;
  return cut_ok(rl, rs, f, g);
end;

procedure c_retire_load();
var i: lqidx;
begin
  i := c_lq_head % LQN;
  assert !cl[i].bad "load retired before its squash was seen";
  undefine cl[i];
  c_lq_head := (c_lq_head + 1) % (2*LQN);
end;

procedure c_retire_store();
begin
  undefine cs[c_sq_head % SQN];
  c_sq_head := (c_sq_head + 1) % (2*SQN);
end;

procedure c_flush(f: lqpos; g: sqpos);
begin
  for i: lqidx do
    if c_ld_live(i) & ldist(lpos(c_lq_head, i), c_lq_head) >= ldist(f, c_lq_head) then
      undefine cl[i];
    endif;
  endfor;
  for j: sqidx do
    if c_st_live(j) & sdist(spos(c_sq_head, j), c_sq_head) >= sdist(g, c_sq_head) then
      undefine cs[j];
    endif;
  endfor;
  c_lq_tail := f;
  c_sq_tail := g;
  if owed then
    if ldist(owed_pos, c_lq_head) >= ldist(f, c_lq_head) then
      owed := false;
      undefine owed_pos;
    endif;
  endif;
end;

-- BLOCK, ONE CLOCK EDGE
-- Applies the port events registered last cycle. raw_fl and raw_f are this cycle's flush port.

procedure block_edge(raw_fl: boolean; raw_f: lqpos);
var nh_lq: lqpos;
    nh_sq: sqpos;
    freed: array [lqidx] of boolean;
    flushed: array [lqidx] of boolean;
    clr: array [sqidx] of boolean;
    hit: array [lqidx] of boolean;
    pick: boolean;
    best: lqidx;
    i: lqidx;
    j: sqidx;
    p: lqpos;
    k: 0..SQN-1;
    next_b: load_stage;
    next_c: load_stage;
    next_d: load_stage;
    write_now: boolean;
    write_bit: vecidx;
begin
  for r: lqidx do freed[r] := false; flushed[r] := false; hit[r] := false; endfor;
  for c: sqidx do clr[c] := false; endfor;

  -- retire
  nh_lq := lq_head;
  nh_sq := sq_head;
  if in_rl = 1 then
    i := lq_head % LQN;
    assert valid[i] "load retire with no load at the block's LQ head";
    freed[i] := true;
    nh_lq := (lq_head + 1) % (2*LQN);
  endif;
  if in_rs = 1 then
    j := sq_head % SQN;
    assert !unres[j] "store retire of an unresolved store";
    clr[j] := true;
    nh_sq := (sq_head + 1) % (2*SQN);
  endif;

  -- flush, relative to the heads after retire
  if in_fl then
    for r: lqidx do
      if valid[r] & !freed[r] & ldist(lpos(nh_lq, r), nh_lq) >= ldist(in_f, nh_lq) then
        freed[r] := true;
        flushed[r] := true;
      endif;
    endfor;
    for c: sqidx do
      if sdist(spos(nh_sq, c), nh_sq) >= sdist(in_g, nh_sq) then clr[c] := true; endif;
    endfor;
  endif;

  -- store resolve
  if in_stp then
    j := in_stp_sq % SQN;
    assert unres[j] & spos(sq_head, j) = in_stp_sq "resolve of a store the block does not hold unresolved";
    clr[j] := true;
  endif;

  -- CAM search with load-pipe bypass
  if in_stp then
    for r: lqidx do
      if valid[r] & !freed[r] then
        if (cam[r] | (in_ldp & in_ldp_lq % LQN = r)) &
           sdist(ld_sq[r], nh_sq) > sdist(in_stp_sq, nh_sq) then
          hit[r] := true;
        endif;
      endif;
    endfor;
  endif;

  -- squash pick, drops loads freed now and by this cycle's flush port
  pick := false;
  for d: 0..LQN-1 do
    p := (nh_lq + d) % (2*LQN);
    i := p % LQN;
    if !pick & match[i] & valid[i] & !freed[i] then
      pick := true;
      best := i;
    endif;
  endfor;
  if pick & raw_fl then
    if ldist(lpos(nh_lq, best), nh_lq) >= ldist(raw_f, nh_lq) then pick := false; endif;
  endif;

  -- training register from the squash on the port, written at the next edge
  write_now := train;
  if train then write_bit := train_bit; endif;
  train := squash_valid & enable & squash_dist <= VEC;
  if train then train_bit := squash_dist - 1; else undefine train_bit; endif;

  squash_valid := pick;
  if pick then
    squash_lq := lpos(nh_lq, best);
    squash_dist := sdist(ld_sq[best], match_sq);
  else
    undefine squash_lq;
    undefine squash_dist;
  endif;
  for r: lqidx do match[r] := hit[r]; endfor;
  if in_stp then match_sq := in_stp_sq; else undefine match_sq; endif;

  -- row write at D+4, masks from this cycle
  undefine next_d;
  next_d.valid := false;
  if stg_d.valid & !flushed[stg_d.lq % LQN] then
    i := stg_d.lq % LQN;
    for c: sqidx do
      row[i][c] := stg_d.row[c] & unres[c] & !clr[c] &
                   sdist(spos(sq_head, c), sq_head) < sdist(stg_d.sq, sq_head);
    endfor;
    pending[i] := false;
  endif;

  -- rotate at D+3
  if stg_c.valid & !flushed[stg_c.lq % LQN] then
    next_d.valid := true;
    next_d.lq := stg_c.lq;
    next_d.sq := stg_c.sq;
    for c: sqidx do
      k := (stg_c.sq % SQN + 2*SQN - 1 - c) % SQN;
      if force_wait then
        next_d.row[c] := true;
      elsif enable & k < VEC then
        next_d.row[c] := stg_c.vec[k];
      else
        next_d.row[c] := false;
      endif;
    endfor;
  endif;

  -- select at D+2
  undefine next_c;
  next_c.valid := false;
  if stg_b.valid & !flushed[stg_b.lq % LQN] then
    next_c.valid := true;
    next_c.lq := stg_b.lq;
    next_c.sq := stg_b.sq;
    next_c.vec := stg_b.vec;
  endif;

  -- column clears and frees
  for r: lqidx do
    if valid[r] then
      for c: sqidx do
        if clr[c] & !isundefined(row[r][c]) then row[r][c] := false; endif;
      endfor;
    endif;
    if freed[r] then
      valid[r] := false;
      pending[r] := false;
      cam[r] := false;
      undefine ld_sq[r];
    endif;
  endfor;
  for c: sqidx do
    if clr[c] then unres[c] := false; endif;
  endfor;

  -- load pipe writes the CAM
  if in_ldp then
    i := in_ldp_lq % LQN;
    assert valid[i] | freed[i] "ldp names a position the block does not hold";
    if !freed[i] then cam[i] := true; endif;
  endif;

  -- dispatch at D+1, a group in a flush cycle is discarded
  undefine next_b;
  next_b.valid := false;
  if in_ld.valid & !in_fl then
    i := in_ld.lq % LQN;
    assert !valid[i] "dispatch into an LQ position the block still holds";
    valid[i] := true;
    pending[i] := true;
    ld_sq[i] := in_ld.sq;
    cam[i] := false;
    next_b.valid := true;
    next_b.lq := in_ld.lq;
    next_b.sq := in_ld.sq;
    next_b.vec := table;
    if c_ld_live(i) then
      for d: dist_t do
        cl[i].wait[d] := force_wait | (enable & d <= VEC & table[d-1]);
      endfor;
    endif;
  endif;
  if in_st & !in_fl then
    j := in_st_sq % SQN;
    assert !unres[j] "dispatch into an SQ position that is still unresolved";
    unres[j] := true;
  endif;

  -- SRAM write after the read of the same edge
  if write_now then table[write_bit] := true; endif;

  stg_b := next_b;
  stg_c := next_c;
  stg_d := next_d;
  lq_head := nh_lq;
  sq_head := nh_sq;

  -- ready register from next state
  for r: lqidx do
    if !valid[r] then
      undefine row[r];
      pending[r] := false;
    endif;
    rdy[r] := valid[r] & !pending[r];
    if rdy[r] then
      for c: sqidx do
        if row[r][c] then rdy[r] := false; endif;
      endfor;
    endif;
  endfor;
end;

procedure capture(rl: 0..1; rs: 0..1; fl: boolean; f: lqpos; g: sqpos);
begin
  undefine in_ld;
  in_ld.valid := w_ld;
  if w_ld then in_ld.lq := w_ld_lq; in_ld.sq := w_ld_sq; endif;
  in_st := w_st;
  if w_st then in_st_sq := w_st_sq; else undefine in_st_sq; endif;
  in_ldp := w_ldp;
  if w_ldp then in_ldp_lq := w_ldp_lq; else undefine in_ldp_lq; endif;
  in_stp := w_stp;
  if w_stp then in_stp_sq := w_stp_sq; else undefine in_stp_sq; endif;
  in_rl := rl;
  in_rs := rs;
  in_fl := fl;
  if fl then in_f := f; in_g := g; else undefine in_f; undefine in_g; endif;

  w_ld := false; w_st := false; w_ldp := false; w_stp := false;
  undefine w_ld_lq; undefine w_ld_sq; undefine w_st_sq; undefine w_ldp_lq; undefine w_stp_sq;
end;

-- ROTATION TO HEADS AT ZERO
-- The logic uses only distances and index = position mod N, so a rotated state behaves the same.
-- Every state is stored with the block's heads at position 0 to avoid 36 copies of each state.

function lsh(p: lqpos; d: lqpos): lqpos;
begin
  return (p + 2*LQN - d) % (2*LQN);
end;

function ssh(p: sqpos; d: sqpos): sqpos;
begin
  return (p + 2*SQN - d) % (2*SQN);
end;

procedure shift_stage(var s: load_stage; dl: lqpos; ds: sqpos);
var o: load_stage;
begin
  if s.valid then
    o := s;
    s.lq := lsh(o.lq, dl);
    s.sq := ssh(o.sq, ds);
    if !isundefined(o.row[0]) then
      for c: sqidx do s.row[c] := o.row[(c + ds) % SQN]; endfor;
    endif;
  endif;
end;

procedure normalize();
var dl: lqpos;
    ds: sqpos;
    k: lqidx;
    m: sqidx;
    o_cl: array [lqidx] of core_load;
    o_cs: array [sqidx] of core_store;
    o_valid: array [lqidx] of boolean;
    o_pending: array [lqidx] of boolean;
    o_rdy: array [lqidx] of boolean;
    o_cam: array [lqidx] of boolean;
    o_match: array [lqidx] of boolean;
    o_ld_sq: array [lqidx] of sqpos;
    o_row: array [lqidx] of array [sqidx] of boolean;
    o_unres: array [sqidx] of boolean;
begin
  dl := lq_head;
  ds := sq_head;
  o_cl := cl; o_cs := cs; o_valid := valid; o_pending := pending; o_rdy := rdy;
  o_cam := cam; o_match := match; o_ld_sq := ld_sq; o_row := row; o_unres := unres;

  for i: lqidx do
    k := (i + dl) % LQN;
    cl[i] := o_cl[k];
    if !isundefined(cl[i].sq) then cl[i].sq := ssh(o_cl[k].sq, ds); endif;
    valid[i] := o_valid[k];
    pending[i] := o_pending[k];
    rdy[i] := o_rdy[k];
    cam[i] := o_cam[k];
    match[i] := o_match[k];
    if isundefined(o_ld_sq[k]) then undefine ld_sq[i]; else ld_sq[i] := ssh(o_ld_sq[k], ds); endif;
    for c: sqidx do
      m := (c + ds) % SQN;
      if isundefined(o_row[k][m]) then undefine row[i][c]; else row[i][c] := o_row[k][m]; endif;
    endfor;
  endfor;
  for j: sqidx do
    m := (j + ds) % SQN;
    cs[j] := o_cs[m];
    unres[j] := o_unres[m];
  endfor;

  c_lq_head := lsh(c_lq_head, dl);
  c_lq_tail := lsh(c_lq_tail, dl);
  c_sq_head := ssh(c_sq_head, ds);
  c_sq_tail := ssh(c_sq_tail, ds);
  lq_head := 0;
  sq_head := 0;
  if owed then owed_pos := lsh(owed_pos, dl); endif;
  if squash_valid then squash_lq := lsh(squash_lq, dl); endif;
  if !isundefined(match_sq) then match_sq := ssh(match_sq, ds); endif;
  shift_stage(in_ld, dl, ds);
  shift_stage(stg_b, dl, ds);
  shift_stage(stg_c, dl, ds);
  shift_stage(stg_d, dl, ds);
  if in_st then in_st_sq := ssh(in_st_sq, ds); endif;
  if in_ldp then in_ldp_lq := lsh(in_ldp_lq, dl); endif;
  if in_stp then in_stp_sq := ssh(in_stp_sq, ds); endif;
  if in_fl then in_f := lsh(in_f, dl); in_g := ssh(in_g, ds); endif;
end;

-- RESET, ONE START STATE PER CTRL SETTING

ruleset cfg: 0..2 do
  startstate "reset"
    enable := cfg != 0;
    force_wait := cfg = 2;
    c_lq_head := 0; c_lq_tail := 0; c_sq_head := 0; c_sq_tail := 0;
    undefine cl; undefine cs;
    owed := false; undefine owed_pos;
    phase := PH_FRONT;
    w_ld := false; w_st := false; w_ldp := false; w_stp := false;
    undefine w_ld_lq; undefine w_ld_sq; undefine w_st_sq; undefine w_ldp_lq; undefine w_stp_sq;
    undefine in_ld; in_ld.valid := false;
    in_st := false; undefine in_st_sq;
    in_ldp := false; undefine in_ldp_lq;
    in_stp := false; undefine in_stp_sq;
    in_rl := 0; in_rs := 0; in_fl := false; undefine in_f; undefine in_g;
    lq_head := 0; sq_head := 0;
    for i: lqidx do
      valid[i] := false; pending[i] := false; rdy[i] := false; cam[i] := false; match[i] := false;
    endfor;
    undefine ld_sq; undefine row;
    for j: sqidx do unres[j] := false; endfor;
    undefine stg_b; stg_b.valid := false;
    undefine stg_c; stg_c.valid := false;
    undefine stg_d; stg_d.valid := false;
    undefine match_sq;
    squash_valid := false; undefine squash_lq; undefine squash_dist;
    train := false; undefine train_bit;
    for v: vecidx do table[v] := false; endfor;
  endstartstate;
endruleset;

-- DISPATCH, LOAD PIPE AND STORE PIPE

ruleset dk: 0..2; x: 0..LQN; r: 0..SQN do
  rule "front"
    phase = PH_FRONT
    & (dk = 1 -> ldist(c_lq_tail, c_lq_head) < LQN)
    & (dk = 2 -> sdist(c_sq_tail, c_sq_head) < SQN)
    & (x > 0 -> (c_ld_live(x-1) & !cl[x-1].exec))
    & (r > 0 -> (c_st_live(r-1) & !cs[r-1].resolved))
  ==>
  var i: lqidx;
      j: sqidx;
  begin
    if x > 0 then
      cl[x-1].exec := true;
      w_ldp := true;
      w_ldp_lq := lpos(c_lq_head, x-1);
    endif;

    -- violation truth, a load in the pipe this cycle counts
    if r > 0 then
      j := r-1;
      cs[j].resolved := true;
      cs[j].age := 0;
      w_stp := true;
      w_stp_sq := spos(c_sq_head, j);
      for l: lqidx do
        if c_ld_live(l) then
          if cl[l].exec & sdist(cl[l].sq, c_sq_head) > sdist(w_stp_sq, c_sq_head) then
            cl[l].bad := true;
          endif;
        endif;
      endfor;
    endif;

    -- dispatch after the pipes, so no pipe names the new entry
    if dk = 1 then
      i := c_lq_tail % LQN;
      cl[i].sq := c_sq_tail;
      cl[i].exec := false;
      cl[i].bad := false;
      w_ld := true;
      w_ld_lq := c_lq_tail;
      w_ld_sq := c_sq_tail;
      c_lq_tail := (c_lq_tail + 1) % (2*LQN);
    endif;
    if dk = 2 then
      cs[c_sq_tail % SQN].resolved := false;
      w_st := true;
      w_st_sq := c_sq_tail;
      c_sq_tail := (c_sq_tail + 1) % (2*SQN);
    endif;
    phase := PH_BACK;
  endrule;
endruleset;

-- RETIRE AND FLUSH, THEN THE CLOCK EDGE

ruleset rl: 0..1; rs: 0..1; order: 0..1; fk: 0..2; f: lqpos; g: sqpos do
  rule "back"
    phase = PH_BACK & back_ok(rl, rs, order, fk, f, g)
  ==>
  begin
    if order = 0 then
      if rl = 1 then c_retire_load(); endif;
      if rs = 1 then c_retire_store(); endif;
    else
      c_retire_store();
      c_retire_load();
    endif;
    if fk > 0 then c_flush(f, g); endif;

    block_edge(fk > 0, f);
    capture(rl, rs, fk > 0, f, g);

    for j: sqidx do
      if c_st_live(j) then
        if cs[j].resolved then
          if cs[j].age < RETIRE_GAP then cs[j].age := cs[j].age + 1; endif;
        endif;
      endif;
    endfor;

    -- the core sees the squash in the next cycle
    if squash_valid then
      if !owed then
        owed := true;
        owed_pos := squash_lq;
      elsif ldist(squash_lq, c_lq_head) < ldist(owed_pos, c_lq_head) then
        owed_pos := squash_lq;
      endif;
    endif;
    normalize();
    phase := PH_FRONT;
  endrule;
endruleset;

-- PROPERTIES

invariant "squash names a live load that violated"
  (phase = PH_FRONT & squash_valid) ->
    (c_ld_live(squash_lq % LQN) & lpos(c_lq_head, squash_lq % LQN) = squash_lq & cl[squash_lq % LQN].bad);

invariant "ready only after every predicted older store resolved two cycles ago"
  phase = PH_FRONT -> forall i: lqidx do
    (rdy[i] & c_ld_live(i)) ->
      (!isundefined(cl[i].wait[1]) &
       forall j: sqidx do
         (c_older(j, i) > 0 -> (cl[i].wait[c_older(j, i)] -> (cs[j].resolved & cs[j].age >= 2)))
       endforall)
  endforall;

invariant "ready two cycles after the last predicted store resolved"
  phase = PH_FRONT -> forall i: lqidx do
    (valid[i] & !pending[i] & c_ld_live(i) &
     forall j: sqidx do
       (c_older(j, i) > 0 -> (cl[i].wait[c_older(j, i)] -> (cs[j].resolved & cs[j].age >= 2)))
     endforall) -> rdy[i]
  endforall;

invariant "a pending load is in a dispatch stage"
  phase = PH_FRONT -> forall i: lqidx do
    pending[i] ->
      ((stg_b.valid & stg_b.lq % LQN = i) | (stg_c.valid & stg_c.lq % LQN = i) |
       (stg_d.valid & stg_d.lq % LQN = i))
  endforall;

invariant "a row waits only on older unresolved stores"
  phase = PH_FRONT -> forall i: lqidx do forall c: sqidx do
    (valid[i] & !pending[i]) ->
      (row[i][c] -> (unres[c] & sdist(spos(sq_head, c), sq_head) < sdist(ld_sq[i], sq_head)))
  endforall endforall;

invariant "a load still in a dispatch stage stays pending"
  phase = PH_FRONT -> forall i: lqidx do
    (valid[i] &
     ((stg_b.valid & stg_b.lq % LQN = i) | (stg_c.valid & stg_c.lq % LQN = i) |
      (stg_d.valid & stg_d.lq % LQN = i))) -> pending[i]
  endforall;
