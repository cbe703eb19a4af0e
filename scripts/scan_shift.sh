#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [NETLIST]
set -uo pipefail

netlist=${1:-build/flow/results/asap7/wcb/base/6_final.v}
work=${SCAN_SHIFT_WORK:-build/scan_shift}
testbench=tb/gate/wcb_scan_tb.sv
clock_gates=tb/gate/asap7_icg.v
macro_model=rtl/models/fakeregfile_64x64.sv

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# TOOLS AND FILES
for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$testbench" "$clock_gates" "$macro_model"; do
  [[ -r $file ]] || fail "cannot read $file"
done
rm -rf "$work/cells" "$work/plusargs.txt" "$work/run.log"
mkdir -p "$work"
start=$SECONDS

# CELL MODELS
scripts/scan_shift_cells.sh "$netlist" "$work/cells" || fail "cell models not generated"

# CHAIN TRACE
python3 scripts/scan_shift_trace.py "$netlist" "$work/plusargs.txt" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
(( trace_status <= 1 )) || fail "chains not traced"

# SIMULATION
# The C++ is built without optimisation: the run takes under a second, and
# the build of the flat netlist would otherwise take most of the time.
timeout 540 verilator --binary --timing -j 2 --build-jobs 2 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module wcb_scan_tb -Mdir "$work/obj" -o wcb_scan_tb \
  "$testbench" "$clock_gates" "$work/cells/asap7_cells.v" "$work/cells/physical_cells.v" \
  "$macro_model" "$netlist" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }

# Flops start from random values, so no chain passes on its start state.
timeout 60 "$work/obj/wcb_scan_tb" $(cat "$work/plusargs.txt") +verilator+rand+reset+2 +verilator+seed+11 \
  > "$work/run.log" 2>&1
run_status=$?
grep -E '^(chain|FAIL|SCAN)|%Error' "$work/run.log"

# VERDICT
chains=$(grep -c '^chain [0-9]*: 64 bits' "$work/run.log")
faults=$(grep -c '^FAIL' "$work/trace.log" "$work/run.log" | awk -F: '{sum += $2} END {print sum}')
if (( run_status != 0 )) || ! grep -q '^SCAN SHIFT TESTBENCH \(PASS\|FAIL\)' "$work/run.log"; then
  fail "simulation ended without a result (exit $run_status), see $work/run.log"
fi
if (( trace_status == 0 && faults == 0 && chains == 16 )) && grep -q '^SCAN SHIFT TESTBENCH PASS' "$work/run.log"; then
  echo "SCAN SHIFT PASS: 16 of 16 chains shift at their traced length, $(tail -1 "$work/trace.log"), $((SECONDS - start)) s"
  exit 0
fi
fail "$chains of 16 chains shift, $faults faults in $netlist"
