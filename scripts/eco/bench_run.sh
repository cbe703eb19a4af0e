#!/usr/bin/env bash
# Usage: scripts/eco/bench_run.sh SOURCES DESIGN OUT PLUSARGS...
# SOURCES holds tb/ and model/ of the testbench to run. DESIGN is a folder
# with the RTL named in design.json, or a gate netlist (.v) of wcb.
set -uo pipefail

sources=$1
design=$2
out=$3
shift 3

fail() {
  echo "BENCH RUN FAIL: $*"
  exit 2
}

# TOOLS AND FILES
for tool in python3 verilator yosys; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -r design.json ]] || fail "no design.json"
rm -rf "$out"
mkdir -p "$out"
bench_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["bench"]["files"]))' "$sources") \
  || fail "cannot read the bench files of design.json"

# DESIGN
# The RTL of design.json, or the netlist with the kit's cells made from
# Liberty, the clock gate model and the register-file model.
if [[ -d $design ]]; then
  design_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$design") \
    || fail "cannot read the RTL files of design.json"
  design_files="$design/rtl/models/fakeregfile_64x64.sv tb/models/ICGx2_ASAP7_75t_L.sv $design_files"
else
  scripts/scan_shift_cells.sh "$design" "$out/cells" > "$out/cells.log" 2>&1 || fail "cell models not generated"
  design_files="$out/cells/asap7_cells.v $out/cells/physical_cells.v tb/gate/asap7_icg.v rtl/models/fakeregfile_64x64.sv $design"
fi
for file in $design_files $bench_files; do
  [[ -r $file ]] || fail "cannot read $file"
done

# BUILD AND RUN
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 --threads 1 \
  --output-groups 4 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module wcb_tb -Mdir "$out/obj" -o bench -I"$sources/model" -I"$sources/tb" \
  $design_files $bench_files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
timeout 600 "$out/obj/bench" +verilator+seed+1 "$@" +period_ns=0.9375 > "$out/run.log" 2>&1
status=$?
grep -E 'BENCH (PASS|FAIL)|\$error|%Error|Assertion' "$out/run.log" | head -40
last=$(grep -v '^- ' "$out/run.log" | grep -v '^\s*$' | tail -1)
if (( status == 0 )) && [[ $last == "BENCH PASS" ]] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$out/run.log"; then
  echo "BENCH RUN PASS: $* on $design"
  exit 0
fi
echo "BENCH RUN FAIL: $* on $design (exit $status)"
exit 1
