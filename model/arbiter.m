-- Feed arbitration from two ports through the lanes to the in-order merge.

-- SIZES
-- Frame 0 opens an update that frame 1 continues and ends, frame 2 is a snapshot and
-- frame 3 an update, all for one symbol.
const
  NFRAMES : 4;
  NLANES  : 2;
  BUFS    : 2;        -- frames per port buffer
  LQ      : 3;        -- items per lane input FIFO
  UQ      : 2;        -- finished units per lane
  FAULTS  : 3;        -- copy faults and port losses in one run

type
  port_t  : 0..1;
  lane_t  : 0..NLANES-1;
  seq_t   : 0..NFRAMES-1;
  next_t  : 0..NFRAMES;             -- NFRAMES once a path has sent everything
  pos_t   : -1..NFRAMES-1;

  fate_t  : enum { F_GOOD, F_BAD, F_LOST, F_CORRUPT };

  -- one frame in a port buffer; good is read only once the frame is complete
  entry_t : record
    seq      : seq_t;                -- sequence number as received
    frame    : seq_t;                -- frame actually sent, which gives the content
    complete : boolean;
    good     : boolean;
  end;

  buffer_t : record
    n  : 0..BUFS;
    fr : array [0..BUFS-1] of entry_t;
  end;

  xfer_kind_t : enum { X_MSG, X_CONT, X_ORPHAN };

  item_kind_t : enum { I_MSG_START, I_FRAME_START, I_FRAME_END, I_FRAME_DROP, I_ABANDON, I_GAP };

  item_t : record
    kind : item_kind_t;
    msg  : seq_t;                    -- I_MSG_START
    fin  : boolean;                  -- I_FRAME_END
    pos  : seq_t;                    -- I_GAP, first missing frame
  end;

  lane_state_t : enum { L_IDLE, L_FIRST, L_OPEN, L_CONT };

  unit_kind_t : enum { U_MSG, U_ABANDONED, U_GAP };

  unit_t : record
    kind : unit_kind_t;
    pos  : seq_t;                    -- message id, or first missing frame of a gap
  end;

  lane_rec_t : record
    st   : lane_state_t;
    msg  : seq_t;
    nin  : 0..LQ;
    inq  : array [0..LQ-1] of item_t;
    nout : 0..UQ;
    outq : array [0..UQ-1] of unit_t;
  end;

var
  -- FEED PATHS
  next     : array [port_t] of next_t;
  up       : array [port_t] of boolean;
  buf      : array [port_t] of buffer_t;
  faults   : 0..FAULTS;
  hurt     : array [port_t] of boolean;                 -- any fault on this path
  bad_copy : array [port_t] of array [seq_t] of boolean; -- this path's copy never arrives good

  -- ARBITER
  e        : next_t;                 -- E, the next sequence number needed
  e_known  : boolean;                -- false after the core reset and after a failed first frame
  e_prov   : boolean;                -- E taken from the first frame, which is still in transfer
  xfer     : record
    active : boolean;
    port   : port_t;
    kind   : xfer_kind_t;
    frame  : seq_t;
    first  : boolean;                -- the frame that set E
  end;
  msg_open : boolean;
  cur      : lane_t;                 -- lane of the open message, or of the next unit

  -- LANES AND MERGE
  lane     : array [lane_t] of lane_rec_t;
  mcur     : lane_t;
  last_pos : pos_t;
  applied  : array [seq_t] of boolean;
  stale    : boolean;
  stale_at : pos_t;
  gaps     : 0..NFRAMES;

  -- START CHECK
  -- Messages from start_floor on must all be applied. The floor takes the lowest good frame
  -- that had reached a buffer when a first frame was chosen, or when a first frame failed.
  low_good    : next_t;
  start_floor : next_t;

-- FRAME CONTENT

function is_start(f : seq_t) : boolean;
begin
  return f != 1;
end;

function is_fin(f : seq_t) : boolean;
begin
  return f != 0;
end;

function is_snapshot(m : seq_t) : boolean;
begin
  return m = 2;
end;

function is_message(m : seq_t) : boolean;
begin
  return m != 1;
end;

-- HELPERS

function other(p : port_t) : port_t;
begin
  return 1 - p;
end;

function next_lane(l : lane_t) : lane_t;
begin
  return (l + 1) % NLANES;
end;

function head_ready(p : port_t) : boolean;
begin
  return buf[p].n > 0 & buf[p].fr[0].complete;
end;

