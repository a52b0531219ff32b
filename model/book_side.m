-- Bid side with its op queue, read pipeline, three-stage update and tap fix, one clock edge per step.

-- SIZES
-- The row keeps levels 0, 1 and 23 and the floor word of the RTL, with the
-- same taps, neighbours and chain groups.
const
  NSYM     : 2;
  LEVELS   : 3;
  WORDS    : 4;
  FLOOR    : 3;
  TAP_STEP : 3;         -- taps at level 0 and the floor
  GROUPS   : 5;         -- chain groups of the RTL, of which 1 and 2 hold no word here
  PUB      : 2;         -- levels checked in the result
  MAXP     : 2;         -- prices the merge sends, so a row never fills in the pipeline
  CHECKP   : 5;         -- prices of the start-up check of the stages, rows fill there
  MAXQ     : 2;
  RUNQ     : 1;         -- quantities the merge sends
  MAXOPS   : 1;         -- row ops per message
  QDEPTH   : 4;
  FAULTS   : 0;         -- RAM errors and injections in one run
  BURST    : 0;         -- 1: an error strikes two words of one row at once
  INJECT   : 0;         -- 1: the host may arm an injection
  PRELOAD  : 0;         -- 1: every book starts full, so that each word of a fixed row differs
  DOUBLES  : 0;         -- 1: every error is a double-bit error in level 0
  STORE    : 2;         -- double-bit reports held until their scrub-clear units open
  ERRORS   : FAULTS * (BURST + 1);
  WAITMAX  : 16;        -- cycles the head op may wait, publisher stalls aside
  CHAIN_SETTLE  : 3;    -- cycles from a change of the pending flags until the chain shows it
  ANY_SETTLE    : 2;
  CLEAN_RELEASE : 3;    -- cycles from a load to the release of the head, clean row
  FIX_RELEASE   : 8;    -- the same with one word to fix
  NEXT_RELEASE  : 5;    -- added by each further word

type
  sym_t    : scalarset(NSYM);
  price_t  : 0..CHECKP;
  qty_t    : 0..MAXQ;
  word_i   : 0..WORDS-1;
  target_t : 0..WORDS;      -- WORDS is an injection beyond the row
  level_i  : 0..LEVELS-1;
  group_i  : 0..GROUPS-1;
  tap_t    : 0..(WORDS-1)/TAP_STEP;
  qlen_t   : 0..QDEPTH;
  qpos_t   : 0..QDEPTH-1;
  fault_t  : 0..FAULTS;
  count_t  : 0..ERRORS;
  age_t    : 0..FIX_RELEASE + (WORDS-1)*NEXT_RELEASE;
  step_i   : 1..4;
  code_t   : enum { OP_OPEN, OP_SET, OP_DELETE, OP_CLEAR, OP_COMMIT, OP_ABORT };

  -- Two of the 72 bits of a word, each one flipped or not. A stored word is
  -- its data with these flips, and its syndrome names them.
  flip_t : 0..3;

  word_t : record
    p : price_t;
    q : qty_t;          -- 0 marks an empty level, 1 a set floor
    e : flip_t;
  end;

  row_t    : array [word_i] of word_t;
  syn_t    : array [word_i] of flip_t;
  flags_t  : array [level_i] of boolean;
  wflags_t : array [word_i] of boolean;

  entry_t : record
    code    : code_t;
    sym     : sym_t;
    p       : price_t;
    q       : qty_t;
    fetched : boolean;
    forward : boolean;
    unit    : boolean;
    clear_unit : boolean;  -- reference, the merge's scrub-clear unit
  end;

  -- first pending word of a group or of a stretch of the chain
  chain_t : record
    valid : boolean;
    index : word_i;
    syn   : flip_t;
  end;

  -- fix controls, registered once per group
  fixcopy_t : record
    swap        : boolean;
    flip        : boolean;
    tap         : tap_t;
    from_better : boolean;   -- the word sits just above its tap
    from_worse  : boolean;   -- just below it
    zero        : boolean;
    clear_one   : boolean;
    clear_all   : boolean;
    index       : word_i;
  end;

  -- one held double-bit report
  report_t : record
    sym   : sym_t;
    taken : boolean;    -- the merge has taken it, so its scrub-clear unit is on the way
  end;

  -- decisions that the control takes a cycle ahead and sends through the group registers
  decision_t : record
    open_load     : boolean;
    scrub_load    : boolean;
    scrub_abandon : boolean;
    stage         : boolean;
  end;

  -- compare stage registers
  compare_t : record
    valid   : boolean;
    set_op, delete_op, clear_op : boolean;
    p       : price_t;
    q       : qty_t;
    reach   : flags_t;
    equal   : flags_t;
    refused : boolean;
    full    : boolean;
    ref     : row_t;    -- reference row after this op
  end;

  -- select stage registers of the slices, which the update stage resolves
  select_t : record
    enable, op, better, worse, flip, down : wflags_t;
    up       : flags_t;
    equal    : boolean;
    op_word  : word_t;   -- the group copies of the op word, a flip mask during a fix
    floor_op : word_t;
    drop_from_row : boolean;
    update_valid  : boolean;
    row_op   : boolean;  -- reference, a SET, DELETE or CLEAR updates the row
    ref      : row_t;
  end;

var
  -- OP QUEUE
  queue           : array [qpos_t] of entry_t;   -- head first
  qlen            : qlen_t;
  candidate_valid : boolean;
  candidate_pos   : qpos_t;
  candidate_sym   : sym_t;
  last_open_valid : boolean;
  last_open_sym   : sym_t;

  -- BOOK RAM AND READ PIPELINE
  ram            : array [sym_t] of row_t;
  read_valid     : boolean;
  read_addr      : sym_t;
  ram_out_valid  : boolean;
  stage_valid    : boolean;
  ram_row        : row_t;
  ram_row_sym    : sym_t;     -- reference tag of the row read
  read_stage     : row_t;
  read_stage_sym : sym_t;
  stage_copy     : boolean;
  clear_copy     : boolean;
  prefetch_valid : boolean;
  prefetch_row   : row_t;     -- zero whenever no load is due
  prefetch_sym   : sym_t;
  syndrome       : syn_t;     -- per slice, kept after the load until fixed
  pending        : wflags_t;

  -- WORKING ROW
  row           : row_t;
  row_open      : boolean;
  row_sym       : sym_t;
  row_corrected : boolean;
  row_dbe       : boolean;
  forward_valid : boolean;
  forward_sym   : sym_t;
  cmp           : compare_t;
  upd           : select_t;
  row_checking  : boolean;    -- load in the update stage
  commit_first  : boolean;
  commit_second : boolean;
  commit_sym    : sym_t;
  commit_corrected : boolean;
  commit_dbe    : boolean;
  commit_ref    : row_t;
  commit_ref_dbe       : boolean;
  commit_ref_corrected : boolean;

  -- CHAIN AND FIX ENGINE
  chain_low_start  : chain_t;   -- group 0
  chain_low        : chain_t;   -- groups 0 and 1
  chain_high_start : chain_t;   -- the floor
  chain_high       : chain_t;   -- group 3 and the floor
  chain_middle     : chain_t;   -- group 2
  group_any        : array [group_i] of boolean;
  chain_wait       : 0..CHAIN_SETTLE;
  any_wait         : 0..ANY_SETTLE;
  fix_active       : boolean;
  row_fixed        : boolean;
  fix_single_found : boolean;
  fix_double_found : boolean;
  writeback        : boolean;
  engine_step      : array [step_i] of boolean;   -- step k is k cycles after the accept
  engine_swap      : boolean;
  engine_live      : boolean;
  engine_tap       : tap_t;
  engine_from_better : boolean;
  engine_from_worse  : boolean;
  engine_mask      : flip_t;
  fixcopy          : fixcopy_t;

  -- EARLY DECISIONS
  early              : decision_t;
  inject_seen        : boolean;   -- the arm as the early decisions saw it
  flush_clear        : boolean;   -- group copy of a flush's prefetch clear

  -- INJECTION
  inject_armed       : boolean;
  inject_word        : target_t;
  inject_mask        : flip_t;
  inject_commit      : boolean;
  inject_active_word : target_t;
  inject_active_mask : flip_t;

  -- WRITE PORT AND RESULT
  write_valid    : boolean;
  write_addr     : sym_t;
  write_injected : boolean;   -- reference, the write of an injected commit
  write_ref      : row_t;     -- reference, the row the write must carry
  writeback_ref  : row_t;
  res_valid      : boolean;

  -- SCRUB AND DOUBLE-BIT REPORTS
  scrub_due       : boolean;
  scrub_busy      : boolean;
  scrub_loaded    : boolean;
  scrub_sym       : sym_t;
  scrub_fixed     : count_t;
  scrub_double    : boolean;
  store           : array [0..STORE-1] of report_t;   -- oldest first
  store_count     : 0..STORE;

  -- COUNTERS
  step_corrected : count_t;
  step_double    : 0..1;
  counted        : count_t;   -- CORRECTED and DOUBLE_ERRORS together
  wait           : 0..WAITMAX;

  -- MERGE
  merge_open : boolean;
  merge_sym  : sym_t;
  merge_ops  : 0..MAXOPS;
  merge_unit : boolean;       -- the open message is the scrub-clear unit
  clear_due  : boolean;       -- report taken, the unit comes next
  clear_sym  : sym_t;

  -- REFERENCE
  ref           : array [sym_t] of row_t;
  ref_pending   : array [sym_t] of boolean;
  ref_work      : row_t;      -- open message applied so far, in execution order
  ref_dbe       : boolean;
  ref_corrected : boolean;
  ref_found_double : boolean; -- the OPEN of the open message found a double-bit error
  scrub_found_single : count_t;
  scrub_found_double : boolean;
  owed          : count_t;    -- errors that must have been counted
  faults        : fault_t;    -- strikes and injections left
  struck        : count_t;    -- words flipped by them
  results       : array [0..QDEPTH] of sym_t;   -- COMMITs whose result is due, oldest first
  results_due   : 0..QDEPTH+1;
  load_age      : age_t;      -- cycles since the row was loaded
  load_fixes    : 0..WORDS;   -- words the fix of the loaded row must take

