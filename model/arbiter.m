-- Feed arbitration from two ports through the lanes to the in-order merge, with one
-- frame taken ahead of E and up to three frames that ended ahead.

-- SIZES
-- All frames are for one symbol. Frame CONT continues the message that the frame before it
-- starts, or the one before that when frame CONTROL lies between them. Frame LEFT_OPEN starts
-- a message without FIN that the next message start abandons, and frame CONTROL is a control
-- frame. Every other frame is a message of its own. Frame E fills one lane, or two while a
-- message is open, and frames ahead or ended take up to three more, so there are four
-- lanes. With three faults and three items per lane the liveness proof ran far past the
-- five-minute limit. A frame ends ahead only once E is final, so a run that starts with E
-- final reaches those frames with one frame fewer.
const
  NFRAMES   : 4;
  CONT      : 1;
  LEFT_OPEN : NFRAMES;  -- none
  CONTROL   : NFRAMES;  -- none
  SNAPSHOT  : 2;
  NLANES    : 4;
  BUFS      : 2;        -- frames per port buffer
  LQ        : 2;        -- items per lane input FIFO
  UQ        : 1;        -- finished units per lane
  FAULTS    : 2;        -- copy faults and port losses in one run
  WINDOW    : 1;        -- 1 when the end of a frame ahead holds off its resolution
  RESET     : 1;        -- 0 to start with E final at frame 0 instead of after a core reset

type
  port_t  : 0..1;
  lane_t  : 0..NLANES-1;
  fill_t  : 0..NLANES-1;
  seq_t   : 0..NFRAMES-1;
  next_t  : 0..NFRAMES;             -- NFRAMES once a path has sent everything
  key_t   : -1..2*NFRAMES;          -- merge order, a gap just after a message at its own position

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

  xfer_kind_t : enum { X_MSG, X_CONT, X_ORPHAN, X_CONTROL };

  item_kind_t : enum { I_MSG_START, I_FRAME_START, I_FRAME_END, I_FRAME_DROP, I_ABANDON, I_GAP, I_EMPTY };

  item_t : record
    kind  : item_kind_t;
    msg   : seq_t;                   -- I_MSG_START
    fin   : boolean;                 -- I_FRAME_END
    pos   : seq_t;                   -- I_GAP and I_ABANDON, E when sent
    empty : boolean;                 -- I_ABANDON with the empty cause
    here  : boolean;                 -- I_ABANDON with the cause AB_GAP_HERE
  end;

  -- L_STARTED is an open message whose first frame was dropped, so nothing is committed
  lane_state_t : enum { L_IDLE, L_FIRST, L_STARTED, L_OPEN, L_CONT };

  unit_kind_t : enum { U_MSG, U_ABANDONED, U_GAP, U_EMPTY };

  unit_t : record
    kind : unit_kind_t;
    pos  : seq_t;                    -- message id, or first missing frame of a gap
    stay : boolean;                  -- a gap marker follows in the same lane
  end;

  -- A control entry has no lane. Its lane stays undefined so that any read of it fails,
  -- since the RTL's lane field holds a stale value there.
  ended_t : record
    message : boolean;               -- false for a control frame
    fin     : boolean;
    cont    : boolean;               -- a continuation in the lane of the start before it
    lane    : lane_t;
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
  xfer     : record                  -- the in-order frame
    active : boolean;
    port   : port_t;
    kind   : xfer_kind_t;
    frame  : seq_t;
    first  : boolean;                -- the frame that set E
    lane   : lane_t;
  end;
  ahead    : record                  -- the frame ahead, the head of its port while not empty
    valid   : boolean;
    port    : port_t;
    seq     : seq_t;
    lane    : lane_t;                -- the lane it was taken for
    into    : lane_t;                -- the lane its items go to
    shadow  : boolean;               -- the other copy of the frame in transfer
    started : boolean;               -- its message start or frame start went out
    cont    : boolean;               -- a continuation in the lane of an ended start
    parked  : boolean;               -- whole and good, waiting for E
    empty   : boolean;               -- failed, its lane holds an empty unit
  end;
  ended    : record                  -- frames ahead that ended good and wait for E
    n    : 0..3;
    seq  : seq_t;                    -- the first of them, the others follow it
    port : port_t;
    fr   : array [0..2] of ended_t;
  end;
  msg_open      : boolean;
  msg_lane      : lane_t;
  next_lane     : lane_t;
  start_dropped : boolean;           -- next_lane holds a started message whose first frame failed

  -- LANES AND MERGE
  lane     : array [lane_t] of lane_rec_t;
  mcur     : lane_t;
  last_key : key_t;
  applied  : array [seq_t] of boolean;
  stale    : boolean;
  stale_at : key_t;
  gaps     : 0..NFRAMES;

  -- START CHECK
  -- Messages from start_floor on must all be applied. The floor takes the lowest good frame
  -- that had reached a buffer when a first frame was chosen, or when a first frame failed.
  low_good    : next_t;
  start_floor : next_t;

