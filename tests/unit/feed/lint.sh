#!/usr/bin/env bash
# usage: tests/unit/feed/lint.sh
set -u
cd "$(dirname "$0")/../../.."

command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for top in sync_bit reset_sync gray_fifo rgmii_rx rgmii_tx eth_rx_mac feed_filter port_buffer \
           feed_port frame_fifo eth_tx_mac tx_regs; do
  log=$(verilator --lint-only -Wall -Irtl -Isim --top-module "$top" rtl/fh_pkg.sv \
        rtl/sync_bit.sv rtl/reset_sync.sv rtl/gray_fifo.sv rtl/rgmii_rx.sv rtl/rgmii_tx.sv \
        rtl/eth_rx_mac.sv rtl/feed_filter.sv rtl/port_buffer.sv rtl/feed_port.sv \
        rtl/frame_fifo.sv rtl/eth_tx_mac.sv rtl/tx_regs.sv sim/ecp5_io_models.sv 2>&1)
  status=$?
  # Unused package constants and the vendor-named models warn by design, so only our own files count.
  own=$(grep -E '^%(Warning|Error)' <<<"$log" \
        | grep -vE 'rtl/fh_pkg\.sv|sim/ecp5_io_models\.sv|^%Error: Exiting due to')
  if [ -n "$own" ] || { [ "$status" -ne 0 ] && ! grep -q '^%Error: Exiting due to' <<<"$log"; }; then
    echo "FAIL lint $top"
    echo "$own"
    failed=$((failed + 1))
  else
    echo "PASS lint $top"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
