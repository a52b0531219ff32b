-- Book side with its working row, one clock edge per step.

-- SIZES
const
  NSYM   : 2;
  LEVELS : 3;
  PUB    : 2;         -- levels sent to the publisher at COMMIT
  MAXP   : 2;         -- prices the merge sends, so a row never fills in the pipeline
  CHECKP : 5;         -- prices of the start-up check of the slice logic, rows fill there
  MAXQ   : 2;
  MAXOPS : 2;         -- row operations per message
  FAULTS : 1;         -- RAM errors injected in one run

type
  sym_t   : scalarset(NSYM);
  price_t : 0..CHECKP;  -- 0 only in an empty level or an unset floor
  qty_t   : 0..MAXQ;  -- 0 marks an empty level
  idx_t   : 0..LEVELS-1;
  pub_t   : 0..PUB-1;
  count_t : 0..LEVELS;
  flags_t : array [idx_t] of boolean;

  level_t : record
    p : price_t;
    q : qty_t;
  end;

  row_t : record
    lv    : array [idx_t] of level_t;
    floor : price_t;
  end;

  err_t  : enum { CLEAN, SINGLE, DOUBLE };
  kind_t : enum { K_OPEN, K_SET, K_DELETE, K_CLEAR, K_COMMIT, K_ABORT, K_SCRUB };

  op_t : record
    kind : kind_t;
    p    : price_t;
    q    : qty_t;
  end;

  -- read pipeline, OPEN and SCRUB; data is taken at the address edge
  read_t : record
    valid : boolean;
    kind  : kind_t;
    sym   : sym_t;
    fwd   : boolean;  -- a commit of this symbol writes RAM at or after the address edge
    pend  : boolean;  -- a scrub found a double-bit error here and its clear unit has not run
    data  : row_t;
    err   : err_t;
    ref_row : row_t;  -- reference row the OPEN must load
  end;

  -- row pipeline, stage 1 compares and stage 2 writes the working row
  stage_t : record
    valid   : boolean;
    op      : op_t;
    sym     : sym_t;
    better  : flags_t;
    equal   : flags_t;
    refused : boolean;
    ref_row : row_t;    -- reference working row after this operation
    ref_dbe : boolean;  -- reference double-bit report, COMMIT only
  end;

  -- write pipeline, row register and encoded row
  write_t : record
    valid : boolean;
    kind  : kind_t;
    sym   : sym_t;
    data  : row_t;
  end;

var
  -- HARDWARE
  ram       : array [sym_t] of row_t;
  ram_err   : array [sym_t] of err_t;
  rd1, rd2  : read_t;
  s1, s2    : stage_t;
  w0, w1    : write_t;
  wr        : row_t;             -- working row
  wr_dbe    : boolean;
  open_sym  : sym_t;             -- symbol of the OPEN, carried by later row operations
  row_open  : boolean;           -- from OPEN until COMMIT or ABORT is taken
  fwd       : write_t;           -- last commit register, for OPEN forwarding
  last_sym  : sym_t;             -- symbol of the last COMMIT taken
  scrub_dbe : array [sym_t] of boolean;

  -- MERGE SIDE
  msg_ops   : 0..MAXOPS;
  clear_due : boolean;           -- the next unit must be the scrub-clear unit
  clear_sym : sym_t;
  in_clear  : boolean;           -- the open row is a scrub-clear unit, OPEN then COMMIT
  faults    : 0..FAULTS;

  -- REFERENCE
  ref       : array [sym_t] of row_t;
  ref_work  : row_t;             -- open message applied to its symbol's row so far
  ref_dbe   : boolean;
  ref_w0    : row_t;             -- row the commit in w0 must carry
  ref_w1    : row_t;

-- BOOK RULES, REFERENCE FORM
-- Bids: higher price is better, empty levels only after valid ones.