-- FRAME CONTENT

function is_control(f : seq_t) : boolean;
begin
  return f = CONTROL;
end;

function is_cont(f : seq_t) : boolean;
begin
  return f = CONT;
end;

function is_start(f : seq_t) : boolean;
begin
  return !is_cont(f) & !is_control(f);
end;

-- the frame whose message frame CONT continues
function cont_start() : seq_t;
var f : seq_t;
begin
  f := CONT - 1;
  if f = CONTROL then f := f - 1; end;
  return f;
end;

function is_fin(f : seq_t) : boolean;
begin
  return f != cont_start() & f != LEFT_OPEN;
end;

function is_snapshot(m : seq_t) : boolean;
begin
  return m = SNAPSHOT;
end;

-- a message that is applied when all its frames arrive
function is_message(m : seq_t) : boolean;
begin
  return is_start(m) & m != LEFT_OPEN & (m != cont_start() | CONT < NFRAMES);
end;

-- FUNCTIONS

function other(p : port_t) : port_t;
begin
  return 1 - p;
end;

function lane_plus(l : lane_t; k : fill_t) : lane_t;
begin
  return (l + k) % NLANES;
end;

function lanes_between(low : lane_t; high : lane_t) : fill_t;
begin
  return (high + NLANES - low) % NLANES;
end;

function head_ready(p : port_t) : boolean;
begin
  return buf[p].n > 0 & buf[p].fr[0].complete;
end;

function head_bad(p : port_t) : boolean;
begin
  return head_ready(p) & !buf[p].fr[0].good;
end;

function ahead_here(p : port_t) : boolean;
begin
  return ahead.valid & !ahead.empty & ahead.port = p;
end;

-- a head that is neither in order nor ahead
function held(p : port_t) : boolean;
begin
  return buf[p].n > 0 & !ahead_here(p) & !(xfer.active & xfer.port = p);
end;

-- ENDED FRAMES

function ended_here(p : port_t) : boolean;
begin
  return ended.n > 0 & ended.port = p;
end;

-- E has reached the first ended frame
function ended_blocks() : boolean;
begin
  return ended.n > 0 & ended.seq = e;
end;

function ended_full() : boolean;
begin
  return ended.n = 3;
end;

-- an ended message frame that opened a lane of its own
function ended_start(i : 0..2) : boolean;
begin
  return i < ended.n & ended.fr[i].message & !ended.fr[i].cont;
end;

function ended_starts() : 0..3;
var count : 0..3;
begin
  count := 0;
  for i : 0..2 do
    if ended_start(i) then count := count + 1; end;
  end;
  return count;
end;

function last_start_lane() : lane_t;
var l : lane_t;
begin
  undefine l;
  for i : 0..2 do
    if ended_start(i) then l := ended.fr[i].lane; end;
  end;
  return l;
end;

-- the last ended message frame has no FIN
function ended_chain_open() : boolean;
var open : boolean;
begin
  open := false;
  for i : 0..2 do
    if i < ended.n & ended.fr[i].message then open := !ended.fr[i].fin; end;
  end;
  return open;
end;

function ended_lane(l : lane_t) : boolean;
begin
  for i : 0..2 do
    if i < ended.n & ended.fr[i].message then
      if ended.fr[i].lane = l then return true; end;
    end;
  end;
  return false;
end;

-- the place right behind E and the ended frames
function line_offset() : 1..4;
begin
  if ended.n = 0 then return 1; end;
  if ended.seq = e then return ended.n; end;
  return ended.n + 1;
end;

-- the port's oldest frame, ended, ahead or held
function pending_seq(p : port_t) : seq_t;
begin
  if ended_here(p) then return ended.seq; end;
  if ahead_here(p) then return ahead.seq; end;
  return buf[p].fr[0].seq;
end;

function ahead_reserved() : boolean;
begin
  return ahead.valid & (ahead.started | ahead.empty);
end;

-- one or two lanes before a frame at E + 1 hold what frame E may still bring
function ahead_lanes_ok() : boolean;
begin
  return !ahead_reserved() | lanes_between(next_lane, ahead.lane) = 2
       | lanes_between(next_lane, ahead.lane) = 1
       | ended.n > 0;
