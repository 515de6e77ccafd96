#!/bin/bash
# Build and run the gather crossbar testbench with Verilator.
# usage: run.sh [rtl directory]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
work=$root/build/crossbar
mkdir -p "$work"

sources=(
  "$rtl/gather_crossbar.v"
  "$rtl/round_robin_arbiter.v"
  "$rtl/gather_bank.v"
  "$rtl/sram_256x32.v"
  "$rtl/reset_stage.v"
  "$rtl/clock_gate.v"
  "$root/tests/models/fakeram7_256x32.v"
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
  "$here/crossbar_tb.sv"
)

echo "run.sh: building crossbar_tb from $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH -Wno-DECLFILENAME \
  --top-module crossbar_tb -Mdir "$work/obj" -o crossbar_tb "${sources[@]}" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "run.sh: build failed"; exit 1; }

echo "run.sh: running"
"$work/obj/crossbar_tb" | tee "$work/run.log"
grep -q "^crossbar_tb: PASS" "$work/run.log"
