#!/bin/sh
# Lane testbench run
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANE_BUILD:-$root/build/lane}
seed=${SEED:-1}
mkdir -p "$build"

# Write the stimulus and expected values
python3 "$root/tests/lane/make_lane_case.py" --seed "$seed" --output "$build/script.hex"

sources="
  $root/rtl/bcg_lane.v
  $root/rtl/lane_control.v
  $root/rtl/vector_pipe.v
  $root/rtl/vector_memory.v
  $root/rtl/dot_accumulators.v
  $root/rtl/sram_256x64.v
  $root/rtl/spmv_pipe.v
  $root/rtl/fp_fma.v
  $root/rtl/fp_add.v
  $root/rtl/clock_gate.v
  $root/rtl/reset_stage.v
  $root/tests/models/fakeram_256x64.v
  $root/tests/models/ICGx1_ASAP7_75t_R.v
"

# Check that the lane states the latencies of its arithmetic units
unit_latency() {
  sed -n 's/^ *parameter LATENCY = \([0-9]*\);.*/\1/p' "$1" | head -1
}
lane_latency() {
  sed -n "s/^ *localparam $1 = \([0-9]*\);.*/\1/p" "$root/rtl/bcg_lane.v" | head -1
}
for pair in "FMA_LATENCY fp_fma" "ADD_LATENCY fp_add"; do
  set -- $pair
  stated=$(lane_latency $1)
  actual=$(unit_latency "$root/rtl/$2.v")
  if [ -z "$actual" ] || [ "$stated" != "$actual" ]; then
    echo "run.sh: FAIL, bcg_lane $1 is '$stated' but $2 has LATENCY '$actual'"
    exit 1
  fi
done

# Build and run with two vector pipes, then with one, then without stalls
for setting in "2 1" "1 1" "2 0"; do
  set -- $setting
  pipes=$1
  stalls=$2
  name=p${pipes}s${stalls}
  echo "run.sh: building VECTOR_PIPES=$pipes STALLS=$stalls"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -GVECTOR_PIPES=$pipes -GSTALLS=$stalls \
    --Mdir "$build/obj_$name" -o lane_tb \
    "$root/tests/lane/lane_tb.sv" $sources > "$build/verilate_$name.log" 2>&1 \
    || { tail -20 "$build/verilate_$name.log"; echo "run.sh: FAIL (build $name)"; exit 1; }
  echo "run.sh: running VECTOR_PIPES=$pipes STALLS=$stalls"
  "$build/obj_$name/lane_tb" +script="$build/script.hex" +verilator+seed+"$seed" > "$build/run_$name.log" || true
  grep "phase\|last row\|PASS\|FAIL\|ERROR" "$build/run_$name.log"
  grep -q "^lane_tb: PASS" "$build/run_$name.log" || { echo "run.sh: FAIL ($name)"; exit 1; }
done

# Drive both strobes in one cycle after reset, which must end in the lane's own error
echo "run.sh: negative run, nz_valid and ld_valid high in one cycle after reset; it passes only if bcg_lane's check fires"
if "$build/obj_p2s1/lane_tb" +script="$build/script.hex" +verilator+seed+"$seed" +both_strobes \
    > "$build/run_both_strobes.log" 2>&1; then
  tail -5 "$build/run_both_strobes.log"
  echo "run.sh: FAIL (the negative run ended without an error)"
  exit 1
fi
if ! grep -q "bcg_lane: nz_valid and ld_valid are high in one cycle" "$build/run_both_strobes.log"; then
  tail -5 "$build/run_both_strobes.log"
  echo "run.sh: FAIL (the negative run stopped, but not on the lane's strobe check)"
  exit 1
fi
grep "nz_valid and ld_valid" "$build/run_both_strobes.log"
echo "run.sh: negative run stopped on the strobe check as it must"
echo "run.sh: PASS"