-- WORDS AND ROWS

function zero_word() : word_t;
var w : word_t;
begin
  w.p := 0; w.q := 0; w.e := 0;
  return w;
end;

function is_zero(w : word_t) : boolean;
begin
  return w.p = 0 & w.q = 0 & w.e = 0;
end;

procedure clear_row(var r : row_t);
begin
  for w : word_i do r[w] := zero_word(); end;
end;

function same_data(a : row_t; b : row_t) : boolean;
begin
  return forall w : word_i do a[w].p = b[w].p & a[w].q = b[w].q end;
end;

function row_clean(r : row_t) : boolean;
begin
  return forall w : word_i do r[w].e = 0 end;
end;

function used(r : row_t; w : word_i) : boolean;
begin
  return r[w].q != 0;
end;

-- ERROR CODE
-- A syndrome of one bit is a single-bit error and its own flip mask, both
-- bits a double-bit error.

function flip(a : flip_t; b : flip_t) : flip_t;
var low, high : 0..1;
begin
  low  := (a % 2 != b % 2) ? 1 : 0;
  high := (a / 2 != b / 2) ? 1 : 0;
  return low + 2 * high;
end;

function is_single(s : flip_t) : boolean;
begin
  return s = 1 | s = 2;
end;

function is_double(s : flip_t) : boolean;
begin
  return s = 3;
end;

function mask_word(m : flip_t) : word_t;
var w : word_t;
begin
  w := zero_word();
  w.e := m;
  return w;
end;

-- BOOK RULES, REFERENCE FORM
-- Bids: higher price is better, empty levels only after used ones.

function count_of(r : row_t) : 0..LEVELS;
var n : 0..LEVELS;
begin
  n := 0;
  for l : level_i do
    if r[l].q != 0 then n := n + 1; end;
  end;
  return n;
end;

function ref_set(r : row_t; p : price_t; q : qty_t) : row_t;
var out : row_t; n : 0..LEVELS; pos : 0..LEVELS; dropped : price_t; found : boolean;
begin
  out := r;
  if r[FLOOR].q != 0 & p <= r[FLOOR].p then
    return out;
  end;

  found := false;
  for l : level_i do
    if r[l].q != 0 & r[l].p = p then
      out[l].q := q;
      found := true;
    end;
  end;
  if found then return out; end;

  n := count_of(r);
  pos := n;
  for l : level_i do
    if r[l].q != 0 & r[l].p < p & pos = n then pos := l; end;
  end;

  dropped := 0;
  if pos = LEVELS then
    dropped := p;
  else
    if n = LEVELS then dropped := r[LEVELS-1].p; end;
    for l : level_i do
      if l > pos then out[l] := r[l-1]; end;
    end;
    out[pos].p := p;
    out[pos].q := q;
  end;

  if dropped != 0 & (out[FLOOR].q = 0 | dropped > out[FLOOR].p) then
    out[FLOOR].p := dropped;
    out[FLOOR].q := 1;
  end;
  return out;
end;

function ref_delete(r : row_t; p : price_t) : row_t;
var out : row_t; k : 0..LEVELS;
begin
  clear_row(out);
  out[FLOOR] := r[FLOOR];
  k := 0;
  for l : level_i do
    if r[l].q != 0 & r[l].p != p then
      out[k] := r[l];
      k := k + 1;
    end;
  end;
  return out;
end;

function ref_apply(r : row_t; e : entry_t) : row_t;
var out : row_t;
begin
  switch e.code
  case OP_SET:    return ref_set(r, e.p, e.q);
  case OP_DELETE: return ref_delete(r, e.p);
  case OP_CLEAR:  clear_row(out); return out;
  else error "ref_apply: not a row op";
  end;
end;

-- UPDATE STAGE
-- Each word takes the op word, its better or its worse neighbour, or nothing,
-- ORed with the prefetch row, and a tap may take its own word XOR the op
-- word. Level 0 has no better neighbour and the floor no worse one.

function take_op(u : select_t; w : word_i) : boolean;
begin
  if w = FLOOR then
    return u.op[w] | (u.down[w] & !u.equal);
  end;
  return u.op[w];
end;

function take_better(u : select_t; w : word_i) : boolean;
begin
  if w = FLOOR then
    return u.better[w];
  end;
  return u.better[w] | (u.down[w] & !u.equal);
end;

function take_worse(u : select_t; w : word_i) : boolean;
begin
  if w = FLOOR then
    return false;
  end;
  return u.worse[w] | (w < LEVELS-1 & u.up[w] & u.equal);
end;

function word_enable(u : select_t; w : word_i) : boolean;
begin
  if w = FLOOR then
    return u.enable[w] | (u.down[w] & !u.equal);
  end;
  return u.enable[w] | (u.down[w] & !u.equal) | (u.up[w] & u.equal);
end;

function any_enable(u : select_t) : boolean;
begin
  return exists w : word_i do word_enable(u, w) end;
end;

function better_word(r : row_t; w : word_i) : word_t;
begin
  if w = 0 then return zero_word(); end;
  return r[w-1];
end;

function worse_word(r : row_t; w : word_i) : word_t;
begin
  if w = FLOOR then return zero_word(); end;
  return r[w+1];
end;

-- A word with two non-zero sources would take their OR, which is never a row.
function update_word(u : select_t; r : row_t; pre : row_t; w : word_i) : word_t;
var out, x : word_t; n : 0..5;
begin
  out := zero_word();
  n := 0;
  if !is_zero(pre[w]) then out := pre[w]; n := n + 1; end;
  if take_op(u, w) then
    if w = FLOOR then
      if !is_zero(u.floor_op) then out := u.floor_op; n := n + 1; end;
    else
      if !is_zero(u.op_word) then out := u.op_word; n := n + 1; end;
    end;
  end;
  if u.flip[w] then
    assert w % TAP_STEP = 0 "a word between taps XORs the op word";
    assert !isundefined(u.op_word.e) & u.op_word.p = 0 & u.op_word.q = 0 "a tap XORs an op word that is not a flip mask";
    x := r[w];
    x.e := flip(x.e, u.op_word.e);
    if !is_zero(x) then out := x; n := n + 1; end;
  end;
  if take_better(u, w) then
    x := better_word(r, w);
    if !is_zero(x) then out := x; n := n + 1; end;
  end;
  if take_worse(u, w) then
    x := worse_word(r, w);
    if !is_zero(x) then out := x; n := n + 1; end;
  end;
  assert n <= 1 "two sources drive one row word";
  return out;
end;

function update_row(u : select_t; r : row_t; pre : row_t) : row_t;
var out : row_t;
begin
  for w : word_i do
    if word_enable(u, w) then
      out[w] := update_word(u, r, pre, w);
    elsif isundefined(r[w].p) then
      undefine out[w];
    else
      out[w] := r[w];
    end;
  end;
  return out;
