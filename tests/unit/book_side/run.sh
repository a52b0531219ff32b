#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/book_side
out=${1:-$root/build/booktb}
mode=${2:-check}
seeds=${SEEDS:-1 2}
mkdir -p "$out"

# RTL_DIR points the test at another copy of the book side.
rtl_dir=${RTL_DIR:-$root/rtl}

passed=0
failed=0

# BUILD
build() {
  local side=$1
  verilator --binary --timing -O2 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -GSIDE="$side" --top-module book_side_tb -Mdir "$out/side$side" -o book_side_tb \
    -I"$root/rtl" "$root/rtl/fh_pkg.sv" "$rtl_dir/secded72.sv" "$rtl_dir/book_slice.sv" "$rtl_dir/book_side.sv" \
    "$here/book_side_tb.sv" > "$out/build_side$side.log" 2>&1
}

# Returns 2 when the run leaves no closing line.
run() {
  local side=$1 seed=$2 log=$3
  shift 3
  timeout 300 "$out/side$side/book_side_tb" +seed="$seed" "$@" > "$log" 2>&1
  local status=$?
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$closing" ]; then
    echo "side $side seed $seed: no closing line (exit $status), see $log"
    tail -n 5 "$log"
    return 2
  fi
  echo "side $side seed $seed: $closing"
  [ "${closing#* passed, }" = "0 failed" ] && [ "$status" -eq 0 ]
}

sides="0 1"
[ "$mode" = "perturb" ] && sides=0
for side in $sides; do
  if ! build "$side"; then
    tail -n 30 "$out/build_side$side.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if [ "$mode" = "perturb" ]; then
  # Each switch spoils one expected value, and the named check must then fail.
  cases="result:result flags:result mon:mon_data code:mon_code matrix:code_matrix abort:abort
         floor:result forward:forward dr1:dr1 delete_absent:counters ecc_single:ecc ecc_double:ecc
         rate:rate reset:reset reset_ready:reset scrub:scrub inject:register register_window:register
         coverage:coverage fix_latency:fix fix_writeback:fix multi:counters abort_report:double
         inject_exact:inject_word scrub_count:scrub_fix arm_lead:inject_arm reports:reports
         rate_limit:rate_limit fix_behind:fix_behind"
  for entry in $cases; do
    switch=${entry%%:*}
    kind=${entry#*:}
    log=$out/perturb_$switch.log
    run 0 1 "$log" +perturb="$switch" > /dev/null
    line=$(grep -E "^check $kind: [0-9]+ passed, [0-9]+ failed$" "$log")
    if [ -n "$line" ] && [ "${line##*, }" != "0 failed" ]; then
      passed=$((passed + 1))
      echo "perturb $switch: caught by $kind (${line#check })"
      grep -m 1 "^FAIL $kind" "$log"
    else
      failed=$((failed + 1))
      echo "perturb $switch: NOT caught by $kind, see $log"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# RUN
for side in 0 1; do
  for seed in $seeds; do
    log=$out/side${side}_seed$seed.log
    run "$side" "$seed" "$log"
    status=$?
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [ -n "$closing" ]; then
      passed=$((passed + ${closing%% passed*}))
      count=${closing#* passed, }
      failed=$((failed + ${count%% failed}))
    fi
    [ "$status" -eq 2 ] && failed=$((failed + 1))
    [ "$status" -eq 1 ] && [ "${closing#* passed, }" = "0 failed" ] && failed=$((failed + 1))
    grep -E '^(FAIL|rate:|scrub:|reset|coverage:|code:|fix:|multi:|inject:|reports:)' "$log" | sed "s/^/  /"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
