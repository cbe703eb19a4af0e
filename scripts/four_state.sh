#!/usr/bin/env bash
# Usage: scripts/four_state.sh [--rtl DIR] [NETLIST]
set -uo pipefail

rtl_root=.
if [[ ${1:-} == --rtl ]]; then
  rtl_root=${2:?--rtl needs a folder}
  shift 2
fi
netlist=${1:-build/flow/results/asap7/wcb/base/6_final.v}
work=${FOUR_STATE_WORK:-build/four_state}
testbench=tb/gate/wcb_four_state_tb.sv
macro_model=rtl/models/fakeregfile_64x64.sv

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# TOOLS AND FILES
for tool in python3 iverilog vvp yosys timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list of design.json"
rtl_files=$(for file in $rtl_files; do echo "$rtl_root/$file"; done)
for file in $rtl_files "$netlist" "$testbench" "$macro_model" tb/models/ICGx2_ASAP7_75t_L.sv tb/gate/asap7_icg.v; do
  [[ -r $file ]] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Prints the run's FAIL lines and returns 0 only on the testbench's PASS line.
simulate() {
  local name=$1 limit=$2
  shift 2
  iverilog -g2012 -o "$work/$name.vvp" -s wcb_four_state_tb "$@" > "$work/$name.build.log" 2>&1 \
    || { tail -5 "$work/$name.build.log"; echo "$name: iverilog failed"; return 1; }
  timeout "$limit" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(FAIL|four-state|FOUR STATE)' "$work/$name.log" | sed "s/^/$name: /"
  (( status == 0 )) || { echo "$name: vvp exit $status"; return 1; }
  grep -q '^FOUR STATE TESTBENCH PASS' "$work/$name.log"
}

# RTL
rtl_result=FAIL
simulate rtl 120 "$testbench" $rtl_files "$macro_model" tb/models/ICGx2_ASAP7_75t_L.sv && rtl_result=PASS

# NETLIST
netlist_result=FAIL
if scripts/scan_shift_cells.sh "$netlist" "$work/cells"; then
  simulate netlist 480 "$testbench" tb/gate/asap7_icg.v "$work/cells/asap7_cells.v" \
    "$work/cells/physical_cells.v" "$macro_model" "$netlist" && netlist_result=PASS
else
  echo "netlist: cell models not generated"
fi

# VERDICT
if [[ $rtl_result == PASS && $netlist_result == PASS ]]; then
  echo "FOUR STATE PASS: no unknown control output after reset, RTL and $netlist, $((SECONDS - start)) s"
  exit 0
fi
fail "RTL $rtl_result, netlist $netlist_result ($netlist)"
