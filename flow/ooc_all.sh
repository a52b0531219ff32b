#!/usr/bin/env bash
# usage: flow/ooc_all.sh OUTDIR   (JOBS sets the number of units placed at once, 6 at most)
set -euo pipefail
out=$(mkdir -p "$1" && cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# UNITS AND TARGETS (MHz)
# Mixed units carry the 167 MHz target on every clock, because the out-of-context run
# takes one frequency for all of them.
units=(
  "arbiter 100" "parse_lane 100" "merge 100" "book_side 100" "publisher 100"
  "eth_rx_mac 167" "feed_filter 167" "eth_tx_mac 167"
  "port_buffer 167" "frame_fifo 167"
)

# The files of a unit are found by the one-module-per-file rule: a line that starts with the
# name of another RTL module instantiates it, and NAME:: pulls in a package.
sources() {
  local -a queue=("rtl/$1.sv") found=() packages=()
  local file name
  while (( ${#queue[@]} )); do
    file=${queue[0]}; queue=("${queue[@]:1}")
    [[ " ${found[*]} " == *" $file "* ]] && continue
    found+=("$file")
    for name in $(basename -s .sv rtl/*.sv); do
      [[ $name == fh_pkg || "rtl/$name.sv" == "$file" ]] && continue
      if [[ $name == *_pkg ]]; then
        grep -q "\b$name::" "$file" && [[ " ${packages[*]} " != *" rtl/$name.sv "* ]] && packages+=("rtl/$name.sv")
      elif grep -qE "^\s*$name(\s*#|\s+\w+\s*\()" "$file"; then
        queue+=("rtl/$name.sv")
      fi
    done
  done
  echo "${packages[@]}" "${found[@]}"
}

# PLACE AND ROUTE
parallel=${JOBS:-6}
(( parallel > 6 )) && parallel=6
start=$(date +%s)
for entry in "${units[@]}"; do
  read -r unit mhz <<< "$entry"
  rm -rf "${out:?}/$unit"
  mkdir -p "$out/$unit"
  ( status=0
    timeout 3600 flow/ooc.sh "$unit" "$mhz" "$out/$unit" $(sources "$unit") > "$out/$unit/ooc.log" 2>&1 || status=$?
    echo "$status" > "$out/$unit/status" ) &
  while (( $(jobs -rp | wc -l) >= parallel )); do sleep 2; done
done
wait
echo "ooc_all: $(( $(date +%s) - start )) s for ${#units[@]} units"

# SUMMARY
# Fmax is the slowest clock of the unit after routing. A unit whose run left no report, or a
# report without a clock, has no timing result and counts as missed.
summary=$out/ooc_summary.txt
printf '%-12s %7s %8s %7s %7s %4s  %s\n' unit target fmax lut ff ebr result > "$summary"
missed=0
for entry in "${units[@]}"; do
  read -r unit mhz <<< "$entry"
  report=$out/$unit/report.json
  if [[ $(cat "$out/$unit/status" 2>/dev/null) == 0 && -s $report ]] &&
     fmax=$(jq -e '[.fmax[].achieved] | min' "$report" 2>/dev/null); then
    read -r lut ff ebr < <(jq -r '.utilization | "\(.TRELLIS_COMB.used) \(.TRELLIS_FF.used) \(.DP16KD.used)"' "$report")
    result=$(jq -r --argjson target "$mhz" '[.fmax[].achieved] | if min >= $target then "met" else "missed" end' "$report")
    fmax=$(printf '%.1f' "$fmax")
  else
    fmax=-; lut=-; ff=-; ebr=-; result="no timing result"
  fi
  [[ $result == met ]] || missed=$((missed + 1))
  printf '%-12s %7s %8s %7s %7s %4s  %s\n' "$unit" "$mhz" "$fmax" "$lut" "$ff" "$ebr" "$result" >> "$summary"
done

cat "$summary"
echo "$(( ${#units[@]} - missed )) passed, $missed failed"
(( missed == 0 ))