-- a whole good frame above E at the head counts toward a gap
function head_above(p : port_t) : boolean;
begin
  return head_ready(p) & buf[p].fr[0].good & buf[p].fr[0].seq > e & e_known;
end;

-- a head that can set E: its header is read and its status does not show an error
function first_candidate(p : port_t) : boolean;
begin
  return buf[p].n > 0 & !(head_ready(p) & !buf[p].fr[0].good);
end;

function tail_open(p : port_t) : boolean;
begin
  return buf[p].n > 0 & !buf[p].fr[buf[p].n - 1].complete;
end;

function path_done(p : port_t) : boolean;
begin
  return (next[p] = NFRAMES | !up[p]) & !tail_open(p);
end;

function lane_room(l : lane_t; k : 0..2) : boolean;
begin
  return lane[l].nin + k <= LQ;
end;

procedure pop(p : port_t);
begin
  for i : 0..BUFS-2 do
    buf[p].fr[i] := buf[p].fr[i+1];
  end;
  undefine buf[p].fr[BUFS-1];
  buf[p].n := buf[p].n - 1;
end;

procedure send(l : lane_t; it : item_t);
begin
  assert lane[l].nin < LQ "lane input FIFO overflow";
  lane[l].inq[lane[l].nin] := it;
  lane[l].nin := lane[l].nin + 1;
end;

procedure send_kind(l : lane_t; k : item_kind_t);
var it : item_t;
begin
  undefine it;
  it.kind := k;
  send(l, it);
end;

procedure emit(l : lane_t; k : unit_kind_t; pos : seq_t);
begin
  assert lane[l].nout < UQ "lane output overflow";
  lane[l].outq[lane[l].nout].kind := k;
  lane[l].outq[lane[l].nout].pos  := pos;
  lane[l].nout := lane[l].nout + 1;
end;

-- cut-through start of the head frame, shared by the first frame and frame E
procedure begin_transfer(p : port_t; first : boolean);
var f : seq_t; it : item_t;
begin
  f := buf[p].fr[0].frame;
  xfer.active := true;
  xfer.port   := p;
  xfer.frame  := f;
  xfer.first  := first;
  if is_start(f) then
    if msg_open then
      send_kind(cur, I_ABANDON);
      msg_open := false;
      cur := next_lane(cur);
    end;
    xfer.kind := X_MSG;
    undefine it;
    it.kind := I_MSG_START;
    it.msg  := f;
    send(cur, it);
  elsif msg_open then
    xfer.kind := X_CONT;
    send_kind(cur, I_FRAME_START);
  else
    xfer.kind := X_ORPHAN;
  end;
end;

function finished() : boolean;
begin
  return path_done(0) & path_done(1) & buf[0].n = 0 & buf[1].n = 0 & !xfer.active
       & (forall l : lane_t do lane[l].nin = 0 & lane[l].nout = 0 end);
end;

-- START

startstate "both paths up"
begin
  for p : port_t do
    next[p] := 0;
    up[p] := true;
    hurt[p] := false;
    buf[p].n := 0;
    for i : 0..BUFS-1 do undefine buf[p].fr[i]; end;
    for f : seq_t do bad_copy[p][f] := false; end;
  end;
  faults := FAULTS;
  e := 0;
  e_known := false;
  e_prov := false;
  undefine xfer;
  xfer.active := false;
  msg_open := false;
  cur := 0;
  for l : lane_t do
    lane[l].st := L_IDLE;
    undefine lane[l].msg;
    lane[l].nin := 0;
    lane[l].nout := 0;
    for i : 0..LQ-1 do undefine lane[l].inq[i]; end;
    for i : 0..UQ-1 do undefine lane[l].outq[i]; end;
  end;
  mcur := 0;
  last_pos := -1;
  for f : seq_t do applied[f] := false; end;
  stale := false;
  stale_at := -1;
  gaps := 0;
  low_good := NFRAMES;
  start_floor := NFRAMES;
end;

-- FEED PATHS