end;

-- a frame waiting at its header never reaches an end item that would fail it
function ahead_header_bad() : boolean;
begin
  return ahead.valid & !ahead.started & !ahead.empty
       & !is_start(buf[ahead.port].fr[0].frame) & head_bad(ahead.port);
end;

-- No frame is taken in order and no gap declared while an ended frame is at E or the frame
-- ahead is anything but waiting in line with its lanes, so these never meet its resolution.
function ahead_blocks() : boolean;
begin
  return ended_blocks()
       | (ahead.valid
          & (!e_known | ahead.seq != e + line_offset() | !ahead_lanes_ok() | ahead_header_bad()));
end;

-- a whole good frame above E, ended, held or ahead, counts toward a gap
function head_above(p : port_t) : boolean;
begin
  if !e_known then return false; end;
  if ended_here(p) then return ended.seq > e; end;
  if ahead_here(p) then
    return ahead.seq > e
         & (ahead.parked | (!ahead.started & head_ready(p) & buf[p].fr[0].good));
  end;
  return held(p) & head_ready(p) & buf[p].fr[0].good & buf[p].fr[0].seq > e;
end;

-- a head that can set E: its header is read and its status does not show an error
function first_candidate(p : port_t) : boolean;
begin
  return held(p) & !ended_here(p) & !head_bad(p);
end;

function tail_open(p : port_t) : boolean;
begin
  return buf[p].n > 0 & !buf[p].fr[buf[p].n - 1].complete;
end;

function path_done(p : port_t) : boolean;
begin
  return (next[p] = NFRAMES | !up[p]) & !tail_open(p);
end;

function lane_room(l : lane_t; k : 0..3) : boolean;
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

-- every item but those of the frame ahead and the ended frames
procedure send_unit(l : lane_t; it : item_t);
begin
  assert !(ahead_reserved() & l = ahead.lane) "a unit took the lane of the frame ahead";
  assert !ended_lane(l) "a unit took the lane of an ended frame";
  send(l, it);
end;

procedure send_kind(l : lane_t; k : item_kind_t);
var it : item_t;
begin
  undefine it;
  it.kind := k;
  send_unit(l, it);
end;

-- items of the frame ahead into its own lane
procedure send_kind_ahead(l : lane_t; k : item_kind_t);
var it : item_t;
begin
  undefine it;
  it.kind := k;
  send(l, it);
end;

procedure send_abandon(l : lane_t; empty : boolean);
var it : item_t;
begin
  undefine it;
  it.kind  := I_ABANDON;
  it.empty := empty;
  it.here  := false;
  if !empty then it.pos := e; end;
  send_unit(l, it);
end;

procedure emit(l : lane_t; k : unit_kind_t; pos : seq_t; stay : boolean);
begin
  assert lane[l].nout < UQ "lane output overflow";
  lane[l].outq[lane[l].nout].kind := k;
  lane[l].outq[lane[l].nout].stay := stay;
  if k = U_EMPTY then
    undefine lane[l].outq[lane[l].nout].pos;
  else
    lane[l].outq[lane[l].nout].pos := pos;
  end;
  lane[l].nout := lane[l].nout + 1;
end;

-- room for the items that an in-order start of frame f sends. Once failed starts have left
-- empty units in the other lanes, the next lane can be the one of the open message.
function start_room(f : seq_t) : boolean;
begin
  if is_control(f) then return true; end;
  if is_start(f) & msg_open & msg_lane = next_lane then
    return lane_room(next_lane, 2);
  end;
  if is_start(f) then
    return lane_room(next_lane, 1) & (!msg_open | lane_room(msg_lane, 1));
  end;
  return !msg_open | lane_room(msg_lane, 1);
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
      send_abandon(msg_lane, false);
      msg_open := false;
      undefine msg_lane;
    end;
    xfer.kind := X_MSG;
    xfer.lane := next_lane;
    undefine it;
    it.kind := I_MSG_START;
    it.msg  := f;
    send_unit(next_lane, it);
  elsif is_control(f) then
    xfer.kind := X_CONTROL;
    undefine xfer.lane;
  elsif msg_open then
    xfer.kind := X_CONT;
    xfer.lane := msg_lane;
    send_kind(msg_lane, I_FRAME_START);
  else
    xfer.kind := X_ORPHAN;
    undefine xfer.lane;
  end;
end;

procedure clear_ahead();
begin
  undefine ahead;
  ahead.valid := false;
end;