end;

-- COMPARE STAGE
-- Flags of the head op against the row as the update stage leaves it. Each
-- level takes the flags of the word it is about to receive.

function compare_op(h : entry_t; r : row_t; u : select_t) : compare_t;
var
  c : compare_t;
  raw_reach, raw_equal, raw_better, raw_same : flags_t;
  op_better, op_same : boolean;
begin
  undefine c;
  c.valid  := true;
  c.set_op    := h.code = OP_SET;
  c.delete_op := h.code = OP_DELETE;
  c.clear_op  := h.code = OP_CLEAR;
  c.p      := h.p;
  c.q      := h.q;

  for l : level_i do
    assert r[l].e = 0 "a row op compares a word that is not corrected";
    raw_better[l] := h.p >= r[l].p;
    raw_same[l]   := h.p = r[l].p;
    raw_reach[l]  := !used(r, l) | raw_better[l];
    raw_equal[l]  := used(r, l) & raw_same[l];
  end;
  op_better := false;
  op_same   := false;
  if exists w : word_i do take_op(u, w) end then
    op_better := h.p >= u.op_word.p;
    op_same   := h.p = u.op_word.p;
  end;

  for l : level_i do
    if take_op(u, l) then
      c.reach[l] := op_better;
      c.equal[l] := op_same;
    elsif take_better(u, l) then
      c.reach[l] := l != 0 & raw_reach[(l + LEVELS - 1) % LEVELS];
      c.equal[l] := l != 0 & raw_equal[(l + LEVELS - 1) % LEVELS];
    elsif take_worse(u, l) then
      c.reach[l] := l = LEVELS-1 | raw_reach[(l+1) % LEVELS];
      c.equal[l] := l != LEVELS-1 & raw_equal[(l+1) % LEVELS];
    elsif word_enable(u, l) then
      c.reach[l] := true;
      c.equal[l] := false;
    else
      c.reach[l] := raw_reach[l];
      c.equal[l] := raw_equal[l];
    end;
  end;

  if take_op(u, LEVELS-1) then
    c.full := true;
  elsif take_better(u, LEVELS-1) then
    c.full := used(r, LEVELS-2);
  else
    c.full := !word_enable(u, LEVELS-1) & used(r, LEVELS-1);
  end;

  if take_op(u, FLOOR) then
    if u.drop_from_row then
      c.refused := !raw_better[LEVELS-1] | raw_same[LEVELS-1];
    else
      c.refused := !op_better | op_same;
    end;
  else
    c.refused := !word_enable(u, FLOOR) & used(r, FLOOR) & r[FLOOR].p >= h.p;
  end;
  return c;
end;

-- SELECT STAGE
-- The selects that each slice registers from the compare flags, the load,
-- the zero flag and the group copies of the fix controls.

function idle_select() : select_t;
var u : select_t;
begin
  undefine u;
  for w : word_i do
    u.enable[w] := false; u.op[w] := false; u.better[w] := false;
    u.worse[w] := false; u.flip[w] := false; u.down[w] := false;
  end;
  for l : level_i do u.up[l] := false; end;
  u.update_valid := false;
  u.row_op := false;
  return u;
end;

function idle_fixcopy() : fixcopy_t;
var f : fixcopy_t;
begin
  undefine f;
  f.swap := false;
  f.flip := false;
  f.zero := false;
  f.clear_one := false;
  f.clear_all := false;
  return f;
end;

function select_stage(c : compare_t; r : row_t; load : boolean; f : fixcopy_t;
                      mask_due : boolean; mask : flip_t) : select_t;
var
  u : select_t;
  setting, clearing, row_zero, hold_op, shift_down, shift_up, reach_above : boolean;
  swap_better, swap_worse, flip_here : boolean;
  dropped : price_t;
begin
  u := idle_select();
  setting  := c.valid & c.set_op & !c.refused;
  clearing := c.valid & c.clear_op;
  row_zero := f.zero | clearing;

  for w : word_i do
    swap_better := false;
    swap_worse  := false;
    flip_here   := false;
    if w % TAP_STEP = 0 then
      swap_better := f.swap & f.tap = w / TAP_STEP & f.from_better;
      swap_worse  := f.swap & f.tap = w / TAP_STEP & f.from_worse;
      flip_here   := f.flip & f.tap = w / TAP_STEP;
    elsif w % TAP_STEP = 1 then
      swap_better := f.swap & f.tap = w / TAP_STEP & f.from_worse;
    else
      swap_worse  := f.swap & f.tap = w / TAP_STEP + 1 & f.from_better;
    end;

    if w = FLOOR then
      hold_op    := false;
      shift_down := setting & c.full;
      shift_up   := false;
    else
      reach_above := setting & w != 0 & c.reach[(w + LEVELS - 1) % LEVELS];
      hold_op     := setting & c.reach[w] & !reach_above;
      shift_down  := setting & reach_above;
      shift_up    := c.valid & c.delete_op & c.reach[w];
      u.up[w]     := shift_up & !row_zero;
    end;
    u.enable[w] := hold_op | swap_better | swap_worse | flip_here | load | row_zero;
    u.op[w]     := hold_op & !row_zero;
    u.better[w] := swap_better & !row_zero;
    u.worse[w]  := swap_worse & !row_zero;
    u.flip[w]   := flip_here & !row_zero;
    u.down[w]   := shift_down & !row_zero;
  end;

  if exists w : word_i do u.down[w] end | exists l : level_i do u.up[l] end then
    u.equal := exists l : level_i do c.equal[l] end;
  end;
  if mask_due then
    u.op_word := mask_word(mask);
  elsif exists w : word_i do u.op[w] | u.down[w] end then
    u.op_word.p := c.p; u.op_word.q := c.q; u.op_word.e := 0;
  end;
  if exists w : word_i do u.down[w] end then
    if c.reach[LEVELS-1] then dropped := r[LEVELS-1].p; else dropped := c.p; end;
    u.floor_op.p := dropped; u.floor_op.q := 1; u.floor_op.e := 0;
    u.drop_from_row := c.reach[LEVELS-1];
  end;
  u.update_valid := c.valid & !c.clear_op;
  return u;
end;

-- STAGE CHECK
-- Every sorted row of up to three levels over five prices, every floor below
-- it, and every pair of ops one row op apart, run through compare, select and
-- update. The second op compares while the first updates, so its flags are the
-- forwarded ones. The pipeline run below never fills a row, so drops and the
-- floor are covered here.

function check_op(code : code_t; p : price_t; q : qty_t) : entry_t;
var e : entry_t;
begin
  undefine e;
  e.code := code; e.p := p; e.q := q;
  return e;
end;

procedure check_pair(r : row_t; a : entry_t; b : entry_t);
var ca, cb : compare_t; ua, ub : select_t; r1, r2, zero : row_t; none : fixcopy_t;
begin
  clear_row(zero);
  none := idle_fixcopy();
  ca := compare_op(a, r, idle_select());
  ua := select_stage(ca, r, false, none, false, 0);
  cb := compare_op(b, r, ua);
  r1 := update_row(ua, r, zero);
  assert r1 = ref_apply(r, a) "update stage differs from the reference";
  ub := select_stage(cb, r1, false, none, false, 0);
  r2 := update_row(ub, r1, zero);
  assert r2 = ref_apply(ref_apply(r, a), b) "forwarded compare flags differ from the reference";
end;

procedure check_row(r : row_t);
var ops : array [0..CHECKP*(MAXQ+1)] of entry_t; n : 0..CHECKP*(MAXQ+1);
begin
  n := 0;
  ops[0] := check_op(OP_CLEAR, 0, 0);
  for p : 1..CHECKP do
    n := n + 1;
    ops[n] := check_op(OP_DELETE, p, 0);
    for q : 1..MAXQ do
      n := n + 1;
      ops[n] := check_op(OP_SET, p, q);
    end;
  end;
  for i : 0..CHECKP*(MAXQ+1) do
    for j : 0..CHECKP*(MAXQ+1) do
      check_pair(r, ops[i], ops[j]);
    end;
  end;
end;

