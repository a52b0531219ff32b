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

# BLOCK RAM MODEL
# The DP16KD of the Yosys cell library is an empty black box, so every block RAM of the
# netlist would read zero. sim/ecp5_ebr_model.sv stands in for it, and is checked first
# against Yosys's own mapping of small memories of each shape the card uses.
start=$(date +%s)
tests/unit/ebr_model/run.sh "$out/ebr_model" > "$out/ebr_model.log" 2>&1 ||
  { cat "$out/ebr_model.log"; echo "netlist_smoke: the block RAM model check failed"; echo "0 passed, 1 failed"; exit 1; }
elapsed "block RAM model check" "$start"

# SYNTHESIS
# The core and the book sides stay as hierarchy because the testbench reads the book
# monitor ports through dut.core.bid_side and dut.core.ask_side. The PLL instance gets every
# parameter of the vendor cell, so those that the sim/ model does not declare are removed.
start=$(date +%s)
unset_params=$(comm -23 \
  <(sed -n '/^module EHXPLLL/,/^endmodule/p' "$cells/cells_bb.v" | grep -oE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' | awk '{print $NF}' | sort) \
  <(sed -n '/^module EHXPLLL/,/^endmodule/p' sim/*.sv | grep -oE 'parameter\s+(\w+\s+)?[A-Z_0-9]+' | awk '{print $NF}' | sort) | sed 's/^/-unset /' | tr '\n' ' ')
# A larger stack keeps Yosys's worker threads clear of the overflow seen once in CI.
ulimit -s 524288 || true
flow/stage.sh "$out/netlist.stamp" "$rtl" \
  yosys -q -l "$out/synth.log" -p "read_slang --keep-hierarchy -v $cells/cells_bb.v $rtl; hierarchy -top fh_top; \
    setattr -mod -set keep_hierarchy 1 fh_core\$* book_side\$*; \
    synth_ecp5 -nowidelut -top fh_top; tee -o $out/utilization.txt stat; \
    setparam $unset_params t:EHXPLLL; write_verilog -noattr $out/fh_top_netlist.v" ||
  { echo "netlist_smoke: synthesis failed, see $out/synth.log"; echo "0 passed, 1 failed"; exit 1; }
elapsed synthesis "$start"

# SIMULATION
# TB_NETLIST leaves out the testbench's checks on internal registers, which the netlist
# flattens. cells_sim.v is read as a library, so the sim/ models of DP16KD, IDDRX1F, ODDRX1F
# and EHXPLLL take precedence. simcells.v brings the tri-state buffers of the bidirectional
# pins, which stay generic cells until nextpnr places the I/O. The C++ of the whole netlist
# is compiled without optimization, because at the default -Os one unity file alone takes
# more than ten minutes. Icarus rejects the flip-flop and I/O files that cells_sim.v
# includes twice, so it reads only the two shared files.
start=$(date +%s)
status=0
case ${SIM:-verilator} in
  verilator)
    verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style +define+TB_NETLIST --top-module tb_top \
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
    printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/cells.v"
    iverilog -g2012 -DTB_NETLIST -o "$out/tb_netlist.vvp" -s tb_top "$out/fh_top_netlist.v" sim/*.sv tests/top/tb_top.sv \
      -I "$cells" -l "$out/cells.v" -l "$cells/../simcells.v" > "$out/iverilog.log" 2>&1 ||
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