function ahead_promotes() : boolean;
begin
  return !e_known | ahead.seq = e;
end;

function ahead_cancels() : boolean;
begin
  return ahead.seq < e | (ahead.seq > e & ahead.seq != e + line_offset())
       | !ahead_lanes_ok() | ahead_header_bad();
end;

-- A frame ahead is not resolved while its end is being taken, and the frame in order and
-- the gap rules then go on without it. WINDOW 0 closes that window.
function ahead_steady() : boolean;
begin
  return ahead.valid
       & (WINDOW = 0 | !(ahead.started & !ahead.parked & !ahead.empty & head_ready(ahead.port)));
end;

function resolve_now() : boolean;
begin
  return ahead_steady() & !xfer.active & (ahead_promotes() | ahead_cancels());
end;

-- A run can end with the merge waiting for a unit that only more feed would bring: the
-- rest of an open message or of a dropped start, or the units before a failed frame ahead.
function merge_waits_on_feed() : boolean;
begin
  return lane[mcur].nout = 0
       & ( (msg_open & msg_lane = mcur) | (start_dropped & next_lane = mcur)
         | (ahead.valid & ahead.empty & next_lane = mcur) );
end;

function finished() : boolean;
begin
  return path_done(0) & path_done(1) & buf[0].n = 0 & buf[1].n = 0 & !xfer.active
       & (!ahead.valid | ahead.empty) & ended.n = 0
       & (forall l : lane_t do lane[l].nin = 0 end)
       & ((forall l : lane_t do lane[l].nout = 0 end) | merge_waits_on_feed());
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
  e_known := RESET = 0;
  e_prov := false;
  undefine xfer;
  xfer.active := false;
  clear_ahead();
  undefine ended;
  ended.n := 0;
  msg_open := false;
  undefine msg_lane;
  next_lane := 0;
  start_dropped := false;
  for l : lane_t do
    lane[l].st := L_IDLE;
    undefine lane[l].msg;
    lane[l].nin := 0;
    lane[l].nout := 0;
    for i : 0..LQ-1 do undefine lane[l].inq[i]; end;
    for i : 0..UQ-1 do undefine lane[l].outq[i]; end;
  end;
  mcur := 0;
  last_key := -1;
  for f : seq_t do applied[f] := false; end;
  stale := false;
  stale_at := -1;
  gaps := 0;
  low_good := NFRAMES;
  if RESET = 0 then start_floor := 0; else start_floor := NFRAMES; end;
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
    held(p) & head_ready(p) & !e_prov
    & (!buf[p].fr[0].good | (e_known & buf[p].fr[0].seq < e))
  ==>
  begin
    pop(p);
  end;

  -- With E unknown the first candidate head sets E and goes cut-through. Of two heads
  -- read in the same cycle the lower goes first.
  rule "start first frame"
    !xfer.active & !e_known & !ahead_blocks() & first_candidate(p)
    & start_room(buf[p].fr[0].frame)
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
    !xfer.active & e_known & e < NFRAMES & !ahead_blocks()
    & held(p) & !ended_here(p) & buf[p].fr[0].seq = e
    & (!(msg_open & is_start(buf[p].fr[0].frame)) | head_ready(p))
    & (!(msg_open & is_start(buf[p].fr[0].frame)) | buf[p].fr[0].good)
    & start_room(buf[p].fr[0].frame)
  ==>
  begin
    begin_transfer(p, false);
  end;
end;

-- orphans and control frames send nothing to the lanes
function xfer_in_lane() : boolean;
begin
  return xfer.kind = X_MSG | xfer.kind = X_CONT;
end;

-- A transfer is never aborted. A port that goes down closes its open frame as bad.
rule "finish transfer"
  xfer.active & head_ready(xfer.port)
  & (!xfer_in_lane() | lane_room(xfer.lane, 2))
  & (!msg_open | lane_room(msg_lane, 1))
