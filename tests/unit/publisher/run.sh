#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/publisher/sim}
rtl=${2:-$root/rtl}
shift $(( $# > 2 ? 2 : $# ))
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module publisher_tb --Mdir "$out/obj" -o publisher_tb \
  -I"$rtl" "$rtl/fh_pkg.sv" "$rtl/publisher_stale_map.sv" "$rtl/publisher_record_store.sv" \
  "$rtl/publisher_pending_fifo.sv" "$rtl/publisher_frame_word.sv" "$rtl/publisher.sv" \
  "$root/tests/unit/publisher/publisher_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 900 "$out/obj/publisher_tb" +verilator+seed+7 "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^FAIL|^  |passed, .* failed" "$out/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  [ -z "$summary" ] && { tail -n 20 "$out/run.log"; echo "0 passed, 1 failed"; }
  exit 1
fi
