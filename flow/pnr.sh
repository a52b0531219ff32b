#!/usr/bin/env bash
# usage: flow/pnr.sh OUTDIR SEED
set -euo pipefail
out=$1; seed=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=$(realpath "${NETLIST:-$root/build/synth/fh_top.json}")
mkdir -p "$out"

flow/stage.sh "$out/pnr.stamp" "$netlist $root/constraints/fh_top.lpf $root/flow/floorplan.py $root/flow/floorplan_regions.py $root/flow/floorplan_table.py $root/flow/floorplan_legalise.py $root/flow/floorplan_check.py $root/flow/pnr.sh" \
  env UNIT_MAP="$out/units.txt" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer "${PLACER:-static}" --router "${ROUTER:-router1}" --threads "${THREADS:-1}" --seed "$seed" ${NEXTPNR_EXTRA:-} \
    --json "$netlist" --lpf "$root/constraints/fh_top.lpf" --pre-place "$root/flow/floorplan.py" \
    --pre-route "$root/flow/floorplan_legalise.py" --pre-route "$root/flow/floorplan_check.py" \
    --textcfg "$out/fh_top.config" --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --sdf "$out/timing.sdf" \
    --placed-svg "$out/placed.svg" -l "$out/pnr.log" -q > "$out/pnr.out"

ecppack --compress "$out/fh_top.config" "$out/fh_top.bit"
grep -E "Max frequency for clock|Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO" "$out/pnr.log" | tail -n 16