==>
var p : port_t; it : item_t; good : boolean; empty_on_fail : boolean;
begin
  p := xfer.port;
  good := buf[p].fr[0].good;
  pop(p);

  if good then
    if xfer_in_lane() then
      -- a message start that went out ahead of E closes the open message only now
      if xfer.kind = X_MSG & msg_open then
        send_abandon(msg_lane, false);
      end;
      undefine it;
      it.kind := I_FRAME_END;
      it.fin  := is_fin(xfer.frame);
      send_unit(xfer.lane, it);
      msg_open := !is_fin(xfer.frame);
      if msg_open then msg_lane := xfer.lane; else undefine msg_lane; end;
      if xfer.kind = X_MSG then
        next_lane := lane_plus(xfer.lane, 1);
        start_dropped := false;
      end;
    end;
    e := e + 1;
    e_prov := false;
  else
    if xfer_in_lane() then
      send_kind(xfer.lane, I_FRAME_DROP);
    end;
    -- A failed message start leaves an empty unit when its other copy was taken ahead as the
    -- copy of the frame in transfer, even if that copy failed too, and when it went out ahead
    -- while a message was open, since that message is kept for the other copy.
    if xfer.kind = X_MSG then
      empty_on_fail := (ahead.valid & ahead.shadow) | msg_open;
      if empty_on_fail then
        send_abandon(xfer.lane, true);
        next_lane := lane_plus(xfer.lane, 1);
        start_dropped := false;
      else
        start_dropped := true;
      end;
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

-- room for the abandon and the gap marker
function gap_room() : boolean;
begin
  if start_dropped | (msg_open & msg_lane = next_lane) then
    return lane_room(next_lane, 2);
  elsif msg_open then
    return lane_room(msg_lane, 1) & lane_room(next_lane, 1);
  end;
  return lane_room(next_lane, 1);
end;

-- The abandon of a dropped start tells the merge to stay on its lane, where the gap marker
-- follows, so that frame E never fills a second lane.
procedure send_abandon_here(l : lane_t);
var it : item_t;
begin
  undefine it;
  it.kind  := I_ABANDON;
  it.empty := false;
  it.here  := true;
  it.pos   := e;
  send_unit(l, it);
end;

-- Frame E cannot come: both heads above it, one above it and the other port down with
-- an empty buffer, or the gap timer. The timer is modelled as firing only when the
-- other path will send nothing more, which is the skew the time-out is sized for.
ruleset p : port_t do
  rule "gap"
    !xfer.active & e < NFRAMES & !ahead_blocks() & head_above(p)
    & ( (head_above(other(p)) & pending_seq(other(p)) >= pending_seq(p))
      | (buf[other(p)].n = 0 & !ended_here(other(p)) & path_done(other(p))) )
    & gap_room()
  ==>
  var it : item_t;
  begin
    assert ended.n = 0 | pending_seq(p) <= ended.seq "a gap passed an ended frame";

    -- R2-1: every path must really have lost every frame skipped
    for f : seq_t do
      if f >= e & f < pending_seq(p) then
        for q : port_t do
          assert bad_copy[q][f] "gap skips a frame that a path can still deliver good";
        end;
      end;
    end;

    -- a gap closes one of the two, never both
    assert !(msg_open & start_dropped) "gap meets both an open message and a dropped start";
    if msg_open then
      send_abandon(msg_lane, false);
    elsif start_dropped then
      send_abandon_here(next_lane);
    end;
    undefine it;
    it.kind := I_GAP;
    it.pos  := e;
    send_unit(next_lane, it);
    next_lane := lane_plus(next_lane, 1);
    msg_open := false;
    undefine msg_lane;
    start_dropped := false;
    gaps := gaps + 1;
    e := pending_seq(p);
  end;
end;

-- FRAMES AHEAD

-- While E is provisional only a copy at or below E + 1 is taken, so that it never has to
-- be dropped for want of lanes. A higher one could be the only good copy of its frame.
function shadow_ok(p : port_t) : boolean;
begin
  return xfer.active & xfer.port != p & xfer.kind = X_MSG & !head_ready(xfer.port)
       & ended.n = 0
       & (buf[p].fr[0].seq = e | (e_prov & buf[p].fr[0].seq <= e + 1));
end;

-- Behind ended frames only their own port's next frame is taken, while fewer than three
-- of them started a message and E has not reached the first of them. Behind three ended
-- frames it is taken but cannot end.
function ahead_ok(p : port_t) : boolean;
begin
  return e_known & !e_prov & buf[p].fr[0].seq = e + line_offset()
       & (ended.n = 0 | (ended.port = p & ended_starts() != 3 & ended.seq != e));
end;

-- Frame E fills one lane, and two while a message is open, since a message start that went
-- out ahead and fails then leaves an empty unit.
function lane_offset() : fill_t;
begin
  if msg_open then return 2; end;
  return 1;
end;

function lane_ahead(p : port_t) : lane_t;
begin
  if shadow_ok(p) then
    return lane_plus(next_lane, 1);
  end;
  if ended_starts() > 0 then
    return lane_plus(last_start_lane(), 1);
  end;
  return lane_plus(next_lane, lane_offset());
end;