function count_of(r : row_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : idx_t do
    if r.lv[i].q != 0 then n := n + 1; end;
  end;
  return n;
end;

procedure clear_row(var r : row_t);
begin
  for i : idx_t do
    r.lv[i].p := 0;
    r.lv[i].q := 0;
  end;
  r.floor := 0;
end;

function ref_set(r : row_t; p : price_t; q : qty_t) : row_t;
var out : row_t; n : count_t; pos : 0..LEVELS; dropped : price_t; found : boolean;
begin
  out := r;
  if r.floor != 0 & p <= r.floor then
    return out;               -- refused at or below the floor
  end;

  found := false;
  for i : idx_t do
    if r.lv[i].q != 0 & r.lv[i].p = p then
      out.lv[i].q := q;
      found := true;
    end;
  end;
  if found then return out; end;

  n := count_of(r);
  pos := n;
  for i : idx_t do
    if r.lv[i].q != 0 & r.lv[i].p < p & pos = n then pos := i; end;
  end;

  dropped := 0;
  if pos = LEVELS then
    dropped := p;
  else
    if n = LEVELS then dropped := r.lv[LEVELS-1].p; end;
    for i : idx_t do
      if i > pos then out.lv[i] := r.lv[i-1]; end;
    end;
    out.lv[pos].p := p;
    out.lv[pos].q := q;
  end;

  if dropped > out.floor then out.floor := dropped; end;
  return out;
end;

function ref_delete(r : row_t; p : price_t) : row_t;
var out : row_t; k : 0..LEVELS;
begin
  clear_row(out);
  out.floor := r.floor;
  k := 0;
  for i : idx_t do
    if r.lv[i].q != 0 & r.lv[i].p != p then
      out.lv[k] := r.lv[i];
      k := k + 1;
    end;
  end;
  return out;
end;

-- BOOK RULES, SLICE FORM
-- Each slice sees only its own flags, its neighbours' words and flags, and any_equal.

procedure compare(var st : stage_t; r : row_t);
begin
  for i : idx_t do
    st.equal[i]  := r.lv[i].q != 0 & r.lv[i].p = st.op.p;
    st.better[i] := r.lv[i].q = 0 | st.op.p > r.lv[i].p;
  end;
  st.refused := st.op.kind = K_SET & r.floor != 0 & st.op.p <= r.floor;
end;

function slice_result(st : stage_t; r : row_t) : row_t;
var out : row_t; any_equal : boolean; last : level_t;
begin
  out := r;
  any_equal := exists i : idx_t do st.equal[i] end;
  last := r.lv[LEVELS-1];

  switch st.op.kind
  case K_CLEAR:
    clear_row(out);

  case K_SET:
    if st.refused then
      return out;
    end;
    if any_equal then
      for i : idx_t do
        if st.equal[i] then out.lv[i].q := st.op.q; end;
      end;
    else
      for i : idx_t do
        if st.better[i] then
          if i = 0 then
            out.lv[i].p := st.op.p; out.lv[i].q := st.op.q;
          elsif !st.better[i-1] then
            out.lv[i].p := st.op.p; out.lv[i].q := st.op.q;
          else
            out.lv[i] := r.lv[i-1];
          end;
        end;
      end;
      -- the floor takes the level pushed out of the last slice, or the new price if no slice took it
      if !st.better[LEVELS-1] then
        if st.op.p > out.floor then out.floor := st.op.p; end;
      elsif last.q != 0 then
        if last.p > out.floor then out.floor := last.p; end;
      end;
    end;

  case K_DELETE:
    if any_equal then
      for i : idx_t do
        -- with a price equal, the better slices are exactly those after it
        if st.equal[i] | st.better[i] then
          if i = LEVELS-1 then
            out.lv[i].p := 0; out.lv[i].q := 0;
          else
            out.lv[i] := r.lv[i+1];
          end;
        end;
      end;
    end;

  else
    error "slice_result: operation with no row result";
  end;
  return out;
end;

-- SLICE CHECK
-- Every sorted row of up to five prices, with every floor below it, against every
-- operation. The pipeline run below never fills a row, so drops and the floor are
-- covered here.

procedure check_op(r : row_t; kind : kind_t; p : price_t; q : qty_t);
var st : stage_t; want, got : row_t;
begin
  undefine st;
  st.valid := true;
  st.op.kind := kind;
  st.op.p := p;
  st.op.q := q;
  compare(st, r);
  got := slice_result(st, r);
  switch kind
  case K_SET:    want := ref_set(r, p, q);
  case K_DELETE: want := ref_delete(r, p);
  case K_CLEAR:  clear_row(want);
  end;
  assert got = want "slice logic differs from the reference";
end;

procedure check_row(r : row_t);
begin
  check_op(r, K_CLEAR, 0, 0);
  for p : 1..CHECKP do
    check_op(r, K_DELETE, p, 0);
    for q : 1..MAXQ do
      check_op(r, K_SET, p, q);
    end;
  end;
end;

procedure check_slices();
var r : row_t; low : price_t; ok : boolean;
begin
  for n : 0..LEVELS do
    for a : 1..CHECKP do for b : 1..CHECKP do for c : 1..CHECKP do
      for qa : 1..MAXQ do for qb : 1..MAXQ do for qc : 1..MAXQ do
        clear_row(r);
        ok := true;
        low := 0;
        if n >= 1 then r.lv[0].p := a; r.lv[0].q := qa; low := a; end;
        if n >= 2 then r.lv[1].p := b; r.lv[1].q := qb; ok := ok & b < a; low := b; end;
        if n >= 3 then r.lv[2].p := c; r.lv[2].q := qc; ok := ok & c < b; low := c; end;
        -- count each row once
        ok := ok & (n >= 1 | (a = 1 & qa = 1)) & (n >= 2 | (b = 1 & qb = 1)) & (n >= 3 | (c = 1 & qc = 1));
        if ok then
          for f : 0..CHECKP do
            if n = 0 | f < low then
              r.floor := f;
              check_row(r);
            end;
          end;
        end;
      end; end; end;
    end; end; end;
  end;
end;

-- PIPELINE HELPERS

function commit_of(w : write_t; s : sym_t) : boolean;
begin
  return w.valid & w.kind = K_COMMIT & w.sym = s;
end;

function scrub_of(w : write_t; s : sym_t) : boolean;
begin
  return w.valid & w.kind = K_SCRUB & w.sym = s;
end;

-- A commit in s1 or s2 carries the working row's symbol.
function commit_in_flight(s : sym_t) : boolean;
begin
  return (s1.valid & s1.op.kind = K_COMMIT & s1.sym = s)
       | (s2.valid & s2.op.kind = K_COMMIT & s2.sym = s)
       | commit_of(w0, s) | commit_of(w1, s);
end;

function scrub_in_flight(s : sym_t) : boolean;
begin
  return (rd1.valid & rd1.kind = K_SCRUB & rd1.sym = s)
       | (rd2.valid & rd2.kind = K_SCRUB & rd2.sym = s)
       | scrub_of(w0, s) | scrub_of(w1, s);
end;

function write_in_flight(s : sym_t) : boolean;
begin
  return commit_in_flight(s) | scrub_in_flight(s);
end;

function fwd_needed() : boolean;
begin
  return (exists s : sym_t do commit_in_flight(s) end)
       | (rd1.valid & rd1.fwd) | (rd2.valid & rd2.fwd);
end;

function pipe_empty() : boolean;
begin
  return !rd1.valid & !rd2.valid & !s1.valid & !s2.valid & !w0.valid & !w1.valid;
end;

procedure idle_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_stage(var st : stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure idle_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

-- ISSUE RULES
-- What the side accepts in a cycle, seen from the registers before the edge.

-- Only the last committed row is forwarded. An OPEN of an older commit's symbol waits
-- for that write, at most two cycles.
function can_open(s : sym_t) : boolean;
begin
  return !row_open & !scrub_in_flight(s) & (!clear_due | s = clear_sym)
       & (!commit_in_flight(s) | last_sym = s);
end;

-- SET, DELETE and CLEAR need the row loaded and the previous row operation written.
function can_row_op() : boolean;
begin
  return row_open & msg_ops < MAXOPS & !s1.valid & !(rd1.valid & rd1.kind = K_OPEN) & !in_clear;
end;

-- A scrub needs a closed row and no write in flight, because it rewrites what it read.
function can_scrub(s : sym_t) : boolean;
begin
  return !row_open & !rd1.valid & !write_in_flight(s) & !clear_due;
end;

-- ONE CLOCK EDGE
-- New register values are computed from the old ones. The merge issues one operation,
-- or the side issues one scrub, or nothing is issued.

procedure edge(issue : boolean; op : op_t; scrub : boolean; ssym : sym_t);
var
  n_rd1, n_rd2 : read_t;
  n_s1, n_s2   : stage_t;
  n_w0, n_w1   : write_t;
  n_wr         : row_t;
  n_fwd        : write_t;
  n_ram        : array [sym_t] of row_t;
  n_err        : array [sym_t] of err_t;
begin
  n_ram := ram;
  n_err := ram_err;
  n_wr  := wr;
  n_fwd := fwd;
  idle_write(n_w0);

  -- RAM write port
  if w1.valid then
    assert w1.data = ref_w1 "a RAM write differs from the reference row";
    n_ram[w1.sym] := w1.data;
    n_err[w1.sym] := CLEAN;
  end;
  n_w1 := w0;
  ref_w1 := ref_w0;

  -- row pipeline, stage 2
  if s2.valid then
    switch s2.op.kind
    case K_SET, K_DELETE, K_CLEAR:
      n_wr := slice_result(s2, wr);
      assert n_wr = s2.ref_row "working row differs from the reference after an operation";

    case K_COMMIT:
      n_w0.valid := true;
      n_w0.kind  := K_COMMIT;
      n_w0.sym   := s2.sym;
      n_w0.data  := wr;
      n_fwd      := n_w0;
      ref_w0     := s2.ref_row;
      assert wr = s2.ref_row "COMMIT does not carry the message's own row";
      for i : pub_t do
        assert wr.lv[i] = s2.ref_row.lv[i] "published level differs from the reference";
      end;
      assert wr_dbe = s2.ref_dbe "double-bit error report differs from the reference";

    case K_ABORT:
      -- the working row is simply left for the next OPEN to overwrite

    else
      error "row stage 2 holds a read operation";
    end;
  end;

  -- read pipeline, correction stage
  if rd2.valid then
    switch rd2.kind
    case K_OPEN:
      if rd2.fwd then
        assert fwd.valid & fwd.sym = rd2.sym "OPEN forward register does not hold its symbol";
        n_wr := fwd.data;
        wr_dbe := rd2.pend;
      elsif rd2.err = DOUBLE then
        clear_row(n_wr);
        wr_dbe := true;
      else
        n_wr := rd2.data;
        wr_dbe := rd2.pend;
      end;
      assert n_wr = rd2.ref_row "working row differs from the reference at OPEN";

    case K_SCRUB:
      assert !n_w0.valid "commit and scrub meet at the row register";
      n_w0.valid := true;
      n_w0.kind  := K_SCRUB;
      n_w0.sym   := rd2.sym;
      if rd2.err = DOUBLE then
        clear_row(n_w0.data);
        clear_row(ref[rd2.sym]);
        scrub_dbe[rd2.sym] := true;
      else
        n_w0.data := rd2.data;
      end;
      ref_w0 := ref[rd2.sym];

    else
      error "read pipeline holds a row operation";
    end;
  end;
  n_rd2 := rd1;

  -- row pipeline, stage 1
  n_s2 := s1;
  if s1.valid & (s1.op.kind = K_SET | s1.op.kind = K_DELETE | s1.op.kind = K_CLEAR) then
    compare(n_s2, wr);
  end;

  -- issue
  idle_read(n_rd1);
  idle_stage(n_s1);
  if issue then
    switch op.kind
    case K_OPEN:
      n_rd1.valid := true;
      n_rd1.kind  := K_OPEN;
      n_rd1.sym   := open_sym;
      n_rd1.fwd   := commit_in_flight(open_sym);
      n_rd1.pend  := scrub_dbe[open_sym];
      n_rd1.data  := ram[open_sym];
      n_rd1.err   := ram_err[open_sym];
      -- reference: RAM's double-bit error is seen unless the row comes by forwarding,
      -- and a scrub's pending one is only reported, its row being cleared already
      if ram_err[open_sym] = DOUBLE & !n_rd1.fwd then
        clear_row(ref_work);
        ref_dbe := true;
      else
        ref_work := ref[open_sym];
        ref_dbe := scrub_dbe[open_sym];
      end;
      n_rd1.ref_row := ref_work;
      row_open := true;
      msg_ops  := 0;
      in_clear := clear_due;
      if clear_due then
        clear_due := false;
        undefine clear_sym;
        scrub_dbe[open_sym] := false;
      end;

    case K_SET, K_DELETE, K_CLEAR:
      switch op.kind
      case K_SET:    ref_work := ref_set(ref_work, op.p, op.q);
      case K_DELETE: ref_work := ref_delete(ref_work, op.p);
      case K_CLEAR:  clear_row(ref_work);
      end;
      n_s1.valid   := true;
      n_s1.op      := op;
      n_s1.sym     := open_sym;
      n_s1.ref_row := ref_work;
      msg_ops := msg_ops + 1;

    case K_COMMIT:
      ref[open_sym] := ref_work;
      last_sym := open_sym;
      n_s1.valid   := true;
      n_s1.op      := op;
      n_s1.sym     := open_sym;
      n_s1.ref_row := ref_work;
      n_s1.ref_dbe := ref_dbe;
      row_open := false;
      in_clear := false;

    case K_ABORT:
      n_s1.valid := true;
      n_s1.op    := op;
      n_s1.sym   := open_sym;
      row_open := false;

    else
      error "unknown operation from the merge";
    end;
  elsif scrub then
    n_rd1.valid := true;
    n_rd1.kind  := K_SCRUB;
    n_rd1.sym   := ssym;
    n_rd1.fwd   := false;
    n_rd1.pend  := false;
    n_rd1.data  := ram[ssym];
    n_rd1.err   := ram_err[ssym];
  end;

  ram := n_ram;
  ram_err := n_err;
  rd1 := n_rd1; rd2 := n_rd2;
  s1 := n_s1;   s2 := n_s2;
  w0 := n_w0;   w1 := n_w1;
  wr := n_wr;
  fwd := n_fwd;

  -- idle fields
  if !w0.valid then undefine ref_w0; end;
  if !w1.valid then undefine ref_w1; end;
  if !row_open then
    undefine ref_work;
    undefine ref_dbe;
    undefine open_sym;
    undefine msg_ops;
  end;
  if !row_open & !s1.valid & !s2.valid & !rd1.valid & !rd2.valid then
    undefine wr_dbe;
    undefine wr;
  end;
  if !fwd_needed() then
    idle_write(fwd);
    undefine last_sym;
  end;
end;

-- START

startstate "empty book"
begin
  check_slices();
  for s : sym_t do
    clear_row(ram[s]);
    clear_row(ref[s]);
    ram_err[s] := CLEAN;
    scrub_dbe[s] := false;
  end;
  idle_read(rd1); idle_read(rd2);
  idle_stage(s1); idle_stage(s2);
  idle_write(w0); idle_write(w1);
  idle_write(fwd);
  undefine last_sym;
  undefine wr;
  undefine open_sym;
  undefine wr_dbe;
  undefine ref_work;
  undefine ref_dbe;
  undefine ref_w0;
  undefine ref_w1;
  undefine clear_sym;
  row_open  := false;
  undefine msg_ops;
  clear_due := false;
  in_clear  := false;
  faults    := FAULTS;
end;

-- RULES

rule "idle edge"
  true
==>
var op : op_t; s : sym_t;
begin
  undefine op;
  undefine s;
  edge(false, op, false, s);
end;

ruleset s : sym_t do
  rule "OPEN"
    can_open(s)
  ==>
  var op : op_t;
  begin
    undefine op;
    op.kind := K_OPEN;
    open_sym := s;
    edge(true, op, false, s);
  end;

  rule "scrub"
    can_scrub(s)
  ==>
  var op : op_t;
  begin
    undefine op;
    edge(false, op, true, s);
  end;

  -- the merge takes a scrub's double-bit report between units
  rule "take scrub report"
    scrub_dbe[s] & !clear_due & !row_open
  ==>
  begin
    clear_due := true;
    clear_sym := s;
  end;

  ruleset e : err_t do
    rule "RAM error"
      faults > 0 & e != CLEAN & ram_err[s] = CLEAN
    ==>
    begin
      ram_err[s] := e;
      faults := faults - 1;
    end;
  end;
end;

ruleset p : 1..MAXP do
  ruleset q : 1..MAXQ do
    rule "SET"
      can_row_op()
    ==>
    var op : op_t; s : sym_t;
    begin
      op.kind := K_SET; op.p := p; op.q := q;
      undefine s;
      edge(true, op, false, s);
    end;
  end;

  rule "DELETE"
    can_row_op()
  ==>
  var op : op_t; s : sym_t;
  begin
    op.kind := K_DELETE; op.p := p; op.q := 0;
    undefine s;
    edge(true, op, false, s);
  end;
end;

rule "CLEAR"
  can_row_op()
==>
var op : op_t; s : sym_t;
begin
  op.kind := K_CLEAR; op.p := 0; op.q := 0;
  undefine s;
  edge(true, op, false, s);
end;

rule "COMMIT"
  row_open
==>
var op : op_t; s : sym_t;
begin
  undefine op;
  op.kind := K_COMMIT;
  undefine s;
  edge(true, op, false, s);
end;

-- a number rejected by the scaler ends the message with ABORT
rule "ABORT"
  row_open & !in_clear
==>
var op : op_t; s : sym_t;
begin
  undefine op;
  op.kind := K_ABORT;
  undefine s;
  edge(true, op, false, s);
end;

-- PROPERTIES

-- Book RAM equals the reference for every symbol with no write in flight.
invariant "book RAM equals the reference"
  forall s : sym_t do
    (!write_in_flight(s) & ram_err[s] != DOUBLE) -> ram[s] = ref[s]
  end;

invariant "levels sorted, no gap, none at or below the floor"
  forall s : sym_t do
    forall i : idx_t do
      (i > 0 & ref[s].lv[i].q != 0 -> ref[s].lv[i-1].q != 0 & ref[s].lv[i-1].p > ref[s].lv[i].p)
      & (ref[s].lv[i].q != 0 -> ref[s].lv[i].p > ref[s].floor)
    end
  end;

liveness "the side drains to a closed row"
  !row_open & pipe_empty();
