#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh DATABASE WORK_DIR CELL_MODELS" >&2
  exit 2
fi
database=$1
work=$2
cells=$3
bench=tb/scan/tb_scan_shift.sv
threads=${SCAN_THREADS:-2}

# Check the inputs and tools before anything runs
for file in "$database" "$cells" "$bench" scripts/scan_shift_trace.tcl macros/*.sv tb/cells/*.sv; do
  if [ ! -r "$file" ]; then
    echo "scan-shift: FAIL, cannot read $file"
    exit 1
  fi
done
for tool in openroad iverilog vvp timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "scan-shift: FAIL, $tool is not installed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Trace the chains and write the netlist
echo "scan-shift: tracing the chains of $database"
SECONDS=0
trace=0
SCAN_ODB=$database SCAN_WORK=$work timeout 600 openroad -exit -no_init -threads "$threads" scripts/scan_shift_trace.tcl \
  >"$work/trace.log" 2>&1 || trace=$?
grep -E "scan-trace|ERROR|Error" "$work/trace.log" | sed 's/^/  /' || true
echo "scan-shift: trace finished in ${SECONDS} s with status $trace"
if [ ! -s "$work/netlist.v" ] || [ ! -s "$work/chains.txt" ] || [ ! -s "$work/clock_gates.sv" ] || [ ! -s "$work/capture_pins.sv" ]; then
  echo "scan-shift: FAIL, the trace wrote no netlist, chain table, gate list or capture table (log $work/trace.log)"
  exit 1
fi
if [ "$trace" -eq 0 ] && ! grep -q "^scan-trace: PASS$" "$work/trace.log"; then
  echo "scan-shift: FAIL, the trace gave no verdict"
  exit 1
fi

# Compile the bench, the netlist and the cell and macro models
echo "scan-shift: compiling the netlist ($(grep -c ';' "$work/netlist.v") statements)"
SECONDS=0
if ! iverilog -g2012 -o "$work/sim.vvp" -s tb_scan_shift "$bench" "$work/clock_gates.sv" "$work/capture_pins.sv" "$work/netlist.v" "$cells" \
  macros/*.sv tb/cells/*.sv \
  >"$work/compile.log" 2>&1; then
  tail -n 30 "$work/compile.log"
  echo "scan-shift: FAIL, iverilog stopped (log $work/compile.log)"
  exit 1
fi
echo "scan-shift: compiled in ${SECONDS} s"
grep -E "sorry|warning" "$work/compile.log" | sed 's/^/  /' || true

# Shift every chain, then capture three times
SECONDS=0
simulation=0
timeout 900 vvp -n "$work/sim.vvp" "+chains=$work/chains.txt" "+gates=$work/clock_gates.txt" "+capture=$work/capture.txt" >"$work/sim.log" 2>&1 || simulation=$?
sed 's/^/  /' "$work/sim.log"
echo "scan-shift: simulated in ${SECONDS} s with status $simulation"

# Pass only when the trace and the bench both pass
if [ "$trace" -ne 0 ]; then
  echo "scan-shift: FAIL, the chain trace found faults"
  exit 1
fi
if [ "$simulation" -ne 0 ] || grep -q -E "FAIL|ERROR|error" "$work/sim.log" || ! grep -q "^scan-shift: PASS" "$work/sim.log"; then
  echo "scan-shift: FAIL, the shift simulation did not pass"
  exit 1
fi
echo "scan-shift: PASS"