-- A frame is not taken into a lane that frame E may fill, unless it is the other copy of the
-- frame in transfer, nor at or past the open message's lane, because the lanes it skips get
-- empty units when it comes in order and a control frame at E leaves the message open.
function lane_clash(p : port_t) : boolean;
var skipped : fill_t;
begin
  skipped := lanes_between(next_lane, lane_ahead(p));
  if msg_open & lanes_between(next_lane, msg_lane) <= skipped then return true; end;
  return !shadow_ok(p) & (skipped = 0 | (msg_open & skipped = 1));
end;

ruleset p : port_t do
  -- Frame E + 1 while E is awaited or in transfer from the other port, the other copy of a
  -- message start in transfer, or the frame behind the ended frames. A head that can go in
  -- order is never taken ahead.
  rule "take ahead"
    !ahead.valid & held(p) & !head_bad(p) & (shadow_ok(p) | ahead_ok(p)) & !lane_clash(p)
  ==>
  begin
    ahead.valid   := true;
    ahead.port    := p;
    ahead.seq     := buf[p].fr[0].seq;
    ahead.lane    := lane_ahead(p);
    ahead.into    := ahead.lane;
    ahead.shadow  := shadow_ok(p);
    ahead.started := false;
    ahead.cont    := false;
    ahead.parked  := false;
    ahead.empty   := false;
  end;
end;

-- A message start goes on ahead of E, and so does a continuation behind an ended start
-- without FIN. Any other frame waits at its header.
rule "start ahead"
  ahead.valid & !ahead.empty & !ahead.started & is_start(buf[ahead.port].fr[0].frame)
  & lane_room(ahead.lane, 1)
==>
var it : item_t;
begin
  assert !ended_lane(ahead.lane) "a frame ahead took the lane of an ended frame";
  undefine it;
  it.kind := I_MSG_START;
  it.msg  := buf[ahead.port].fr[0].frame;
  send(ahead.lane, it);
  ahead.started := true;
end;

rule "continue ahead"
  ahead.valid & !ahead.empty & !ahead.started & is_cont(buf[ahead.port].fr[0].frame)
  & ended_starts() > 0 & ended_chain_open() & lane_room(last_start_lane(), 1)
==>
begin
  ahead.into    := last_start_lane();
  ahead.started := true;
  ahead.cont    := true;
  send_kind_ahead(ahead.into, I_FRAME_START);
end;

-- A good end parks. A failed start leaves an empty unit and its lane stays reserved, and a
-- failed continuation rolls back in its lane and gives up the place ahead.
rule "frame ahead ends"
  ahead.valid & !ahead.empty & ahead.started & !ahead.parked & head_ready(ahead.port)
  & lane_room(ahead.into, 2)
==>
var it : item_t;
begin
  if buf[ahead.port].fr[0].good then
    ahead.parked := true;
  elsif ahead.cont then
    send_kind_ahead(ahead.into, I_FRAME_DROP);
    pop(ahead.port);
    clear_ahead();
  else
    undefine it;
    it.kind := I_FRAME_DROP;
    send(ahead.lane, it);
    it.kind  := I_ABANDON;
    it.empty := true;
    send(ahead.lane, it);
    pop(ahead.port);
    ahead.empty := true;
  end;
end;

-- The queue keeps one port for all its entries.
procedure push_ended(message : boolean; fin : boolean);
begin
  assert ended.n < 3 "a fourth frame joined the ended frames";
  assert ended.n = 0 | ended.port = ahead.port "a frame of the other port joined the ended frames";
  if ended.n = 0 then
    ended.seq  := ahead.seq;
    ended.port := ahead.port;
  end;
  ended.fr[ended.n].message := message;
  ended.fr[ended.n].fin     := fin;
  ended.fr[ended.n].cont    := ahead.cont;
  if message then ended.fr[ended.n].lane := ahead.into; end;
  ended.n := ended.n + 1;
  pop(ahead.port);
  clear_ahead();
end;

-- With E final, a frame ahead right behind E and the ended frames, not the other copy of a
-- frame in transfer, sends its frame end at once and waits ended. Its port's next frame can
-- then be taken behind it.
rule "frame ahead ends ahead"
  ahead.valid & ahead.parked & !ahead.shadow & e_known & !e_prov
  & ahead.seq = e + line_offset() & ahead_lanes_ok() & !ended_full()
  & lane_room(ahead.into, 1)
==>
var it : item_t;
begin
  undefine it;
  it.kind := I_FRAME_END;
  it.fin  := is_fin(buf[ahead.port].fr[0].frame);
  send(ahead.into, it);
  push_ended(true, it.fin);
