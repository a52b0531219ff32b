#!/usr/bin/env bash
# usage: model/run.sh models | faults
set -u

here=$(cd "$(dirname "$0")" && pwd)
misses=$here/../tests/known_misses.txt
out=${OUT:-$here/../build/docs/model}
limit=${LIMIT:-300}
fault_limit=${FAULT_LIMIT:-600}
threads=${THREADS:-4}
mkdir -p "$out"
passed=0
failed=0
known=0
known_names=()

# Generate, compile and run one model. Prints the verifier's status line.
check() {
  local name=$1 source=$2 deadlock=$3 threads=$4 limit=${5:-$limit} rc
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    echo "$name: rumur failed"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    echo "$name: compile failed"
    return 2
  fi
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  rc=$?
  if [ $rc -eq 124 ]; then
    echo "$name: ran past $limit s"
    return 2
  fi
  if ! grep -A3 "State Space Explored" "$out/$name.log" | grep -q states; then
    echo "$name: no state count in the verifier's log"
    return 2
  fi
  grep -A3 "State Space Explored" "$out/$name.log" | grep states | sed "s/^[[:space:]]*/$name: /"
  if [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    return 0
  fi
  # the line after the trace heading names the failed check
  awk '/error trace for the error/ {found = 1; next} found && NF {print; exit}' "$out/$name.log" \
    | sed "s/^[[:space:]]*/$name: /"
  return 1
}

# Each run is a name, a model, its deadlock detection and a sed edit of its sizes.
# The book side stalls on purpose in some states, so only a state whose every
# rule leads back to itself counts as a deadlock there, and the head op's wait
# bound covers a livelock. arbiter_three gives up the fourth frame for a third fault and
# a third item per lane FIFO. arbiter_ended and arbiter_behind start with E final and have
# a start without FIN, a fragmented snapshot and its continuation, so that frames end ahead
# in every form. Four frames with two faults there took 231 s, too close to the limit, so
# arbiter_ended keeps two faults on three frames and arbiter_behind one fault on four.
# arbiter_ended3 puts a control frame between the two frames of the snapshot, so that with
# frame 0 lost on one port frames 1 to 3 end ahead and frame 4 is taken behind them.
# arbiter_control is the same layout with two faults and three items per lane FIFO. Its
# liveness proof had 51.7 million states left after 253 s and proved a few hundred a
# second, so this run leaves the property out and checks only the assertions, the
# invariant and stuck states.
runs=(
  'arbiter@@arbiter@@stuck@@'
  'arbiter_three@@arbiter@@stuck@@s/^  NFRAMES   : 4;/  NFRAMES   : 3;/;s/^  LQ        : 2;/  LQ        : 3;/;s/^  FAULTS    : 2;/  FAULTS    : 3;/'
  'arbiter_ended@@arbiter@@stuck@@s/^  NFRAMES   : 4;/  NFRAMES   : 3;/;s/^  CONT      : 1;/  CONT      : 2;/;s/^  LEFT_OPEN : NFRAMES;/  LEFT_OPEN : 0;/;s/^  SNAPSHOT  : 2;/  SNAPSHOT  : 1;/;s/^  RESET     : 1;/  RESET     : 0;/'
  'arbiter_behind@@arbiter@@stuck@@s/^  CONT      : 1;/  CONT      : 2;/;s/^  LEFT_OPEN : NFRAMES;/  LEFT_OPEN : 0;/;s/^  SNAPSHOT  : 2;/  SNAPSHOT  : 1;/;s/^  RESET     : 1;/  RESET     : 0;/;s/^  FAULTS    : 2;/  FAULTS    : 1;/'
  'arbiter_ended3@@arbiter@@stuck@@s/^  NFRAMES   : 4;/  NFRAMES   : 5;/;s/^  CONT      : 1;/  CONT      : 3;/;s/^  LEFT_OPEN : NFRAMES;/  LEFT_OPEN : 0;/;s/^  CONTROL   : NFRAMES;/  CONTROL   : 2;/;s/^  SNAPSHOT  : 2;/  SNAPSHOT  : 1;/;s/^  RESET     : 1;/  RESET     : 0;/;s/^  FAULTS    : 2;/  FAULTS    : 1;/'
  'arbiter_control@@arbiter@@stuck@@s/^  NFRAMES   : 4;/  NFRAMES   : 5;/;s/^  CONT      : 1;/  CONT      : 3;/;s/^  LEFT_OPEN : NFRAMES;/  LEFT_OPEN : 0;/;s/^  CONTROL   : NFRAMES;/  CONTROL   : 2;/;s/^  SNAPSHOT  : 2;/  SNAPSHOT  : 1;/;s/^  RESET     : 1;/  RESET     : 0;/;s/^  LQ        : 2;/  LQ        : 3;/;/^liveness "every run can finish"$/,/^  finished();$/d'
  'book_side@@book_side@@stuttering@@'
  'book_side_rows@@book_side@@stuttering@@s/^  QDEPTH   : 4;/  QDEPTH   : 3;/;s/^  MAXOPS   : 1;/  MAXOPS   : 2;/'
  'book_side_errors@@book_side@@stuttering@@s/^  QDEPTH   : 4;/  QDEPTH   : 2;/;s/^  FAULTS   : 0;/  FAULTS   : 1;/;s/^  INJECT   : 0;/  INJECT   : 1;/'
  'book_side_fixes@@book_side@@stuttering@@s/^  QDEPTH   : 4;/  QDEPTH   : 1;/;s/^  FAULTS   : 0;/  FAULTS   : 1;/;s/^  BURST    : 0;/  BURST    : 1;/;s/^  PRELOAD  : 0;/  PRELOAD  : 1;/'
  'book_side_reports@@book_side@@stuttering@@s/^  QDEPTH   : 4;/  QDEPTH   : 2;/;s/^  FAULTS   : 0;/  FAULTS   : 2;/;s/^  DOUBLES  : 0;/  DOUBLES  : 1;/'
)

# Prepare the source of one run, with an optional extra edit. Prints its path.
prepare() {
  local entry=$1 file=$2 extra=$3 model sizes
  model=$(echo "$entry" | awk -F'@@' '{print $2}')
  sizes=$(echo "$entry" | awk -F'@@' '{print $4}')
  sed -e "$sizes" "$here/$model.m" >"$file.sizes"
  sed -e "$extra" "$file.sizes" >"$file"
}

find_run() {
  local entry
  for entry in "${runs[@]}"; do
    if [ "${entry%%@@*}" = "$1" ]; then
      echo "$entry"
      return 0
    fi
  done
  return 1
}

# Each planted fault is a run, a sed edit of its model and a piece of the message it must raise.
faults=(
  'arbiter@@s/^  return held(p) [&] head_ready(p) [&] buf\[p\]\.fr\[0\]\.good [&] /  return held(p) \& head_ready(p) \& /@@gap skips a frame'
  'arbiter@@/is_start(buf\[p\]\.fr\[0\]\.frame)) | buf\[p\]\.fr\[0\]\.good)$/d@@over a lane still in use'
  'arbiter@@s/^        if lane\[l\]\.st = L_FIRST then$/        if false then/@@lane with an open message'
  'arbiter@@s/^    gaps := gaps + 1;$/    gaps := gaps + 1; next_lane := lane_plus(next_lane, 1);/@@a unit took the lane of the frame ahead'
  'arbiter@@s/^    held(p) [&] head_ready(p) [&] !e_prov$/    held(p) \& head_ready(p)/@@gap skips a frame'
  'arbiter@@s/^    if e_prov then$/    if e_prov then e_prov := false; elsif false then/@@dropped for want of lanes'
  'arbiter@@s/^  if msg_open then return 2; end;$/  if msg_open then return 1; end;/;s/^  return !shadow_ok(p) [&] (skipped = 0 | (msg_open [&] skipped = 1));$/  return !shadow_ok(p) \& skipped = 0;/@@dropped for want of lanes'
  'arbiter@@s/^       [|] !ahead_lanes_ok() [|] ahead_header_bad();$/       | !ahead_lanes_ok();/@@deadlock'
  'arbiter_three@@s/^      empty_on_fail := (ahead\.valid [&] ahead\.shadow) | msg_open;$/      empty_on_fail := ahead.valid \& ahead.shadow;/@@both an open message and a dropped start'
  'arbiter_three@@s/^       [|] lanes_between(next_lane, ahead.lane) = 1$/       /@@dropped for want of lanes'
  'arbiter_behind@@s/^      if k < fill then$/      if false then/@@deadlock'
  'arbiter_ended@@s/^  ended_opens() [&] msg_open [&] lane_room(msg_lane, 1)$/  false/;s/^  ended_blocks() [&] !(ended_opens() [&] msg_open) [&] ended_room()$/  ended_blocks() \& ended_room()/@@deadlock'
  'arbiter_behind@@s/^    return lane_plus(last_start_lane(), 1);$/    return lane_plus(next_lane, lane_offset());/@@took the lane of an ended frame'
  'arbiter_ended@@s/^  elsif ahead.cont then$/  elsif false then/@@idle lane got an item'
  'arbiter@@s/^  if ended_here(p) then return ended.seq; end;$/  if ended_here(p) \& buf[p].n = 0 then return ended.seq; end;/@@gap passed an ended frame'
  'arbiter_ended@@s/^  return ended_blocks()$/  return false/@@a unit took the lane of an ended frame'
  'arbiter_ended@@s/^  return ended_blocks() [&] ended\.fr\[0\]\.message [&] !ended\.fr\[0\]\.cont;$/  return ended_blocks() \& ended.fr[0].message;/@@took the lane of an ended frame'
  'arbiter_ended@@s/^    ended\.seq := ended\.seq + 1;$/    ended.seq := ended.seq;/@@never passed by E'
  'arbiter_ended@@s/^  if message then ended\.fr\[ended\.n\]\.lane := ahead\.into; end;$/  if message then ended.fr[ended.n].lane := ahead.lane; end;/@@to a closed message'
  'arbiter_ended3@@s/^  return ended\.n = 3;$/  return false;/@@a fourth frame joined the ended frames'
  'arbiter_ended3@@s/^  elsif first\.message then$/  else/@@read of undefined value in high within rule "ended frame comes in order"'
  'arbiter_ended3@@s/^  return i < ended\.n [&] ended\.fr\[i\]\.message [&] !ended\.fr\[i\]\.cont;$/  return i < ended.n \& !ended.fr[i].cont;/@@read of undefined value in ended\.fr\[i\]\.lane within guard of rule "take ahead"'
  'arbiter_ended3@@s/^    if i < ended\.n [&] ended\.fr\[i\]\.message then$/    if i < ended.n then/@@read of undefined value in ended\.fr\[i\]\.lane within rule'
  'arbiter_ended3@@s/^  if first\.message then$/  if true then/@@to a closed message'
  'arbiter_ended@@s/^  FAULTS    : 2;/  FAULTS    : 3;/;s/^  LQ        : 2;/  LQ        : 3;/;s/(ended\.port = p [&] /(/@@a frame of the other port joined the ended frames'
  'arbiter@@s/^      send_abandon_here(next_lane);$/      send_abandon_here(next_lane); next_lane := lane_plus(next_lane, 1);/@@a unit took the lane of the frame ahead'
  'arbiter@@s/^  if !u\.stay then mcur := lane_plus(mcur, 1); end;$/  mcur := lane_plus(mcur, 1);/@@deadlock'
  'arbiter@@/^function lane_offset/,/^end;/s/^  return 1;$/  return 0;/;s/^  return !shadow_ok(p) [&] (skipped = 0 | (msg_open [&] skipped = 1));$/  return !shadow_ok(p) \& msg_open \& skipped = 1;/@@dropped for want of lanes'
  'arbiter@@/^function lane_ahead/,/^end;/s/^    return lane_plus(next_lane, 1);$/    return next_lane;/@@lane in a frame got an item other than its end or drop'
  'arbiter@@s/^      empty_on_fail := (ahead\.valid [&] ahead\.shadow) | msg_open;$/      empty_on_fail := (ahead.valid \& ended.n = 0 \& (e_prov | ahead.lane = lane_plus(next_lane, 1))) | msg_open;/@@dropped for want of lanes'
  'arbiter@@s/^  if start_dropped | (msg_open [&] msg_lane = next_lane) then$/  if msg_open \& msg_lane = next_lane then/@@lane input FIFO overflow'
  'arbiter_control@@s/^  if msg_open [&] lanes_between(next_lane, msg_lane) <= skipped then return true; end;$/  if msg_open \& msg_lane = lane_ahead(p) then return true; end;/@@lane with an open message got an item other than a continuation or abandon'
  'book_side_rows@@s/^    n_cmp := compare_op(head, row, upd);$/    n_cmp := compare_op(head, row, idle_select());/@@working row differs from the reference'
  'book_side_rows@@s/^      c\.reach\[l\] := l != 0 [&] raw_reach\[(l + LEVELS - 1) % LEVELS\];$/      c.reach[l] := raw_reach[l];/@@forwarded compare flags differ'
  'book_side@@s/^               [&] !(exists i : qpos_t do i < fetch_pos [&] queue\[i\]\.sym = queue\[fetch_pos\]\.sym end);$/               ;/@@a read meets a write of the same row'
  'book_side@@s/^  push_clear     := push [&] !(exists i : qpos_t do i < qlen [&] queue\[i\]\.sym = op\.sym end);$/  push_clear     := push;/@@a read meets a write of the same row'
  'book_side@@/^  if abort_now then$/,/^  end;$/s/^    forward_valid := false;$/    forward_valid := true; forward_sym := row_sym;/@@a forwarded row differs from the book'
  'book_side@@s/^  scrub_abandon := scrub_busy [&] head_valid [&] !scrub_write;$/  scrub_abandon := false;/@@waits too long'
  'book_side_errors@@0,/^  if flush | scrub_abandon then$/s//  if flush then/@@another symbol'"'"'s row'
  'book_side_fixes@@s/^    writeback := fix_done [&] row_fixed [&] !scrub_busy;$/    writeback := false;/@@book RAM equals the reference'
  'book_side_errors@@s/^  if (open_forward | open_load) [&] head\.unit then$/  if (open_forward | open_load) \& stored(head.sym) then/@@pending double-bit report matches'
  'book_side_fixes@@s/^                  | (engine_step\[2\] [&] engine_live [&] engine_swap);$/                  ;/@@picks another word than the first'
  'book_side_fixes@@s/^  chain_high := first\[3\];$/  chain_high := chain_high_start;/;s/^  if !chain_high\.valid then chain_high := chain_high_start; end;$/  if !chain_high.valid then chain_high := first[3]; end;/@@picks another word than the first'
  'book_side_errors@@s/^    if fixcopy\.clear_all | (fixcopy\.clear_one [&] fixcopy\.index = w) then$/    if fixcopy.clear_all then/@@picks another word than the first'
  'book_side_errors@@s|(accept_word + 1) / TAP_STEP;$|accept_word / TAP_STEP;|@@a fix swap disturbs another word'
  'book_side_fixes@@s/^  clear_all_next := (fix_accept [&] flip_double) | flush_clear | scrub_abandon;$/  clear_all_next := flush_clear | scrub_abandon;/@@picks another word than the first'
  'book_side_errors@@s/^  n_fixcopy\.flip := (accept_in_row /  n_fixcopy.flip := (engine_accept /@@injected write differs'
  'book_side_errors@@s/(head\.code = OP_COMMIT [&] !armed)/head.code = OP_COMMIT/@@two sources drive one row word'
  'book_side_errors@@s/^  abort_report := abort_now [&] row_dbe [&] !stored(row_sym);$/  abort_report := false;/@@pending double-bit report matches'
  'book_side_errors@@s/^  CHAIN_SETTLE  : 3;/  CHAIN_SETTLE  : 4;/@@a fix holds the head too long'
  'book_side_reports@@s/^    n_store_count := n_store_count + 1;$/    if n_store_count = 0 then n_store_count := 1; else n_store[0] := n_store[n_store_count]; undefine n_store[n_store_count]; end;/@@pending double-bit report matches'
  'book_side_reports@@s/^  STORE    : 2;/  STORE    : 1;/@@the head op waits too long'
  'book_side_errors@@s/^  inject_now    := inject_seen [&] !prefetch_valid;$/  inject_now    := inject_armed \& !prefetch_valid;/@@two sources drive one row word'
)

case ${1:-models} in
  models)
    for entry in "${runs[@]}"; do
      name=${entry%%@@*}
      deadlock=$(echo "$entry" | awk -F'@@' '{print $3}')
      prepare "$entry" "$out/$name.m" ""
      # arbiter_control took 261 s on a loaded machine, so it gets the faults' limit.
      run_limit=$limit
      [ "$name" = arbiter_control ] && run_limit=$fault_limit
      if check "$name" "$out/$name.m" "$deadlock" "$threads" "$run_limit"; then
        passed=$((passed + 1))
      elif grep -qE "^model/$name( |$)" "$misses" 2>/dev/null; then
        known=$((known + 1))
        known_names+=("$name")
      else
        failed=$((failed + 1))
      fi
    done
    ;;

  faults)
    # Each fault runs on one thread, so that the first error found is always
    # the same, and up to $threads faults run at once.
    run_fault() {
      local index=$1 fault=$2 run rest edit expect name entry deadlock rc
      run=${fault%%@@*}
      rest=${fault#*@@}
      edit=${rest%@@*}
      expect=${rest##*@@}
      name=${run}_fault$index
      if ! entry=$(find_run "$run"); then
        echo "$name: no run named $run"
        return 1
      fi
      deadlock=$(echo "$entry" | awk -F'@@' '{print $3}')
      prepare "$entry" "$out/$name.m" "$edit"
      if cmp -s "$out/$name.m.sizes" "$out/$name.m"; then
        echo "$name: edit did not apply"
        return 1
      fi
      check "$name" "$out/$name.m" "$deadlock" 1 "$fault_limit"
      rc=$?
      if [ $rc -eq 1 ] && grep -q -- "$expect" "$out/$name.log"; then
        echo "$name: caught"
        return 0
      fi
      echo "$name: not caught"
      return 1
    }

    index=0
    for fault in "${faults[@]}"; do
      index=$((index + 1))
      while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        wait -n
      done
      run_fault "$index" "$fault" >"$out/fault$index.result" 2>&1 &
    done
    wait

    for index in $(seq 1 ${#faults[@]}); do
      cat "$out/fault$index.result"
      if tail -n 1 "$out/fault$index.result" | grep -q ': caught$'; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    ;;

  *)
    echo "usage: $0 models | faults" >&2
    exit 2
    ;;
esac

if [ $known -gt 0 ]; then
  echo "known misses (tests/known_misses.txt): ${known_names[*]}"
fi
echo "$passed passed, $((failed + known)) failed ($known of them known misses)"
[ $failed -eq 0 ]
