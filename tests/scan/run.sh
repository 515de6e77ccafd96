#!/bin/bash
# Scan shift simulation
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: run.sh LEVEL NETLIST [BLOCK_NETLIST ...]"
  echo "Each netlist is a Verilog file or an OpenROAD database. A level that holds hardened"
  echo "blocks needs their netlists as well, so that its chains are shifted through them."
  exit 2
fi
level=$1
shift
work=${SCAN_WORK:-$root/build/scan/$level}
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/response.txt"

# Find every input before leaving the caller's folder
inputs=()
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "run.sh: $input not found"
    exit 1
  fi
  inputs+=("$(cd "$(dirname "$input")" && pwd)/$(basename "$input")")
done
cd "$root"

# Write a netlist from each database
netlists=()
for input in "${inputs[@]}"; do
  case "$input" in
    *.odb)
      netlist=$work/$(basename "$input" .odb).v
      log=$work/$(basename "$input" .odb).log
      SCAN_DB=$input SCAN_NETLIST=$netlist openroad -no_init -threads 4 -exit "$here/write_netlist.tcl" \
        > "$log" 2>&1 || { tail -20 "$log"; echo "run.sh: netlist not written"; exit 1; }
      grep "^write_netlist:" "$log"
      netlists+=("$netlist")
      ;;
    *)
      echo "run.sh: reading $input"
      netlists+=("$input")
      ;;
  esac
done

# Write cell models from Liberty and the netlist as JSON
echo "run.sh: cell models from the kit's SS Liberty, netlist of $level"
SCAN_WORK=$work SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" yosys -q -l "$work/netlist.log" -c "$here/netlist.tcl" \
  > /dev/null 2>&1 || { grep -i "error" "$work/netlist.log" | head -5; echo "run.sh: netlist not read"; exit 1; }

# Trace the chains and write the testbench
python3 "$here/chains.py" prepare "$work" "$level" || { echo "run.sh: chains not traced"; exit 1; }

# Build the simulation
# The C++ is compiled without optimization, which halves the build and leaves a few
# thousand shift cycles well under a second. Blocks are built once for all their instances,
# because Verilator takes about a minute for each 50,000 cells it expands.
models=("$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root"/tests/models/fakeram*.v)
hierarchy=()
if grep -q "^hier_block" "$work/blocks.vlt"; then
  hierarchy=(--hierarchical "$work/blocks.vlt")
fi
echo "run.sh: building with Verilator${hierarchy[*]:+, blocks built separately}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb -Mdir "$work/obj" -o scan_tb \
  "${hierarchy[@]}" "${netlists[@]}" "$work/cells.v" "${models[@]}" "$work/scan_tb.sv" > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -10; echo "run.sh: build failed"; exit 1; }

# Shift and compare
echo "run.sh: shifting"
"$work/obj/scan_tb" > "$work/sim.log" 2>&1 || { tail -5 "$work/sim.log"; echo "run.sh: simulation failed"; exit 1; }
if python3 "$here/chains.py" compare "$work"; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
  exit 1
fi