end;

-- A control frame in the same place is read out at its header once its status is good, and
-- waits ended with no lane.
rule "control frame ends ahead"
  ahead.valid & !ahead.started & !ahead.empty & !ahead.shadow & e_known & !e_prov
  & is_control(buf[ahead.port].fr[0].frame) & head_ready(ahead.port)
  & buf[ahead.port].fr[0].good & ahead.seq = e + line_offset() & !ended_full()
==>
begin
  push_ended(false, true);
end;

function resolve_room() : boolean;
var fill : fill_t;
begin
  if !lane_room(ahead.into, 2) then return false; end;
  if ahead_reserved() then
    fill := lanes_between(next_lane, ahead.lane);
    for k : fill_t do
      if k < fill & k <= 2 & !lane_room(lane_plus(next_lane, k), 1) then return false; end;
    end;
  end;
  if !e_known & !ahead.empty & !ahead.started then
    return start_room(buf[ahead.port].fr[0].frame);
  end;
  return true;
end;

-- Once no frame is in transfer in order. Skipped lanes before the frame ahead get empty
-- units, and a frame dropped ahead also leaves one in its own lane. A dropped start in the
-- first skipped lane is closed by an empty abandon, as a new start would have replaced it.
rule "resolve frame ahead"
  resolve_now() & resolve_room()
==>
var fill : fill_t; p : port_t; it : item_t; promote : boolean; first : boolean;
begin
  p := ahead.port;
  promote := ahead_promotes() & !ahead.empty;
  first := !e_known;
  if ahead_reserved() then
    fill := lanes_between(next_lane, ahead.lane);
    assert fill <= 2 "a unit took the lane of the frame ahead";
    for k : fill_t do
      if k = 0 & fill > 0 & start_dropped then
        send_abandon(next_lane, true);
      elsif k < fill then
        undefine it;
        it.kind := I_EMPTY;
        send_unit(lane_plus(next_lane, k), it);
      end;
    end;
    if fill > 0 then start_dropped := false; end;
    if promote then
      next_lane := ahead.lane;
    else
      next_lane := lane_plus(ahead.lane, 1);
    end;
  end;

  if promote then
    if first then
      if low_good < start_floor then start_floor := low_good; end;
      e := ahead.seq;
      e_known := true;
      e_prov := true;
    end;
    if ahead.started then
      xfer.active := true;
      xfer.port   := p;
      xfer.frame  := buf[p].fr[0].frame;
      xfer.first  := first;
      xfer.lane   := ahead.into;
      if ahead.cont then xfer.kind := X_CONT; else xfer.kind := X_MSG; end;
      clear_ahead();
    else
      -- still at its header: it goes on as any frame E
      clear_ahead();
      if first then begin_transfer(p, true); end;
    end;
  else
    if !ahead.empty then
      assert ahead.seq < e | ahead_header_bad() "a frame ahead was dropped for want of lanes";
      if ahead.cont then
        send_kind_ahead(ahead.into, I_FRAME_DROP);
      elsif ahead.started then
        undefine it;
        it.kind := I_FRAME_DROP;
        send(ahead.lane, it);
        it.kind  := I_ABANDON;
        it.empty := true;
        send(ahead.lane, it);
      end;
      pop(p);
    end;
    clear_ahead();
  end;
end;

-- ENDED FRAMES IN ORDER
-- When E reaches the first ended frame, a message start first abandons an open message in a
-- step of its own, because the abandon carries E. It then fills the lanes skipped before it
-- with empty units and E advances. A continuation only updates the open message, and a
-- control frame only advances E.

function ended_opens() : boolean;
begin
  return ended_blocks() & ended.fr[0].message & !ended.fr[0].cont;
end;

rule "ended frame abandons the open message"
  ended_opens() & msg_open & lane_room(msg_lane, 1)
==>
begin
  send_abandon(msg_lane, false);
  msg_open := false;
  undefine msg_lane;
end;

function ended_room() : boolean;
var fill : fill_t;
begin
  if !ended_opens() then return true; end;
  fill := lanes_between(next_lane, ended.fr[0].lane);
  for k : fill_t do
    if k < fill & k <= 2 & !lane_room(lane_plus(next_lane, k), 1) then return false; end;
  end;
  return true;
end;

rule "ended frame comes in order"
  ended_blocks() & !(ended_opens() & msg_open) & ended_room()