procedure check_stages();
var r : row_t; low : price_t; ok : boolean;
begin
  for n : 0..LEVELS do
    for a : 1..CHECKP do for b : 1..CHECKP do for c : 1..CHECKP do
      for qa : 1..MAXQ do for qb : 1..MAXQ do for qc : 1..MAXQ do
        clear_row(r);
        ok := true;
        low := 0;
        if n >= 1 then r[0].p := a; r[0].q := qa; low := a; end;
        if n >= 2 then r[1].p := b; r[1].q := qb; ok := ok & b < a; low := b; end;
        if n >= 3 then r[2].p := c; r[2].q := qc; ok := ok & c < b; low := c; end;
        -- count each row once
        ok := ok & (n >= 1 | (a = 1 & qa = 1)) & (n >= 2 | (b = 1 & qb = 1)) & (n >= 3 | (c = 1 & qc = 1));
        if ok then
          check_row(r);
          for f : 1..CHECKP do
            if f < low then
              r[FLOOR].p := f;
              r[FLOOR].q := 1;
              check_row(r);
            end;
          end;
        end;
      end; end; end;
    end; end; end;
  end;
end;

-- CHAIN
-- Levels 0 and 1 stand for group 0 and level 23 for group 3. Groups 1 and 2
-- hold no word of this row, but their stretch of the chain is kept.

function group_of(w : word_i) : group_i;
begin
  if w = FLOOR then return GROUPS-1; end;
  if w = LEVELS-1 then return 3; end;
  return 0;
end;

function no_chain() : chain_t;
var c : chain_t;
begin
  undefine c;
  c.valid := false;
  return c;
end;

function group_first(g : group_i) : chain_t;
var c : chain_t;
begin
  c := no_chain();
  for w : word_i do
    if !c.valid & group_of(w) = g & pending[w] then
      c.valid := true;
      c.index := w;
      c.syn   := syndrome[w];
    end;
  end;
  return c;
end;

function first_bad(r : row_t) : target_t;
var n : target_t;
begin
  n := WORDS;
  for w : word_i do
    if n = WORDS & r[w].e != 0 then n := w; end;
  end;
  return n;
end;

-- HELPERS

function found_single(r : row_t) : count_t;
var n : count_t;
begin
  n := 0;
  for w : word_i do
    if is_single(r[w].e) & !(exists v : word_i do v < w & is_double(r[v].e) end) then n := n + 1; end;
  end;
  return n;
end;

function found_double(r : row_t) : boolean;
begin
  return exists w : word_i do is_double(r[w].e) end;
end;

function engine_idle() : boolean;
begin
  return forall k : step_i do !engine_step[k] end;
end;

-- a word left to fix, or a fix step anywhere between the accept and the update stage
function fix_running() : boolean;
begin
  return (fix_active & exists w : word_i do pending[w] end) | !engine_idle()
       | fixcopy.swap | fixcopy.flip | fixcopy.zero
       | exists w : word_i do upd.better[w] | upd.worse[w] | upd.flip[w] end;
end;

function quiet() : boolean;
begin
  return qlen = 0 & !row_open & !cmp.valid & !upd.row_op & !any_enable(upd) & !fix_running()
       & !writeback & !commit_first & !commit_second & !write_valid & !scrub_busy & !inject_commit
       & !read_valid & !ram_out_valid & !stage_valid & !prefetch_valid;
end;

-- A fix accepted in the cycle that abandons a scrub still sends its first
-- swap or XOR to the slices, but only into a row that nothing reads again.
function row_live() : boolean;
begin
  return row_open | forward_valid | commit_first | commit_second | write_valid | writeback
       | cmp.valid | upd.row_op | fix_active | !engine_idle() | scrub_busy | inject_commit;
end;

-- DOUBLE-BIT REPORT STORE

function stored(s : sym_t) : boolean;
begin
  return exists i : 0..STORE-1 do i < store_count & store[i].sym = s end;
end;

function stored_taken(s : sym_t) : boolean;
begin
  return exists i : 0..STORE-1 do i < store_count & store[i].sym = s & store[i].taken end;
end;

-- the merge port shows the oldest report not yet taken
function shown_index() : 0..STORE;
var n : 0..STORE;
begin
  n := STORE;
  for i : 0..STORE-1 do
    if n = STORE & i < store_count then
      if !store[i].taken then n := i; end;
    end;
  end;
  return n;
end;

function report_shown() : boolean;
begin
  return shown_index() < STORE;
end;

-- EARLY DECISIONS
-- The load, the stage, the scrub abandon and their prefetch clear for a cycle
-- are decided in the cycle before it, from the registers as that cycle
-- leaves them, and reach the slices through the group registers. The
-- prefetch valid flag and the scrub's busy and loaded flags are part of that
-- state, so each decision already sees the one before it. A host arm written
-- after the decision is seen only by the decision for the cycle after. A fix
-- that is still active counts as busy even in the cycle that releases it.

function decide(armed : boolean) : decision_t;
var
  d : decision_t;
  head : entry_t;
  head_valid, row_busy, exec_enable : boolean;
  head_closes, stage_open, scrub_write, scrub_abandon, stage_scrub : boolean;
begin
  head_valid    := qlen > 0;
  if head_valid then head := queue[0]; else undefine head; end;
  row_busy      := row_checking | fix_active | inject_commit;
  exec_enable   := head_valid & !row_busy & !scrub_busy;
  d.open_load   := exec_enable & head.code = OP_OPEN & !head.forward & prefetch_valid;
  d.scrub_load   := scrub_busy & !scrub_loaded & prefetch_valid & !head_valid & !row_busy;

  -- no OPEN is staged behind a COMMIT that may be injected, whose fix would OR in the prefetch row
  head_closes   := head_valid & ((head.code = OP_COMMIT & !armed) | head.code = OP_ABORT);
  stage_open    := head_valid & !scrub_busy
                 & ((head.code = OP_OPEN & !head.forward)
                    | (head_closes & qlen > 1 & queue[1].code = OP_OPEN & !queue[1].forward));
  scrub_write   := scrub_busy & scrub_loaded & !fix_active & !head_valid;
  scrub_abandon := scrub_busy & head_valid & !scrub_write;
  stage_scrub   := scrub_busy & !scrub_loaded & !scrub_abandon;
  d.scrub_abandon := scrub_abandon;
  d.stage       := (ram_out_valid | stage_valid) & !prefetch_valid & !row_busy & (stage_open | stage_scrub);
  return d;
end;

-- ONE CLOCK EDGE
-- New register values are computed from the old ones. The merge pushes at most
-- one op or takes a scrub report, and ready is the publisher's.

procedure edge(push : boolean; op : entry_t; take : boolean; ready : boolean);
var
  head_valid, forward_match, row_busy, exec_enable, head_update, exec_update : boolean;
  open_forward, flush, open_load, commit_now, abort_now, abort_hold, pop : boolean;
  scrub_load, load_row, stage : boolean;
  fetch_found, fetch_clear, push_forward, push_unit, push_clear, push_candidate : boolean;
  pipeline_empty, fetch_ready, row_quiet, scrub_start, fetch_start, scrub_abandon, scrub_write : boolean;
  inject_now, inject_accept, inject_write, abort_report : boolean;
  chain_ready, any_ready, any_pending, engine_busy, fix_accept, fix_done, engine_accept : boolean;
  flip_single, flip_double, accept_in_row, clear_all_next, flags_change, fix_release : boolean;
  accept_from_better, accept_from_worse, accept_swap : boolean;
  accept_tap : tap_t;
  was_busy, was_single, was_double, swapping, flipping : boolean;
  unit_index : 0..STORE;
  n_store : array [0..STORE-1] of report_t;
  n_store_count : 0..STORE;
  fetch_pos : 0..QDEPTH;
  accept_word : target_t;
  accept_mask : flip_t;
  found : count_t;
  pick : chain_t;
  first : array [group_i] of chain_t;
  head : entry_t;
  expect : row_t;
  n_queue : array [qpos_t] of entry_t;
  n_qlen : qlen_t;
  n_cmp : compare_t;
  n_upd : select_t;
  n_fixcopy : fixcopy_t;
  n_row, n_prefetch : row_t;
  n_ram : array [sym_t] of row_t;
