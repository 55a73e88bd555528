#!/usr/bin/env bash
# Scan shift simulation of a gate netlist

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: sim/scan_sim.sh NETLIST SRAM_MODEL WORK_DIR"
  exit 2
fi
netlist=$1
sram=$2
work=$3
start=$SECONDS

fail() {
  echo "scan-sim: FAIL, $*"
  exit 1
}

# Check tools and files
for tool in openroad iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"

# Trace the chains
# A trace with faults still goes on to the simulation when every chain
# reaches some scan_in port, so that the log also shows where the data went.
echo "scan-sim: tracing the chains of $netlist"
NETLIST=$netlist SCAN_DIR=$work openroad -no_init -threads 4 -exit sim/scan_chains.tcl > "$work/scan_chains.log" 2>&1
trace_status=$?
grep '^scan_chains:' "$work/scan_chains.log"
if [ ! -f "$work/chains.args" ]; then
  tail -n 20 "$work/scan_chains.log"
  fail "the chains could not be traced to their scan_in ports"
fi

# Compile and run
echo "scan-sim: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$netlist" sim/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed"; }
echo "scan-sim: running"
vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") 2>&1 | tee "$work/scan_shift.log"
sim_status=${PIPESTATUS[0]}

if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ]; then
  fail "trace status $trace_status, simulation status $sim_status, $((SECONDS - start)) s"
fi
grep -q '^scan_shift: PASS' "$work/scan_shift.log" || fail "the simulation ended without a verdict"
echo "scan-sim: PASS in $((SECONDS - start)) s"
