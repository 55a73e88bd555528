#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: sim/xprop_sim.sh NETLIST SRAM_MODEL WORK_DIR"
  exit 2
fi
netlist=$1
sram=$2
work=$3
start=$SECONDS

fail() {
  echo "xprop-sim: FAIL, $*"
  exit 1
}

# Check tools and files
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"

# Compile and run
echo "xprop-sim: compiling $netlist with Icarus"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xprop_tb -o "$work/xprop.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$netlist" sim/xprop_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed"; }
echo "xprop-sim: running"
vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/xprop.log"
sim_status=${PIPESTATUS[0]}
[ "$sim_status" -eq 0 ] || fail "simulation status $sim_status, $((SECONDS - start)) s"
grep -q '^xprop: PASS' "$work/xprop.log" || fail "the simulation ended without a verdict"
echo "xprop-sim: PASS in $((SECONDS - start)) s"