ruleset p : port_t do
  ruleset fate : fate_t; cs : seq_t do
    rule "frame header arrives"
      up[p] & next[p] < NFRAMES & !tail_open(p) & buf[p].n < BUFS
      & (fate = F_GOOD | faults > 0)
      & (fate = F_CORRUPT -> cs != next[p])
      & (fate != F_CORRUPT -> cs = 0)
    ==>
    var f : seq_t;
    begin
      f := next[p];
      next[p] := next[p] + 1;
      if fate != F_GOOD then
        faults := faults - 1;
        hurt[p] := true;
        bad_copy[p][f] := true;
      end;
      if fate != F_LOST then
        buf[p].fr[buf[p].n].frame    := f;
        buf[p].fr[buf[p].n].seq      := f;
        buf[p].fr[buf[p].n].complete := false;
        buf[p].fr[buf[p].n].good     := fate = F_GOOD;
        if fate = F_CORRUPT then
          -- a corrupted sequence field, with a failing FCS
          buf[p].fr[buf[p].n].seq := cs;
        end;
        if fate = F_GOOD & !(e_known & !e_prov) & f < low_good then
          low_good := f;
        end;
        buf[p].n := buf[p].n + 1;
      end;
    end;
  end;

  rule "frame ends"
    tail_open(p)
  ==>
  begin
    buf[p].fr[buf[p].n - 1].complete := true;
  end;

  -- a lost link closes the frame in progress as aborted and stops the path
  rule "port goes down"
    up[p] & faults > 0 & next[p] < NFRAMES
  ==>
  begin
    up[p] := false;
    faults := faults - 1;
    hurt[p] := true;
    if tail_open(p) then
      buf[p].fr[buf[p].n - 1].complete := true;
      buf[p].fr[buf[p].n - 1].good := false;
      bad_copy[p][buf[p].fr[buf[p].n - 1].frame] := true;
    end;
    for f : seq_t do
      if f >= next[p] then bad_copy[p][f] := true; end;
    end;
  end;
end;

-- ARBITER

-- A port's buffer is read whatever its link state, so these rules never look at up.
ruleset p : port_t do
  -- Duplicates, and any head whose status shows an error, leave at once. While E is
  -- provisional every head is held.
  rule "drop head"
    head_ready(p) & !(xfer.active & xfer.port = p) & !e_prov
    & (!buf[p].fr[0].good | (e_known & buf[p].fr[0].seq < e))
  ==>
  begin
    pop(p);
  end;

  -- With E unknown the first candidate head sets E and goes cut-through. Of two heads
  -- read in the same cycle the lower goes first.
  rule "start first frame"
    !xfer.active & !e_known & first_candidate(p) & lane_room(cur, 2)
    & !(first_candidate(other(p)) & buf[other(p)].fr[0].seq < buf[p].fr[0].seq)
  ==>
  begin
    if low_good < start_floor then start_floor := low_good; end;
    e := buf[p].fr[0].seq;
    e_known := true;
    e_prov := true;
    begin_transfer(p, true);
  end;

  -- Cut-through start on the header of frame E. A new message while one is open
  -- abandons that one, but only once this frame is whole and good, so a corrupted
  -- frame cannot end a good message.
  rule "start transfer"
    !xfer.active & e_known & e < NFRAMES & buf[p].n > 0 & buf[p].fr[0].seq = e
    & (!(msg_open & is_start(buf[p].fr[0].frame)) | lane_room(next_lane(cur), 2))
    & (!(msg_open & is_start(buf[p].fr[0].frame)) | head_ready(p))
    & (!(msg_open & is_start(buf[p].fr[0].frame)) | buf[p].fr[0].good)
    & lane_room(cur, 2)
  ==>
  begin
    begin_transfer(p, false);
  end;
end;

-- A transfer is never aborted. A port that goes down closes its open frame as bad.
rule "finish transfer"
  xfer.active & head_ready(xfer.port)
==>
var p : port_t; it : item_t; good : boolean;
begin
  p := xfer.port;
  good := buf[p].fr[0].good;
  pop(p);

  if good then
    if xfer.kind != X_ORPHAN then
      undefine it;
      it.kind := I_FRAME_END;
      it.fin  := is_fin(xfer.frame);
      send(cur, it);
      if is_fin(xfer.frame) then
        msg_open := false;
        cur := next_lane(cur);
      else
        msg_open := true;
      end;
    end;
    e := e + 1;
    e_prov := false;
  else
    if xfer.kind != X_ORPHAN then
      send_kind(cur, I_FRAME_DROP);
    end;
    if xfer.first & low_good < start_floor then
      start_floor := low_good;
    end;
    -- a failed first frame leaves E unknown, and the held heads start over
    if e_prov then
      e_known := false;
      e_prov := false;
      e := 0;
    end;
  end;

  undefine xfer;
  xfer.active := false;
end;

