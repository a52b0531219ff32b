#!/usr/bin/env bash
# usage: tests/unit/run_all.sh BUILD_DIR
set -uo pipefail
build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
passed=0; failed=0; failed_names=(); known=0; known_names=()
for script in "$root"/tests/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  mkdir -p "$build/$unit"
  if timeout 900 "$script" "$build/$unit" > "$build/$unit/run.log" 2>&1; then
    passed=$((passed + 1))
  elif grep -qE "^unit/$unit( |$)" "$root/tests/known_misses.txt" 2>/dev/null; then
    known=$((known + 1)); known_names+=("$unit")
  else
    failed=$((failed + 1)); failed_names+=("$unit")
  fi
  echo "$unit: $(grep -E '[0-9]+ passed, [0-9]+ failed' "$build/$unit/run.log" | tail -n 1 || echo 'no closing line')"
done
if (( passed + failed == 0 )); then
  echo "unit: no unit testbench found" >&2
  exit 1
fi
(( known )) && echo "known misses (tests/known_misses.txt): ${known_names[*]}"
(( failed )) && echo "failed units: ${failed_names[*]}"
echo "unit testbenches: $passed passed, $((failed + known)) failed ($known of them known misses)"
(( failed == 0 ))