begin
  -- CHAIN AND DECODER
  for g : group_i do first[g] := group_first(g); end;
  pick := chain_middle;
  if !pick.valid then pick := chain_high; end;
  if chain_low.valid then pick := chain_low; end;
  flip_single := pick.valid & is_single(pick.syn);
  flip_double := pick.valid & is_double(pick.syn);

  -- FIX ENGINE
  -- A fix or an injection is accepted in cycle A. The group copies take its
  -- controls in A+1 and the slices' selects in A+2, so a tap word is XORed
  -- in A+2, and a word beside a tap swapped in A+2, XORed in A+3 and swapped
  -- back in A+4. The head is released in the cycle that the flags show no
  -- word left.
  chain_ready   := chain_wait = 0;
  any_ready     := any_wait = 0;
  any_pending   := exists g : group_i do group_any[g] end;
  engine_busy   := !engine_idle();
  fix_accept    := fix_active & chain_ready & pick.valid & !engine_busy;
  fix_release   := !engine_busy & any_ready & !any_pending;
  fix_done      := fix_active & fix_release;
  inject_accept := commit_second & inject_commit;
  inject_write  := engine_step[4] & inject_commit;
  engine_accept := fix_accept | inject_accept;
  if inject_accept then
    accept_word := inject_active_word;
    accept_mask := inject_active_mask;
  elsif fix_accept then
    accept_word := pick.index;
    if flip_single then accept_mask := pick.syn; else accept_mask := 0; end;
  else
    undefine accept_word;
    undefine accept_mask;
  end;

  -- HEAD OF THE QUEUE
  head_valid := qlen > 0;
  if head_valid then head := queue[0]; else undefine head; end;
  row_busy      := row_checking | (fix_active & !fix_release) | inject_commit;
  exec_enable   := head_valid & !row_busy & !scrub_busy;
  assert early = decide(inject_seen) "an early decision differs from the registers it was taken from";
  forward_match := forward_valid & head_valid & forward_sym = head.sym;
  open_forward  := exec_enable & head.code = OP_OPEN & head.forward & forward_match;
  flush         := exec_enable & head.code = OP_OPEN & head.forward & !forward_match;
  open_load     := early.open_load;
  scrub_load    := early.scrub_load;
  scrub_abandon := early.scrub_abandon;
  stage         := early.stage;
  head_update   := head_valid & (head.code = OP_SET | head.code = OP_DELETE | head.code = OP_CLEAR);
  exec_update   := exec_enable & head_update & !cmp.valid;
  commit_now    := exec_enable & head.code = OP_COMMIT & !res_valid & !commit_first & !commit_second;
  -- an ABORT whose report finds the store full waits at the head
  abort_hold    := head_valid & head.code = OP_ABORT & row_dbe & !stored(row_sym) & store_count = STORE;
  abort_now     := exec_enable & head.code = OP_ABORT & !abort_hold;
  pop           := open_forward | open_load | exec_update | commit_now | abort_now;
  load_row      := open_load | scrub_load;
  inject_now    := inject_seen & !prefetch_valid;

  if pop then
    assert !fix_running() "an op leaves the head while a fix is in progress";
  end;

  -- a COMMIT held by a full result register waits for the publisher
  if pop | !head_valid | res_valid then
    wait := 0;
  else
    assert wait < WAITMAX "the head op waits too long";
    wait := wait + 1;
  end;

  -- FETCH SCAN
  fetch_pos := QDEPTH;
  for i : qpos_t do
    if i < qlen & fetch_pos = QDEPTH then
      if queue[i].code = OP_OPEN & !queue[i].fetched & !queue[i].forward then fetch_pos := i; end;
    end;
  end;
  fetch_found := fetch_pos != QDEPTH;
  fetch_clear := fetch_found
               & !(exists i : qpos_t do i < fetch_pos & queue[i].sym = queue[fetch_pos].sym end);

  -- SCRUB CONTROL
  scrub_write   := scrub_busy & scrub_loaded & !fix_active & !head_valid;

  push_forward   := push & op.code = OP_OPEN & last_open_valid & op.sym = last_open_sym;
  push_unit      := push & op.code = OP_OPEN & stored_taken(op.sym);
  push_clear     := push & !(exists i : qpos_t do i < qlen & queue[i].sym = op.sym end);
  push_candidate := push & op.code = OP_OPEN & !push_forward & push_clear & !fetch_found & !flush;

  pipeline_empty := !read_valid & !ram_out_valid & !stage_valid & !prefetch_valid;
  fetch_ready    := ((!read_valid & !ram_out_valid & !stage_valid) | stage)
                  & !scrub_busy & !scrub_write & !flush & !inject_commit;
  row_quiet      := !row_open & !cmp.valid & !upd.update_valid & !fix_active & engine_idle()
                  & !commit_first & !commit_second & !inject_commit & !writeback & !write_valid;
  scrub_start    := fetch_ready & scrub_due & pipeline_empty & qlen = 0 & !push & !head_valid
                  & row_quiet & store_count = 0;
  fetch_start    := scrub_start | (fetch_ready & candidate_valid);

  was_busy   := scrub_busy;
  was_single := fix_single_found;
  was_double := fix_double_found;


  -- where the accepted word is fixed: its tap and the side of the tap it sits on
  accept_in_row  := engine_accept & accept_word < WORDS;
  if engine_accept then
    accept_tap         := (accept_word + 1) / TAP_STEP;
    accept_from_better := accept_in_row & accept_word % TAP_STEP = 2;
    accept_from_worse  := accept_in_row & accept_word % TAP_STEP = 1;
    accept_swap        := accept_from_better | accept_from_worse;
  else
    undefine accept_tap;
    undefine accept_from_better;
    undefine accept_from_worse;
    undefine accept_swap;
  end;
  -- the pending flags follow a flush a cycle late, with its prefetch clear
  clear_all_next := (fix_accept & flip_double) | flush_clear | scrub_abandon;
  flags_change   := stage | clear_all_next | fix_accept;

  -- RAM WRITE PORT
  n_ram := ram;
  if write_valid then
    if write_injected then
      assert row = write_ref "an injected write differs from the committed row by more than its mask";
    else
      assert row_clean(row) "a RAM write carries an uncorrected word";
      assert same_data(row, write_ref) "a RAM write differs from the reference book";
    end;
    if read_valid then
      assert read_addr != write_addr "a read meets a write of the same row";
    end;
    n_ram[write_addr] := row;
  end;

  -- UPDATE STAGE
  if any_enable(upd) & row_live() then
    n_row := update_row(upd, row, prefetch_row);
  else
    n_row := row;
  end;
  if upd.row_op then
    assert n_row = upd.ref "working row differs from the reference after a row op";
  end;

  -- a swap exchanges a tap with one neighbour and leaves every other word
  swapping := row_live() & exists w : word_i do upd.better[w] | upd.worse[w] end;
  if swapping then
    assert exists w : word_i do
             w < FLOOR & upd.worse[w] & upd.better[(w + 1) % WORDS]
             & n_row[w] = row[(w + 1) % WORDS] & n_row[(w + 1) % WORDS] = row[w]
             & forall v : word_i do v = w | v = w + 1 | n_row[v] = row[v] end
           end "a fix swap disturbs another word";
  end;
  flipping := row_live() & exists w : word_i do upd.flip[w] end;
  if flipping then
    assert exists w : word_i do
             upd.flip[w] & n_row[w].p = row[w].p & n_row[w].q = row[w].q
             & forall v : word_i do v = w | n_row[v] = row[v] end
           end "a fix XOR changes another word";
  end;

  -- reference of a load, from the flips of the row it loads
  if row_checking then
    if scrub_busy then
      assert prefetch_sym = scrub_sym "a scrub loads another symbol's row";
      assert same_data(n_row, ref[scrub_sym]) "a scrub loads a row that differs from the book";
      scrub_found_single := found_single(n_row);
      scrub_found_double := found_double(n_row);
    else
      assert prefetch_sym = row_sym "an OPEN loads another symbol's row";
      assert same_data(n_row, ref[row_sym]) "an OPEN loads a row that differs from the book";
      found := found_single(n_row);
      assert owed + found + (found_double(n_row) ? 1 : 0) <= struck
             "an error is found again after it was counted";
      owed := owed + found + (found_double(n_row) ? 1 : 0);
      ref_found_double := found_double(n_row);
      if found_double(n_row) then
        clear_row(ref[row_sym]);
        clear_row(ref_work);
        ref_dbe := true;
      end;
      if found > 0 then
        ref_corrected := true;
      end;
    end;
    load_fixes := found_single(n_row) + (found_double(n_row) ? 1 : 0);
  end;

  -- fixes run one word at a time, lowest first, on the loaded row
  if fix_accept then
    assert pick.index = first_bad(n_row) "a fix picks another word than the first uncorrected one";
    assert pick.syn = n_row[pick.index].e "the decoder takes another word's syndrome";
  end;

  -- the fixed row, with no flip left, against the book
  if fix_done then
    if scrub_busy then
      expect := ref[scrub_sym];
      if scrub_found_double then clear_row(expect); end;
    else
      expect := ref_work;
    end;
    assert row_clean(n_row) & same_data(n_row, expect) "the row after the fix differs from the row without the error";
    writeback_ref := expect;
    if load_fixes = 0 then
      assert load_age <= CLEAN_RELEASE "a clean row holds the head too long";
    else
      assert load_age <= FIX_RELEASE + (load_fixes - 1) * NEXT_RELEASE "a fix holds the head too long";
    end;
  end;

  -- SELECT AND COMPARE STAGES
  n_upd := select_stage(cmp, row, load_row, fixcopy, engine_step[1] | engine_step[2], engine_mask);
  if cmp.valid then
    n_upd.row_op := true;
    n_upd.ref := cmp.ref;
  end;

  undefine n_cmp;
  n_cmp.valid := false;
  if exec_update then
    n_cmp := compare_op(head, row, upd);
    ref_work := ref_apply(ref_work, head);
    n_cmp.ref := ref_work;
  end;

  -- SCRUB WRITE AND ITS REPORT
  if scrub_write then
    assert row_dbe = scrub_found_double "scrub report differs from the reference";
    found := scrub_found_single + (scrub_found_double ? 1 : 0);
    assert owed + found <= struck "an error is found again after it was counted";
    owed := owed + found;
    if scrub_found_double then
      clear_row(ref[scrub_sym]);
      ref_pending[scrub_sym] := true;
    end;
  end;

  -- WRITE PORT REGISTERS
  if (commit_first & !inject_commit) | scrub_write | writeback | inject_write then
    write_valid := true;
    write_injected := inject_write;
    if scrub_write then
      write_addr := scrub_sym;
      write_ref := ref[scrub_sym];
    elsif commit_first | inject_write then
      write_addr := commit_sym;
      write_ref := commit_ref;
      if inject_write & inject_active_word < WORDS then
        write_ref[inject_active_word].e := inject_active_mask;
      end;
    else
      write_addr := row_sym;
      write_ref := writeback_ref;
    end;
  else
    write_valid := false;
    write_injected := false;
    undefine write_addr;
    undefine write_ref;
  end;

  -- RESULT, taken from the working row two cycles after the COMMIT
  if commit_second then
    assert results_due > 0 "a result that no COMMIT asked for";
    assert commit_sym = results[0] "results leave out of message order";
    for i : 0..QDEPTH do
      if i < QDEPTH & i + 1 < results_due then results[i] := results[i+1]; else undefine results[i]; end;
    end;
    results_due := results_due - 1;
    for l : 0..PUB-1 do
      assert row[l] = commit_ref[l] "published level differs from the reference";
    end;
    assert row = commit_ref "COMMIT does not carry its own message's row";
    assert commit_dbe = commit_ref_dbe "double-bit error report differs from the reference";
    assert commit_corrected = commit_ref_corrected "corrected flag differs from the reference";
    res_valid := true;
  elsif ready then
    res_valid := false;
  end;

  -- OPS THAT LEAVE THE HEAD
  abort_report := abort_now & row_dbe & !stored(row_sym);
  if open_forward | open_load then
    if open_forward then
      assert same_data(n_row, ref[head.sym]) & row_clean(n_row) "a forwarded row differs from the book";
    end;
    row_sym := head.sym;
    row_open := true;
    row_corrected := false;
    row_dbe := stored(head.sym);
    forward_valid := false;
    ref_work := ref[head.sym];
    ref_dbe := ref_pending[head.sym];
    ref_corrected := false;
    ref_found_double := false;
    if head.clear_unit then ref_pending[head.sym] := false; end;
  end;
  if scrub_load then
    row_corrected := false;
    row_dbe := false;
  end;
  if was_single then row_corrected := true; end;
  if was_double then row_dbe := true; end;

  if commit_now then
    commit_sym := row_sym;
    commit_corrected := row_corrected;
    commit_dbe := row_dbe;
    commit_ref := ref_work;
    commit_ref_dbe := ref_dbe;
    commit_ref_corrected := ref_corrected;
    ref[row_sym] := ref_work;
    row_open := false;
    forward_valid := !inject_now;
    forward_sym := row_sym;
  end;
  -- a double-bit error that this OPEN found is reported like a scrub's
  if abort_now then
    if ref_found_double & !ref_pending[row_sym] then
      ref_pending[row_sym] := true;
    end;
    row_open := false;
    forward_valid := false;
  end;
  if scrub_start then
    forward_valid := false;
  end;
  commit_second := commit_first;
  commit_first  := commit_now;
  row_checking  := load_row;

  -- INJECTION REGISTERS
  if commit_now & inject_now then
    inject_commit := true;
    inject_active_word := inject_word;
    inject_active_mask := inject_mask;
    inject_armed := false;
  elsif inject_write then
    inject_commit := false;
  end;

  -- FIX ENGINE REGISTERS
  -- A swap is its own inverse, so the swap back repeats it.
  n_fixcopy := idle_fixcopy();
  n_fixcopy.swap := (accept_in_row & !(fix_accept & flip_double) & accept_swap)
                  | (engine_step[2] & engine_live & engine_swap);
  n_fixcopy.flip := (accept_in_row & !(fix_accept & flip_double) & !accept_swap)
                  | (engine_step[1] & engine_live & engine_swap);
  if n_fixcopy.swap | n_fixcopy.flip then
    if engine_accept then
      n_fixcopy.tap         := accept_tap;
      n_fixcopy.from_better := accept_from_better;
      n_fixcopy.from_worse  := accept_from_worse;
    else
      n_fixcopy.tap         := engine_tap;
      n_fixcopy.from_better := engine_from_better;
      n_fixcopy.from_worse  := engine_from_worse;
    end;
  end;
  n_fixcopy.zero      := fix_accept & flip_double;
  n_fixcopy.clear_one := fix_accept;
  n_fixcopy.clear_all := clear_all_next;
  if fix_accept then n_fixcopy.index := pick.index; end;

  if scrub_abandon then
    fix_active := false;
    row_fixed := false;
    for k : step_i do engine_step[k] := false; end;
    fix_single_found := false;
    fix_double_found := false;
    writeback := false;
  else
    engine_step[4] := engine_step[3];
    engine_step[3] := engine_step[2];
    engine_step[2] := engine_step[1];
    engine_step[1] := engine_accept;
    fix_single_found := fix_accept & !flip_double;
    fix_double_found := fix_accept & flip_double;
    writeback := fix_done & row_fixed & !scrub_busy;
    if load_row then
      fix_active := true;
      row_fixed := false;
    elsif fix_done then
      fix_active := false;
    end;
    if fix_accept then row_fixed := true; end;
  end;
  if engine_accept then
    engine_mask := accept_mask;
    engine_swap := accept_swap;
    engine_tap  := accept_tap;
    engine_from_better := accept_from_better;
    engine_from_worse  := accept_from_worse;
    engine_live := accept_in_row & !(fix_accept & flip_double);
  end;

  if load_row then
    load_age := 1;
  elsif fix_active & !fix_done & load_age < FIX_RELEASE + (WORDS-1)*NEXT_RELEASE then
    load_age := load_age + 1;
  end;

  -- CHAIN REGISTERS
  chain_low := chain_low_start;
  if !chain_low_start.valid then chain_low := first[1]; end;
  chain_low_start := first[0];
  chain_high := first[3];
  if !chain_high.valid then chain_high := chain_high_start; end;
  chain_high_start := first[GROUPS-1];
  chain_middle := first[2];
  for g : group_i do group_any[g] := first[g].valid; end;

  if flags_change then
    chain_wait := CHAIN_SETTLE;
    any_wait := ANY_SETTLE;
  else
    if chain_wait > 0 then chain_wait := chain_wait - 1; end;
    if any_wait > 0 then any_wait := any_wait - 1; end;
  end;

  -- SCRUB REGISTERS
  if scrub_start then
    scrub_due := false;
    scrub_busy := true;
    scrub_fixed := 0;
    scrub_double := false;
  end;
  if scrub_load then scrub_loaded := true; end;
  if was_busy & was_single then scrub_fixed := scrub_fixed + 1; end;
  if was_busy & was_double then scrub_double := true; end;
  if scrub_abandon then
    scrub_busy := false;
    scrub_loaded := false;
    scrub_due := true;
  end;

  -- DOUBLE-BIT REPORT STORE
  -- A report is held from its scrub write or ABORT until the scrub-clear unit
  -- of its symbol opens. The merge port shows the oldest one not yet taken.
  n_store := store;
  n_store_count := store_count;
  if take then
    assert report_shown() "the merge takes a report that is not shown";
    n_store[shown_index()].taken := true;
  end;
  if (open_forward | open_load) & head.unit then
    unit_index := STORE;
    for i : 0..STORE-1 do
      if i < n_store_count then
        if n_store[i].sym = head.sym then unit_index := i; end;
      end;
    end;
    assert unit_index < STORE "a scrub-clear unit opens with no report held";
    for i : 0..STORE-1 do
      if i >= unit_index & i + 1 < n_store_count then n_store[i] := n_store[i+1]; end;
    end;
    n_store_count := n_store_count - 1;
    undefine n_store[n_store_count];
  end;
  if (scrub_write & row_dbe) | abort_report then
    assert n_store_count < STORE "a double-bit report finds the store full";
    n_store[n_store_count].taken := false;
    if scrub_write then n_store[n_store_count].sym := scrub_sym; else n_store[n_store_count].sym := row_sym; end;
    n_store_count := n_store_count + 1;
  end;
  store := n_store;
  store_count := n_store_count;
  if scrub_write then
    scrub_busy := false;
    scrub_loaded := false;
  end;

  -- COUNTERS
  assert counted + step_corrected + step_double <= owed "an error is counted twice";
  counted := counted + step_corrected + step_double;
  if scrub_write then
    step_corrected := scrub_fixed;
    step_double := scrub_double ? 1 : 0;
  else
    step_corrected := (was_single & !was_busy) ? 1 : 0;
    step_double := (was_double & !was_busy) ? 1 : 0;
  end;

  -- READ PIPELINE REGISTERS
  -- The syndromes and their pending flags are staged with the row and outlive
  -- the prefetch row until each word is fixed.
  n_prefetch := prefetch_row;
  for w : word_i do
    if clear_copy then
      n_prefetch[w] := zero_word();
    elsif stage_copy then
      n_prefetch[w] := read_stage[w];
    end;
    if fixcopy.clear_all | (fixcopy.clear_one & fixcopy.index = w) then
      pending[w] := false;
    elsif stage_copy then
      pending[w] := read_stage[w].e != 0;
      syndrome[w] := read_stage[w].e;
    end;
  end;
  if stage_copy & !clear_copy then
    prefetch_sym := read_stage_sym;
  end;
  prefetch_row := n_prefetch;
  -- a flush is not known a cycle ahead, so its clear reaches the slices a cycle late
  clear_copy := load_row | flush_clear | scrub_abandon;
  flush_clear := flush;
  undefine read_stage;
  undefine read_stage_sym;
  if stage then
    read_stage := ram_row;
    read_stage_sym := ram_row_sym;
  end;
  stage_copy := stage;

  if flush | scrub_abandon then
    stage_valid := false;
    prefetch_valid := false;
  else
    if ram_out_valid & !stage then
      stage_valid := true;
    elsif stage then
      stage_valid := false;
    end;
    if stage then
      prefetch_valid := true;
    elsif load_row then
      prefetch_valid := false;
    end;
  end;
  if read_valid then
    ram_row := ram[read_addr];
    ram_row_sym := read_addr;
  end;
  if flush | scrub_abandon then
    ram_out_valid := false;
    read_valid := false;
  else
    ram_out_valid := read_valid;
    read_valid := fetch_start;
  end;
  if fetch_start then
    read_addr := scrub_start ? scrub_sym : candidate_sym;
  end;

  -- QUEUE
  n_queue := queue;
  n_qlen := qlen;
  if flush then
    for i : qpos_t do
      if i < qlen then n_queue[i].fetched := false; end;
    end;
    n_queue[0].forward := false;
  elsif fetch_start & !scrub_start then
    n_queue[candidate_pos].fetched := true;
  end;
  if pop then
    for i : qpos_t do
      if i + 1 < qlen then n_queue[i] := n_queue[i+1]; else undefine n_queue[i]; end;
    end;
    n_qlen := n_qlen - 1;
  end;
  if push then
    assert op.clear_unit -> push_unit "the queue does not mark the scrub-clear unit";
    n_queue[n_qlen] := op;
    n_queue[n_qlen].fetched := false;
    n_queue[n_qlen].forward := push_forward;
    n_queue[n_qlen].unit := push_unit;
    n_qlen := n_qlen + 1;
    if op.code = OP_OPEN then
      last_open_valid := true;
      last_open_sym := op.sym;
    end;
    if op.code = OP_COMMIT then
      results[results_due] := op.sym;
      results_due := results_due + 1;
    end;
  end;
  if scrub_start then
    last_open_valid := false;
  end;

  if push_candidate then
    candidate_valid := true;
    candidate_pos := qlen - (pop ? 1 : 0);
    candidate_sym := op.sym;
  elsif fetch_clear & !fetch_start & !flush then
    assert !(pop & fetch_pos = 0) "the fetch candidate leaves the queue";
    candidate_valid := true;
    candidate_pos := fetch_pos - (pop ? 1 : 0);
    candidate_sym := queue[fetch_pos].sym;
  else
    candidate_valid := false;
  end;
  queue := n_queue;
  qlen := n_qlen;

  ram := n_ram;
  row := n_row;
  cmp := n_cmp;
  upd := n_upd;
  fixcopy := n_fixcopy;

  -- IDLE FIELDS
  if !candidate_valid then undefine candidate_pos; undefine candidate_sym; end;
  if !last_open_valid then undefine last_open_sym; end;
  if !read_valid then undefine read_addr; end;
  if !ram_out_valid & !stage_valid then undefine ram_row; undefine ram_row_sym; end;
  if !prefetch_valid & !row_checking then undefine prefetch_sym; end;
  for w : word_i do
    if !pending[w] then undefine syndrome[w]; end;
  end;
  if !chain_low_start.valid then chain_low_start := no_chain(); end;
  if !chain_low.valid then chain_low := no_chain(); end;
  if !chain_high_start.valid then chain_high_start := no_chain(); end;
  if !chain_high.valid then chain_high := no_chain(); end;
  if !chain_middle.valid then chain_middle := no_chain(); end;
  if !forward_valid then undefine forward_sym; end;
  if !row_live() then undefine row; end;
  if !row_open & !scrub_busy & !writeback & !fix_active & !inject_commit then undefine row_sym; end;
  if !row_open & !scrub_busy & !fix_active then
    undefine row_corrected;
    undefine row_dbe;
  end;
  if !row_open & !fix_active then
    undefine ref_work;
    undefine ref_dbe;
    undefine ref_corrected;
  end;
  if !row_open then undefine ref_found_double; end;
  if !commit_first & !commit_second & !inject_commit then undefine commit_sym; end;
  if !commit_first & !commit_second & !inject_commit then undefine commit_ref; end;
  if !commit_first & !commit_second then
    undefine commit_corrected;
    undefine commit_dbe;
    undefine commit_ref_dbe;
    undefine commit_ref_corrected;
  end;
  if !engine_step[1] & !engine_step[2] then
    undefine engine_swap;
    undefine engine_live;
    undefine engine_tap;
    undefine engine_from_better;
    undefine engine_from_worse;
    undefine engine_mask;
  end;
  if !inject_armed then undefine inject_word; undefine inject_mask; end;
  if !writeback then undefine writeback_ref; end;
  if !inject_commit then undefine inject_active_word; undefine inject_active_mask; end;
  if !fix_active then undefine load_age; undefine load_fixes; end;
  if !scrub_busy then
    undefine scrub_fixed;
    undefine scrub_double;
    undefine scrub_found_single;
    undefine scrub_found_double;
    if !scrub_due then undefine scrub_sym; end;
  end;
  for i : 0..STORE-1 do
    if i >= store_count then undefine store[i]; end;
  end;

  -- GROUP REGISTERS OF THE NEXT CYCLE
  early := decide(inject_armed);
  inject_seen := inject_armed;