-- Frame E cannot come: both heads above it, one above it and the other port down with
-- an empty buffer, or the gap timer. The timer is modelled as firing only when the
-- other path will send nothing more, which is the skew the time-out is sized for.
ruleset p : port_t do
  rule "gap"
    !xfer.active & e < NFRAMES & head_above(p)
    & ( (head_above(other(p)) & buf[other(p)].fr[0].seq >= buf[p].fr[0].seq)
      | (buf[other(p)].n = 0 & path_done(other(p))) )
    & lane_room(cur, 1) & lane_room(next_lane(cur), 1)
  ==>
  var it : item_t;
  begin
    -- R2-1: every path must really have lost every frame skipped
    for f : seq_t do
      if f >= e & f < buf[p].fr[0].seq then
        for q : port_t do
          assert bad_copy[q][f] "gap skips a frame that a path can still deliver good";
        end;
      end;
    end;

    if msg_open then
      send_kind(cur, I_ABANDON);
      msg_open := false;
      cur := next_lane(cur);
    end;
    undefine it;
    it.kind := I_GAP;
    it.pos  := e;
    send(cur, it);
    cur := next_lane(cur);
    gaps := gaps + 1;
    e := buf[p].fr[0].seq;
  end;
end;

-- LANES
-- Any item that the lane's state does not expect is an error.

ruleset l : lane_t do
  rule "lane takes an item"
    lane[l].nin > 0 & lane[l].nout < UQ
  ==>
  var it : item_t;
  begin
    it := lane[l].inq[0];
    for i : 0..LQ-2 do lane[l].inq[i] := lane[l].inq[i+1]; end;
    undefine lane[l].inq[LQ-1];
    lane[l].nin := lane[l].nin - 1;

    switch lane[l].st
    case L_IDLE:
      switch it.kind
      case I_MSG_START:
        lane[l].st := L_FIRST;
        lane[l].msg := it.msg;
      case I_GAP:
        emit(l, U_GAP, it.pos);
      else
        error "idle lane got an item other than a message start or a gap";
      end;

    case L_FIRST, L_CONT:
      switch it.kind
      case I_FRAME_END:
        if it.fin then
          emit(l, U_MSG, lane[l].msg);
          lane[l].st := L_IDLE;
          undefine lane[l].msg;
        else
          lane[l].st := L_OPEN;
        end;
      case I_FRAME_DROP:
        -- roll back to the checkpoint taken at the frame start
        if lane[l].st = L_FIRST then
          lane[l].st := L_IDLE;
          undefine lane[l].msg;
        else
          lane[l].st := L_OPEN;
        end;
      else
        error "lane in a frame got an item other than its end or drop";
      end;

    case L_OPEN:
      switch it.kind
      case I_FRAME_START:
        lane[l].st := L_CONT;
      case I_ABANDON:
        emit(l, U_ABANDONED, lane[l].msg);
        lane[l].st := L_IDLE;
        undefine lane[l].msg;
      else
        error "lane with an open message got an item other than a continuation or abandon";
      end;
    end;
  end;
end;

-- MERGE
-- Lanes are visited in the arbiter's round-robin order.

rule "merge takes a unit"
  lane[mcur].nout > 0
==>
var u : unit_t;
begin
  u := lane[mcur].outq[0];
  for i : 0..UQ-2 do lane[mcur].outq[i] := lane[mcur].outq[i+1]; end;
  undefine lane[mcur].outq[UQ-1];
  lane[mcur].nout := lane[mcur].nout - 1;
  mcur := next_lane(mcur);

  assert u.pos > last_pos "unit out of message order";
  last_pos := u.pos;

  switch u.kind
  case U_MSG:
    assert is_message(u.pos) "message unit for a continuation frame";
    assert !applied[u.pos] "message applied twice";
    applied[u.pos] := true;
    if is_snapshot(u.pos) & stale then
      assert u.pos > stale_at "snapshot clears a stale mark set after it";
      stale := false;
      stale_at := -1;
    end;
  case U_ABANDONED, U_GAP:
    stale := true;
    stale_at := u.pos;
  end;
end;

rule "finished"
  finished()
==>
begin
  if !hurt[0] | !hurt[1] then
    assert gaps = 0 "gap declared while one feed delivered everything";
    assert !stale "stale while one feed delivered everything";
    for m : seq_t do
      assert !is_message(m) | m < start_floor | applied[m]
        "message lost while one feed delivered everything";
    end;
  end;
end;

-- PROPERTIES

liveness "every run can finish"
  finished();
