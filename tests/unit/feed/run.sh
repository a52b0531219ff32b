#!/usr/bin/env bash
# usage: tests/unit/feed/run.sh [BUILD_DIR [TESTBENCH]]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/feed/unit}
mkdir -p "$out" && out=$(cd "$out" && pwd)
only=${2:-}

# RTL_DIR points the testbenches at a copy of the RTL, for example one with a planted fault.
rtl=${RTL_DIR:-rtl}

rx_files="$rtl/fh_pkg.sv $rtl/sync_bit.sv $rtl/reset_sync.sv $rtl/gray_fifo.sv $rtl/rgmii_rx.sv
  $rtl/eth_rx_mac.sv $rtl/feed_filter.sv $rtl/port_buffer.sv $rtl/feed_port.sv sim/ecp5_io_models.sv"
tx_files="$rtl/fh_pkg.sv $rtl/sync_bit.sv $rtl/reset_sync.sv $rtl/gray_fifo.sv $rtl/frame_fifo.sv
  $rtl/eth_tx_mac.sv $rtl/rgmii_tx.sv $rtl/tx_regs.sv sim/ecp5_io_models.sv"
fifo_files="$rtl/fh_pkg.sv $rtl/sync_bit.sv $rtl/reset_sync.sv $rtl/gray_fifo.sv"

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

build() {
  local tb=$1 files=$2
  (cd "$root" && timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     -I"$rtl" --top-module "$tb" -Mdir "$out/$tb" -o "$tb" $files "tests/unit/feed/$tb.sv") \
     >"$out/$tb.build.log" 2>&1
}

run() {
  local tb=$1 name=$2
  shift 2
  local log=$out/$name.log
  timeout 900 "$out/$tb/$tb" "$@" >"$log" 2>&1
  local status=$?
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  grep -E '^FAIL' "$log"
  echo "  $name: ${closing:-no closing line}"
  if [ "$status" -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed' <<<"$closing"; then
    record 0 "$name"
  else
    record 1 "$name"
  fi
}

if [ -z "$only" ] || [ "$only" = tb_gray_fifo ]; then
  if build tb_gray_fifo "$fifo_files"; then
    run tb_gray_fifo gray_fifo_fast_write
    run tb_gray_fifo gray_fifo_fast_read +write_period=13333 +read_period=8000
  else
    record 1 "build tb_gray_fifo (see $out/tb_gray_fifo.build.log)"
  fi
fi

if [ -z "$only" ] || [ "$only" = tb_feed_port ]; then
  if build tb_feed_port "$rx_files"; then
    run tb_feed_port feed_port_nominal
    run tb_feed_port feed_port_rx_200ppm_fast +rx_period=7998.4
    run tb_feed_port feed_port_rx_200ppm_slow +rx_period=8001.6
  else
    record 1 "build tb_feed_port (see $out/tb_feed_port.build.log)"
  fi
fi

if [ -z "$only" ] || [ "$only" = tb_tx_path ]; then
  if build tb_tx_path "$tx_files"; then
    run tb_tx_path tx_path_nominal
    run tb_tx_path tx_path_slow_core +core_period=14000
  else
    record 1 "build tb_tx_path (see $out/tb_tx_path.build.log)"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