end;

-- START

startstate "book at rest"
begin
  check_stages();
  for s : sym_t do
    clear_row(ram[s]);
    if PRELOAD = 1 then
      for w : word_i do
        ram[s][w].p := FLOOR = w ? 1 : CHECKP - w;
        ram[s][w].q := 1;
      end;
    end;
    ref[s] := ram[s];
    ref_pending[s] := false;
  end;
  undefine queue;
  qlen := 0;
  candidate_valid := false;
  undefine candidate_pos;
  undefine candidate_sym;
  last_open_valid := false;
  undefine last_open_sym;

  read_valid := false;
  undefine read_addr;
  ram_out_valid := false;
  stage_valid := false;
  undefine ram_row;
  undefine ram_row_sym;
  undefine read_stage;
  undefine read_stage_sym;
  stage_copy := false;
  clear_copy := false;
  prefetch_valid := false;
  clear_row(prefetch_row);
  undefine prefetch_sym;
  undefine syndrome;
  for w : word_i do pending[w] := false; end;

  undefine row;
  row_open := false;
  undefine row_sym;
  undefine row_corrected;
  undefine row_dbe;
  forward_valid := false;
  undefine forward_sym;
  undefine cmp;
  cmp.valid := false;
  upd := idle_select();
  row_checking := false;
  commit_first := false;
  commit_second := false;
  undefine commit_sym;
  undefine commit_corrected;
  undefine commit_dbe;
  undefine commit_ref;
  undefine commit_ref_dbe;
  undefine commit_ref_corrected;

  chain_low_start := no_chain();
  chain_low := no_chain();
  chain_high_start := no_chain();
  chain_high := no_chain();
  chain_middle := no_chain();
  for g : group_i do group_any[g] := false; end;
  chain_wait := 0;
  any_wait := 0;
  fix_active := false;
  row_fixed := false;
  fix_single_found := false;
  fix_double_found := false;
  writeback := false;
  for k : step_i do engine_step[k] := false; end;
  undefine engine_swap;
  undefine engine_live;
  undefine engine_tap;
  undefine engine_from_better;
  undefine engine_from_worse;
  undefine engine_mask;
  fixcopy := idle_fixcopy();

  early.open_load := false;
  early.scrub_load := false;
  early.scrub_abandon := false;
  early.stage := false;
  inject_seen := false;
  flush_clear := false;

  inject_armed := false;
  undefine inject_word;
  undefine inject_mask;
  inject_commit := false;
  undefine inject_active_word;
  undefine inject_active_mask;

  write_valid := false;
  undefine write_addr;
  write_injected := false;
  undefine write_ref;
  undefine writeback_ref;
  res_valid := false;

  scrub_due := false;
  scrub_busy := false;
  scrub_loaded := false;
  undefine scrub_sym;
  undefine scrub_fixed;
  undefine scrub_double;
  undefine store;
  store_count := 0;

  step_corrected := 0;
  step_double := 0;
  counted := 0;
  wait := 0;

  merge_open := false;
  undefine merge_sym;
  undefine merge_ops;
  undefine merge_unit;
  clear_due := false;
  undefine clear_sym;

  undefine ref_work;
  undefine ref_dbe;
  undefine ref_corrected;
  undefine ref_found_double;
  undefine scrub_found_single;
  undefine scrub_found_double;
  owed := 0;
  faults := FAULTS;
  struck := 0;
  undefine results;
  results_due := 0;
  undefine load_age;
  undefine load_fixes;