==>
var fill : fill_t; it : item_t; first : ended_t;
begin
  assert !xfer.active "an ended frame came in order beside a frame in transfer";
  first := ended.fr[0];
  if first.message & first.cont then
    assert msg_open & msg_lane = first.lane "an ended continuation came in order to a closed message";
  elsif first.message then
    fill := lanes_between(next_lane, first.lane);
    assert fill <= 2 & !start_dropped "an ended frame came in order over a lane still in use";
    for k : fill_t do
      if k < fill then
        undefine it;
        it.kind := I_EMPTY;
        send_unit(lane_plus(next_lane, k), it);
      end;
    end;
    next_lane := lane_plus(first.lane, 1);
    start_dropped := false;
    msg_lane := first.lane;
  end;
  if first.message then
    msg_open := !first.fin;
    if !msg_open then undefine msg_lane; end;
  end;
  e := e + 1;

  for i : 0..1 do ended.fr[i] := ended.fr[i+1]; end;
  undefine ended.fr[2];
  ended.n := ended.n - 1;
  if ended.n = 0 then
    undefine ended.seq;
    undefine ended.port;
  else
    ended.seq := ended.seq + 1;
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
        emit(l, U_GAP, it.pos, false);
      case I_EMPTY:
        emit(l, U_EMPTY, 0, false);
      else
        error "idle lane got an item other than a message start, a gap or an empty unit";
      end;

    case L_FIRST, L_CONT:
      switch it.kind
      case I_FRAME_END:
        if it.fin then
          emit(l, U_MSG, lane[l].msg, false);
          lane[l].st := L_IDLE;
          undefine lane[l].msg;
        else
          lane[l].st := L_OPEN;
        end;
      case I_FRAME_DROP:
        -- roll back to the checkpoint taken at the frame start
        if lane[l].st = L_FIRST then
          lane[l].st := L_STARTED;
        else
          lane[l].st := L_OPEN;
        end;
      else
        error "lane in a frame got an item other than its end or drop";
      end;

    case L_STARTED:
      switch it.kind
      case I_MSG_START:
        lane[l].st := L_FIRST;
        lane[l].msg := it.msg;
      case I_ABANDON:
        -- nothing committed, so the unit stands at E, which a corrupted copy may not match
        if it.empty then
          emit(l, U_EMPTY, 0, false);
        else
          emit(l, U_ABANDONED, it.pos, it.here);
        end;
        lane[l].st := L_IDLE;
        undefine lane[l].msg;
      else
        error "lane with a dropped start got an item other than a new start or abandon";
      end;

    case L_OPEN:
      switch it.kind
      case I_FRAME_START:
        lane[l].st := L_CONT;
      case I_ABANDON:
        assert !it.empty "an empty unit carries a committed frame";
        emit(l, U_ABANDONED, lane[l].msg, it.here);
        lane[l].st := L_IDLE;
        undefine lane[l].msg;
      else
        error "lane with an open message got an item other than a continuation or abandon";
      end;
    end;
  end;
end;

-- MERGE
-- Lanes are visited in the arbiter's round-robin order, except that the merge stays on a
-- lane after an abandon with the cause AB_GAP_HERE to take the gap marker behind it. Empty
-- units are retired with no effect, and every other unit must come in message order.

rule "merge takes a unit"
  lane[mcur].nout > 0
==>
var u : unit_t; key : key_t;
begin
  u := lane[mcur].outq[0];
  for i : 0..UQ-1 do
    if i < UQ - 1 then lane[mcur].outq[i] := lane[mcur].outq[i+1]; end;
  end;
  undefine lane[mcur].outq[UQ-1];
  lane[mcur].nout := lane[mcur].nout - 1;
  if !u.stay then mcur := lane_plus(mcur, 1); end;

  if u.kind != U_EMPTY then
    if u.kind = U_GAP then key := 2 * u.pos + 1; else key := 2 * u.pos; end;
    assert key > last_key "unit out of message order";
    last_key := key;
  end;

  switch u.kind
  case U_MSG:
    assert is_message(u.pos) "message unit for a frame that ends no message";
    assert !applied[u.pos] "message applied twice";
    applied[u.pos] := true;
    if is_snapshot(u.pos) & stale then
      assert 2 * u.pos > stale_at "snapshot clears a stale mark set after it";
      stale := false;
      stale_at := -1;
    end;
  case U_ABANDONED, U_GAP:
    stale := true;
    stale_at := key;
  case U_EMPTY:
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

invariant "an ended frame is never passed by E"
  ended.n = 0 | (e_known & !e_prov & e <= ended.seq & ended.seq <= e + 1);

liveness "every run can finish"
  finished();
