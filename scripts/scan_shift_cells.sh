#!/usr/bin/env bash
# Usage: scripts/scan_shift_cells.sh NETLIST OUTDIR
set -euo pipefail

netlist=$1
outdir=$2
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$outdir"

# LOGIC CELLS FROM LIBERTY
# Every cell of the three threshold flavours at the typical corner. Yosys
# skips the clock gates, whose function is a state table, so the testbench
# folder carries their model.
commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz)
    commands+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
  done
  commands+="read_liberty -ignore_miss_func -ignore_miss_dir $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib; "
done
yosys -q -l "$outdir/cells.log" -p "$commands write_verilog -noattr $outdir/asap7_cells.v"

# PHYSICAL CELLS
# Taps, fillers and decaps have no logic pins and no Liberty function, so
# each one that the netlist holds gets an empty module.
grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+\S+\s*\(\s*\)\s*;' "$netlist" \
  | awk '{print $1}' | sort -u > "$outdir/physical_cells.txt" || true
: > "$outdir/physical_cells.v"
while read -r cell; do
  if ! grep -q "^module $cell(" "$outdir/asap7_cells.v"; then
    echo "module $cell; endmodule" >> "$outdir/physical_cells.v"
  fi
done < "$outdir/physical_cells.txt"
