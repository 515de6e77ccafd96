#!/bin/bash
# SpMV pipe unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/spmv
units=$root/rtl
fma_latency=
add_latency=
seed=1
negative=0

# Read options; --units takes fp_fma.v and fp_add.v from another folder
while [ $# -gt 0 ]; do
  case $1 in
    --units) units=$(cd "$2" && pwd); shift 2 ;;
    --fma-latency) fma_latency=$2; shift 2 ;;
    --add-latency) add_latency=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --negative) negative=1; shift ;;
    *) echo "usage: run.sh [--units DIR] [--fma-latency N] [--add-latency N] [--seed N] [--negative]" >&2; exit 2 ;;
  esac
done

# Check that every source exists
sources="$root/rtl/spmv_pipe.v $root/rtl/clock_gate.v $root/tests/models/ICGx1_ASAP7_75t_R.v $units/fp_fma.v $units/fp_add.v"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "run.sh: FAIL, missing $file" >&2
    exit 1
  fi
done

# Take the latencies from the units unless given
unit_latency() {
  sed -n 's/^ *parameter LATENCY = \([0-9]*\);.*/\1/p' "$1" | head -1
}
pipe_latency() {
  sed -n "s/^ *parameter $1 = \([0-9]*\).*/\1/p" "$root/rtl/spmv_pipe.v" | head -1
}
fma_latency=${fma_latency:-$(unit_latency "$units/fp_fma.v")}
add_latency=${add_latency:-$(unit_latency "$units/fp_add.v")}
if [ -z "$fma_latency" ] || [ -z "$add_latency" ]; then
  echo "run.sh: FAIL, no LATENCY parameter found in the units" >&2
  exit 1
fi

# Check that the pipe's defaults match the units that the lane will use
if [ "$units" = "$root/rtl" ]; then
  if [ "$(pipe_latency FMA_LATENCY)" != "$fma_latency" ] || [ "$(pipe_latency ADD_LATENCY)" != "$add_latency" ]; then
    echo "run.sh: FAIL, spmv_pipe latencies $(pipe_latency FMA_LATENCY)/$(pipe_latency ADD_LATENCY) differ from fp_fma $fma_latency and fp_add $add_latency" >&2
    exit 1
  fi
fi

# Make the vectors
tag=f${fma_latency}a${add_latency}s${seed}
mkdir -p "$build"
echo "run.sh: vectors, seed $seed"
python3 "$root/tests/spmv/make_vectors.py" --seed "$seed" "$build/vectors_s$seed"

# Build the bench
echo "run.sh: verilator, FMA latency $fma_latency, add latency $add_latency"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -I"$units" --top-module spmv_tb \
  -GFMA_LATENCY="$fma_latency" -GADD_LATENCY="$add_latency" \
  --Mdir "$build/obj_$tag" -o spmv_tb \
  "$root/tests/spmv/spmv_tb.sv" $sources > "$build/verilate_$tag.log" 2>&1 \
  || { tail -20 "$build/verilate_$tag.log"; echo "run.sh: FAIL, verilator"; exit 1; }

# Run the passes
echo "run.sh: simulate"
"$build/obj_$tag/spmv_tb" +verilator+seed+"$seed" +vectors="$build/vectors_s$seed" | tee "$build/run_$tag.log"
grep -q "spmv_tb: PASS" "$build/run_$tag.log" || { echo "run.sh: FAIL"; exit 1; }

# Show that a wrong expected word fails
if [ $negative = 1 ]; then
  echo "run.sh: negative check"
  python3 "$root/tests/spmv/make_vectors.py" --seed "$seed" --corrupt "$build/vectors_bad" > /dev/null
  if "$build/obj_$tag/spmv_tb" +verilator+seed+"$seed" +vectors="$build/vectors_bad" > "$build/run_bad.log" 2>&1; then
    echo "run.sh: FAIL, the bench passed a corrupted word"
    exit 1
  fi
  grep "FAIL" "$build/run_bad.log" | head -2
  echo "run.sh: negative check failed as it must"
fi
echo "run.sh: PASS"
