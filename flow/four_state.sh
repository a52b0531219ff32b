#!/usr/bin/env bash
# usage: flow/four_state.sh OUTDIR [rtl|elaborated] [PLUSARG...]
set -euo pipefail
out=$(mkdir -p "$1" && cd "$1" && pwd)
form=${2:-rtl}
shift $(( $# < 2 ? $# : 2 ))
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
packages="rtl/fh_pkg.sv $(ls rtl/*_pkg.sv | grep -v fh_pkg | tr '\n' ' ')"
rtl="$packages $(ls rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"
start=$(date +%s)

# DESIGN
# The elaborated form is the RTL after Yosys's proc pass, hierarchy and names kept, for
# RTL that Icarus cannot read. Its muxes turn an unknown if or case condition into X where
# the RTL would take the else branch, so it is more pessimistic than the RTL. The PLL
# instance gets every parameter of the vendor cell there, so those that the sim/ model does
# not declare are removed from it.
case $form in
  rtl) design=$rtl ;;
  elaborated)
    cells=$(yosys-config --datdir)/ecp5
    unset_params=$(comm -23 \
      <(sed -n '/^module EHXPLLL/,/^endmodule/p' "$cells/cells_bb.v" | grep -oE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' | awk '{print $NF}' | sort) \
      <(grep -ohE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' sim/*.sv | awk '{print $NF}' | sort) | sed 's/^/-unset /' | tr '\n' ' ')
    TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "read_slang --keep-hierarchy -v $cells/cells_bb.v $rtl; \
      hierarchy -top fh_top; proc; bmuxmap; demuxmap; bwmuxmap; setparam $unset_params t:EHXPLLL; \
      write_verilog -noattr $out/fh_top_elaborated.v"
    design=$out/fh_top_elaborated.v
    ;;
  *) echo "four_state: unknown form $form" >&2; exit 1 ;;
esac

# COMPILE
if ! iverilog -g2012 -o "$out/four_state.vvp" -s tb_four_state $design sim/*.sv \
     tests/four_state/tb_four_state.sv > "$out/iverilog.log" 2>&1; then
  grep -E "error|sorry" "$out/iverilog.log" | sort -u
  echo "four_state: Icarus cannot compile the $form design, see $out/iverilog.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUN
status=0
timeout 1800 vvp -n "$out/four_state.vvp" "$@" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(four_state|FAIL)" "$out/sim.log" || true
echo "four_state: $form run took $(( $(date +%s) - start )) s"
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1 || true)
if (( status )) || [[ -z $closing ]]; then
  echo "four_state: simulation ended with status $status and no result, see $out/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$closing"
[[ $closing == *" 0 failed" ]]
