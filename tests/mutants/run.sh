#!/usr/bin/env bash
# usage: tests/mutants/run.sh BUILD_DIR [NETLIST_JSON]
set -uo pipefail
if [ $# -lt 1 ]; then
  echo "usage: tests/mutants/run.sh BUILD_DIR [NETLIST_JSON]"
  echo "0 passed, 1 failed"
  exit 1
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1" && build=$(cd "$1" && pwd)
netlist=${2:-$root/build/synth/fh_top.json}
limit=${CHECK_TIMEOUT:-300}
table=${MUTANT_TABLE:-}
draw=(python3 "$root/tests/mutants/draw.py")
[ -n "$table" ] && draw+=(--table "$table")
started=$SECONDS
passed=0
failed=0

stage() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$root/constraints" "$1/"
}

check_command() {
  local check=$1 dir=$2
  case $check in
    unit:arbiter)   command=(env ARBITER_RTL="$dir/rtl" "$root/tests/unit/arbiter/run.sh" "$dir/out") ;;
    unit:publisher) command=("$root/tests/unit/publisher/run.sh" "$dir/out" "$dir/rtl") ;;
    unit:feed)      command=(env RTL_DIR="$dir/rtl" "$root/tests/unit/feed/run.sh" "$dir/out") ;;
    unit:feed/*)    command=(env RTL_DIR="$dir/rtl" "$root/tests/unit/feed/run.sh" "$dir/out" "${check#unit:feed/}") ;;
    unit:lane)      command=(python3 "$root/tests/unit/lane/run.py" "$dir/out" --rtl "$dir/rtl") ;;
    unit:merge)
      # The merge testbench always builds under its own root, so it runs from a copy placed beside the RTL.
      mkdir -p "$dir/tests/unit"
      cp -r "$root/tests/unit/merge" "$dir/tests/unit/"
      command=("$dir/tests/unit/merge/run.sh") ;;
    pins)           command=(python3 "$root/flow/check_pins.py" "$dir/constraints/fh_top.lpf" "$netlist" fh_top) ;;
    *)              return 1 ;;
  esac
}

# Runs one check on a staged copy and leaves its closing line in $closing.
run_check() {
  local check=$1 dir=$2
  closing=""
  if ! check_command "$check" "$dir"; then
    closing="unknown check"
    return 125
  fi
  timeout "$limit" "${command[@]}" > "$dir/check.log" 2>&1
  local status=$?
  closing=$(grep -oE '[0-9]+ passed, [0-9]+ failed' "$dir/check.log" | tail -n 1)
  return $status
}

# LIVE ROWS
if ! rows=$("${draw[@]}" live); then
  echo "mutants: table not readable"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ -z "$rows" ]; then
  echo "mutants: no live row in the table"
  echo "0 passed, 1 failed"
  exit 1
fi
if grep -q "	pins$" <<<"$rows" && [ ! -f "$netlist" ]; then
  echo "mutants: netlist $netlist missing, the pins rows cannot run"
fi

# CLEAN RUNS
# Every check must pass on the unchanged design, or a failure on a mutant proves nothing.
declare -A clean
for check in $(cut -f3 <<<"$rows" | sort -u); do
  dir=$build/clean/${check//[:\/]/_}
  stage "$dir"
  run_check "$check" "$dir"
  status=$?
  if [ $status -eq 0 ] && [[ $closing =~ \ 0\ failed$ ]]; then
    clean[$check]=pass
    echo "clean $check: passes ($closing)"
  else
    clean[$check]=fail
    echo "clean $check: FAILS on the unchanged design (exit $status, ${closing:-no closing line}), see $dir/check.log"
  fi
done

# MUTANTS
while IFS=$'\t' read -r id file check; do
  dir=$build/$id
  stage "$dir"
  label="$id $file $check"
  if [ "${clean[$check]}" != pass ]; then
    echo "$label: FAIL, the check does not pass on the unchanged design"
    failed=$((failed + 1))
    continue
  fi
  if ! message=$("${draw[@]}" plant "$id" "$dir"); then
    echo "$label: FAIL, $message"
    failed=$((failed + 1))
    continue
  fi
  begun=$SECONDS
  run_check "$check" "$dir"
  status=$?
  took=$((SECONDS - begun))
  if [ $status -eq 0 ]; then
    echo "$label: FAIL, survived (${closing:-no closing line}) in $took s"
    failed=$((failed + 1))
  elif [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "$label: FAIL, check timed out after $limit s"
    failed=$((failed + 1))
  elif [[ $closing =~ \ [1-9][0-9]*\ failed$ ]]; then
    echo "$label: caught ($closing) in $took s"
    passed=$((passed + 1))
  else
    echo "$label: FAIL, check ended with exit $status and no failing closing line, see $dir/check.log"
    failed=$((failed + 1))
  fi
done <<<"$rows"

echo "mutants: $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
