#!/usr/bin/env bash
# usage: flow/ooc.sh TOP MHZ OUTDIR FILE...
set -euo pipefail
top=$1; mhz=$2; out=$3; shift 3
mkdir -p "$out"
export TMPDIR=/tmp
root=$(cd "$(dirname "$0")/.." && pwd)

# A larger stack keeps Yosys's worker threads clear of the overflow seen once in CI.
ulimit -s 524288 || true
yosys -q -l "$out/synth.log" -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -I $root/rtl $root/rtl/fh_pkg.sv $*; hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/utilization.txt stat"

# The book side keeps the sites and regions it has in the card, those of the bid side.
floorplan=()
if [[ $top == book_side ]]; then
  floorplan=(--pre-place "$root/flow/floorplan.py" --pre-route "$root/flow/floorplan_legalise.py"
             --pre-route "$root/flow/floorplan_check.py")
  export UNIT_MAP="$out/units.txt"
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer "${PLACER:-heap}" \
  --json "$out/$top.json" --freq "$mhz" --seed "${SEED:-1}" "${floorplan[@]}" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" --sdf "$out/timing.sdf" \
  -l "$out/pnr.log" --timing-allow-fail > "$out/pnr.out" 2>&1 || true

grep -E "Max frequency for clock|Info: Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | tail -n 12
if (( ${#floorplan[@]} )) && ! grep -q "floorplan check: passed" "$out/pnr.out"; then
  grep "floorplan" "$out/pnr.out" | tail -n 20 >&2
  echo "ooc: floorplan not kept, see $out/pnr.out" >&2
  exit 1
fi
if ! grep -q "Max frequency for clock" "$out/pnr.log"; then
  echo "ooc: no timing result in $out/pnr.log" >&2
  exit 1
fi
