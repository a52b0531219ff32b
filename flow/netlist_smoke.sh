#!/usr/bin/env bash
# usage: flow/netlist_smoke.sh OUTDIR [CASE]   (SIM=verilator or icarus, SIM_TIMEOUT in seconds)
set -euo pipefail
out=$(mkdir -p "$1" && cd "$1" && pwd)
name=${2:-basic_traffic}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5
packages="rtl/fh_pkg.sv $(ls rtl/*_pkg.sv | grep -v fh_pkg | tr '\n' ' ')"
rtl="$packages $(ls rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')"
[[ -f tests/cases/$name/stim.txt ]] || { echo "netlist_smoke: no case $name"; echo "0 passed, 1 failed"; exit 1; }
elapsed() { echo "netlist_smoke: $1 took $(( $(date +%s) - $2 )) s"; }

# SYNTHESIS
# The core and the book sides stay as hierarchy because the testbench reads the book
# monitor ports through dut.core.bid_side and dut.core.ask_side. The PLL instance gets every
# parameter of the vendor cell, so those that the sim/ model does not declare are removed.
start=$(date +%s)
unset_params=$(comm -23 \
  <(sed -n '/^module EHXPLLL/,/^endmodule/p' "$cells/cells_bb.v" | grep -oE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' | awk '{print $NF}' | sort) \
  <(grep -ohE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' sim/*.sv | awk '{print $NF}' | sort) | sed 's/^/-unset /' | tr '\n' ' ')
flow/stage.sh "$out/netlist.stamp" "$rtl" \
  yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy -v $cells/cells_bb.v $rtl; hierarchy -top fh_top; \
    setattr -mod -set keep_hierarchy 1 fh_core\$* book_side\$*; \
    synth_ecp5 -nowidelut -top fh_top; tee -o $out/utilization.txt stat; \
    setparam $unset_params t:EHXPLLL; write_verilog -noattr $out/fh_top_netlist.v" ||
  { echo "netlist_smoke: synthesis failed, see $out/synth.log"; echo "0 passed, 1 failed"; exit 1; }
elapsed synthesis "$start"

# SIMULATION
# cells_sim.v is read as a library, so the sim/ models of IDDRX1F, ODDRX1F and EHXPLLL
# take precedence over its own. simcells.v brings the tri-state buffers of the bidirectional
# pins, which stay generic cells until nextpnr places the I/O. The C++ of the whole netlist
# is compiled without optimization, because at the default -Os one unity file alone takes
# more than ten minutes.
start=$(date +%s)
status=0
case ${SIM:-verilator} in
  verilator)
    verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
      -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
      -Mdir "$out/obj" -o ../Vtb_netlist "$out/fh_top_netlist.v" sim/*.sv tests/top/tb_top.sv \
      -I"$cells" -v "$cells/cells_sim.v" -v "$cells/../simcells.v" > "$out/verilate.log" 2>&1 ||
      { echo "netlist_smoke: verilator failed, see $out/verilate.log"; echo "0 passed, 1 failed"; exit 1; }
    elapsed "verilator build" "$start"
    start=$(date +%s)
    timeout "${SIM_TIMEOUT:-3600}" "$out/Vtb_netlist" +stim="tests/cases/$name/stim.txt" +obs="$out/obs.txt" \
      > "$out/sim.log" 2>&1 || status=$?
    ;;
  icarus)
    iverilog -g2012 -o "$out/tb_netlist.vvp" -s tb_top "$out/fh_top_netlist.v" sim/*.sv tests/top/tb_top.sv \
      -I "$cells" -l "$cells/cells_sim.v" -l "$cells/../simcells.v" > "$out/iverilog.log" 2>&1 ||
      { echo "netlist_smoke: iverilog failed, see $out/iverilog.log"; echo "0 passed, 1 failed"; exit 1; }
    elapsed "iverilog build" "$start"
    start=$(date +%s)
    timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/tb_netlist.vvp" +stim="tests/cases/$name/stim.txt" +obs="$out/obs.txt" \
      > "$out/sim.log" 2>&1 || status=$?
    ;;
  *) echo "netlist_smoke: unknown simulator ${SIM}"; echo "0 passed, 1 failed"; exit 1 ;;
esac
elapsed simulation "$start"
if (( status )); then
  echo "netlist_smoke: simulation ended with status $status (124 is the time limit), see $out/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# CHECK
PYTHONPATH=tests/model python3 -m fhmodel.check "tests/cases/$name" "$out/obs.txt" | tee "$out/check.log"
