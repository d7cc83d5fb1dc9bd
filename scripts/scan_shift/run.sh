#!/bin/bash
# Scan shift simulation
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: run.sh NETLIST CHAIN_RECORD OUTPUT_DIR" >&2
  exit 2
fi
netlist=$(realpath "$1")
record=$(realpath "$2")
output=$3
here=$(dirname "$(realpath "$0")")
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "scan_shift: $tool is missing" >&2; exit 2; }
done
mkdir -p "$output"
output=$(realpath "$output")

# Read the chain record into testbench parameters
echo "scan_shift: reading $record"
python3 "$here/chains.py" "$record" "$output/chains.svh"

# Take the cell functions from Liberty and model the rest
echo "scan_shift: preparing cell models"
libraries=${FLOW_HOME}/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for kind in SEQ INVBUF SIMPLE AO OA; do
    for library in "$libraries"/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib*; do
      reads="$reads read_liberty -ignore_miss_func $library;"
    done
  done
done
yosys -q -p "$reads write_verilog -noattr $output/cells.v" > "$output/cells.log" 2>&1 || {
  cat "$output/cells.log"
  echo "scan_shift: cell models failed" >&2
  exit 2
}
python3 "$here/models.py" "$netlist" "$output/cells.v" "$models" "$output/extra.v"
cells=("$output/cells.v" "$output/extra.v")

echo "scan_shift: compiling $netlist"
iverilog -g2012 -o "$output/scan_shift.vvp" -I "$output" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$netlist" "${cells[@]}" > "$output/compile.log" 2>&1 || {
  cat "$output/compile.log"
  echo "scan_shift: compile failed" >&2
  exit 2
}

echo "scan_shift: simulating"
timeout 1800 vvp -n "$output/scan_shift.vvp" | tee "$output/simulate.log"
if [ "$(grep -c '^SCAN SHIFT PASS$' "$output/simulate.log")" -ne 1 ]; then
  echo "scan_shift: FAIL" >&2
  exit 1
fi
