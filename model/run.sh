#!/usr/bin/env bash
# usage: model/run.sh models | faults
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${OUT:-$here/../build/docs/model}
limit=${LIMIT:-300}
mkdir -p "$out"
passed=0
failed=0

# Generate, compile and run one model. Prints the verifier's status line.
check() {
  local name=$1 source=$2 rc
  if ! rumur --threads 2 --deadlock-detection stuck --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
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
  grep -A3 "State Space Explored" "$out/$name.log" | grep states | sed "s/^[[:space:]]*/$name: /"
  if [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    return 0
  fi
  grep -m1 -E "Assertion failed|Invariant .* failed|failed liveness|deadlock|error" "$out/$name.log" | sed "s/^[[:space:]]*/$name: /"
  return 1
}

# Each planted fault is a model, a sed edit of it and a piece of the message it must raise.
faults=(
  'arbiter@@s/return head_ready(p) [&] buf\[p\]\.fr\[0\]\.good [&]/return head_ready(p) \&/@@gap skips a frame'
  'arbiter@@/is_start(buf\[p\]\.fr\[0\]\.frame)) | buf\[p\]\.fr\[0\]\.good)$/d@@while one feed delivered everything'
  'arbiter@@s/^        if lane\[l\]\.st = L_FIRST then$/        if false then/@@lane with an open message'
  'arbiter@@s/^    gaps := gaps + 1;$/    gaps := gaps + 1; cur := next_lane(cur);/@@deadlock'
  'book_side@@s/^       [&] (!commit_in_flight(s) | last_sym = s);$/;/@@forward register'
  'book_side@@s/!row_open [&] !rd1\.valid [&] !write_in_flight(s) [&]/!row_open \& !rd1.valid \&/@@reference'
  'book_side@@s/n_rd1\.fwd   := commit_in_flight(open_sym);/n_rd1.fwd   := false;/@@reference'
  'book_side@@s/msg_ops < MAXOPS [&] !s1\.valid [&]/msg_ops < MAXOPS \&/@@reference'
  'book_side@@s/if st\.equal\[i\] | st\.better\[i\] then/if st.equal[i] then/@@slice logic differs'
  'book_side@@s/^      -- the working row is simply left for the next OPEN to overwrite$/      n_w0.valid := true; n_w0.kind := K_SCRUB; n_w0.sym := s2.sym; n_w0.data := wr; ref_w0 := wr;/@@book RAM equals the reference'
)

case ${1:-models} in
  models)
    for name in arbiter book_side; do
      if check "$name" "$here/$name.m"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
    ;;

  faults)
    index=0
    for fault in "${faults[@]}"; do
      index=$((index + 1))
      model=${fault%%@@*}
      rest=${fault#*@@}
      edit=${rest%@@*}
      expect=${rest##*@@}
      name=${model}_fault$index
      sed -e "$edit" "$here/$model.m" >"$out/$name.m"
      if cmp -s "$here/$model.m" "$out/$name.m"; then
        echo "$name: edit did not apply"
        failed=$((failed + 1))
        continue
      fi
      check "$name" "$out/$name.m"
      rc=$?
      if [ $rc -eq 1 ] && grep -q -- "$expect" "$out/$name.log"; then
        echo "$name: caught"
        passed=$((passed + 1))
      else
        echo "$name: not caught"
        failed=$((failed + 1))
      fi
    done
    ;;

  *)
    echo "usage: $0 models | faults" >&2
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