end;

-- MERGE

function row_op_allowed() : boolean;
begin
  return merge_open & !merge_unit & merge_ops < MAXOPS & qlen < QDEPTH;
end;

function row_op(code : code_t; p : price_t; q : qty_t) : entry_t;
var op : entry_t;
begin
  undefine op;
  op.code := code;
  op.sym := merge_sym;
  op.p := p;
  op.q := q;
  op.clear_unit := false;
  return op;
end;

function close_op(code : code_t) : entry_t;
var op : entry_t;
begin
  undefine op;
  op.code := code;
  op.sym := merge_sym;
  op.clear_unit := false;
  return op;
end;

procedure close_message();
begin
  merge_open := false;
  undefine merge_sym;
  undefine merge_ops;
  undefine merge_unit;
end;

-- the publisher's ready matters only while a result waits
ruleset ready : boolean do
  rule "idle edge"
    !ready | res_valid
  ==>
  var op : entry_t;
  begin
    undefine op;
    edge(false, op, false, ready);
  end;

  -- the merge takes a scrub report only between units
  rule "take scrub report"
    (!ready | res_valid) & report_shown() & !merge_open & !clear_due
  ==>
  var op : entry_t;
  begin
    undefine op;
    clear_due := true;
    clear_sym := store[shown_index()].sym;
    edge(false, op, true, ready);
  end;

  ruleset s : sym_t do
    rule "OPEN"
      (!ready | res_valid) & !merge_open & qlen < QDEPTH & (!clear_due | clear_sym = s)
    ==>
    var op : entry_t;
    begin
      undefine op;
      op.code := OP_OPEN;
      op.sym := s;
      op.clear_unit := clear_due;
      merge_open := true;
      merge_sym := s;
      merge_ops := 0;
      merge_unit := clear_due;
      clear_due := false;
      undefine clear_sym;
      edge(true, op, false, ready);
    end;
  end;

  ruleset p : 1..MAXP do
    ruleset q : 1..RUNQ do
      rule "SET"
        (!ready | res_valid) & row_op_allowed()
      ==>
      begin
        merge_ops := merge_ops + 1;
        edge(true, row_op(OP_SET, p, q), false, ready);
      end;
    end;

    rule "DELETE"
      (!ready | res_valid) & row_op_allowed()
    ==>
    begin
      merge_ops := merge_ops + 1;
      edge(true, row_op(OP_DELETE, p, 0), false, ready);
    end;
  end;

  rule "CLEAR"
    (!ready | res_valid) & row_op_allowed()
  ==>
  begin
    merge_ops := merge_ops + 1;
    edge(true, row_op(OP_CLEAR, 0, 0), false, ready);
  end;

  rule "COMMIT"
    (!ready | res_valid) & merge_open & qlen < QDEPTH
  ==>
  var op : entry_t;
  begin
    op := close_op(OP_COMMIT);
    close_message();
    edge(true, op, false, ready);
  end;

  -- a number rejected by the scaler ends the message with ABORT
  rule "ABORT"
    (!ready | res_valid) & merge_open & !merge_unit & qlen < QDEPTH
  ==>
  var op : entry_t;
  begin
    op := close_op(OP_ABORT);
    close_message();
    edge(true, op, false, ready);
  end;
