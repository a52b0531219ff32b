#!/usr/bin/env bash
# usage: tests/unit/arbiter/run.sh [BUILD_DIR]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${ARBITER_RTL:-$root/rtl}
out=${1:-$root/build/arbiter/sim}
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module arbiter_tb --Mdir "$out/obj" -o arbiter_tb \
  -I"$rtl" "$rtl/fh_pkg.sv" "$rtl/arbiter_port.sv" "$rtl/deframer.sv" \
  "$rtl/snapshot_requester.sv" "$rtl/arbiter.sv" \
  "$root/tests/unit/arbiter/arbiter_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 "$out/obj/arbiter_tb" > "$out/sim.log" 2>&1
status=$?
grep -E "^FAIL|^rate:|passed, .* failed" "$out/sim.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  [ -z "$summary" ] && { tail -n 20 "$out/sim.log"; echo "0 passed, 1 failed"; }
  exit 1
fi
