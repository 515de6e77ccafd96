#!/bin/bash
# Four-state reset simulation with Icarus
# usage: run.sh [rtl directory] [plusargs]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
shift || true
work=${XCHECK_WORK:-$root/build/xcheck}
mkdir -p "$work"
rm -f "$work/xcheck_tb.vvp" "$work/run.log"

sources=("$rtl"/*.v "$root"/tests/models/*.v "$here/xcheck_tb.v")

# Build
echo "run.sh: building xcheck_tb from $rtl and tests/models with Icarus"
iverilog -g2012 -s xcheck_tb -o "$work/xcheck_tb.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "run.sh: build failed"; exit 1; }

# Run
echo "run.sh: running"
vvp -n "$work/xcheck_tb.vvp" "$@" | tee "$work/run.log"
grep -q "^xcheck_tb: PASS" "$work/run.log"