end;

-- ENVIRONMENT

ruleset s : sym_t do
  rule "scrub timer"
    !scrub_due & !scrub_busy
  ==>
  begin
    scrub_due := true;
    scrub_sym := s;
  end;

  -- the second single-bit pattern matters only beside another error
  ruleset w : word_i; e : flip_t do
    rule "RAM error"
      BURST = 0 & faults > 0 & e != 0 & (e != 2 | FAULTS > 1) & ram[s][w].e = 0
      & (DOUBLES = 0 | (e = 3 & w = 0))
    ==>
    begin
      ram[s][w].e := e;
      faults := faults - 1;
      struck := struck + 1;
    end;
  end;

  -- two single-bit errors, or a single-bit error before or after a double-bit one
  ruleset a : word_i; b : word_i; k : 0..2 do
    rule "two RAM errors"
      BURST = 1 & faults > 0 & a < b & ram[s][a].e = 0 & ram[s][b].e = 0
    ==>
    begin
      switch k
      case 0: ram[s][a].e := 1; ram[s][b].e := 2;
      case 1: ram[s][a].e := 1; ram[s][b].e := 3;
      else    ram[s][a].e := 3; ram[s][b].e := 1;
      end;
      faults := faults - 1;
      struck := struck + 2;
    end;
  end;
end;

-- a mask of one or two bits, into a word of the row or beyond it
ruleset w : target_t; m : flip_t do
  rule "arm injection"
    INJECT = 1 & faults > 0 & !inject_armed & m != 0 & (m != 2 | FAULTS > 1) & (w < WORDS | m = 1)
  ==>
  begin
    inject_armed := true;
    inject_word := w;
    inject_mask := m;
    faults := faults - 1;
    if w < WORDS then struck := struck + 1; end;
  end;
end;

-- PROPERTIES

invariant "book RAM equals the reference while the side is quiet"
  quiet() -> forall s : sym_t do same_data(ram[s], ref[s]) end;

invariant "levels sorted, no zero quantity, none at or below the floor"
  forall s : sym_t do
    forall l : level_i do
      (l > 0 & ref[s][l].q != 0 -> ref[s][l-1].q != 0 & ref[s][l-1].p > ref[s][l].p)
      & (ref[s][l].q = 0 -> ref[s][l].p = 0)
      & (ref[s][l].q != 0 & ref[s][FLOOR].q != 0 -> ref[s][l].p > ref[s][FLOOR].p)
    end
  end;

invariant "every error found is counted once"
  quiet() & step_corrected = 0 & step_double = 0 -> counted = owed;

invariant "pending double-bit report matches the reference"
  forall s : sym_t do
    ref_pending[s] = stored(s)
  end;
