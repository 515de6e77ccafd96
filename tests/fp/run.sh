#!/bin/bash
# FP32 unit tests
# Set RTL_DIR to test another copy of the units, COUNT and SEED for the random
# vectors.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/fp/bench}
count=${COUNT:-200000}
seed=${SEED:-1}
mkdir -p "$build"

# Check the model against the exact reference
echo "== model"
python3 "$here/test_fp32.py"

# Read each unit's latency from its parameter
latency_fma=$(sed -n 's/^parameter LATENCY = \([0-9]*\);.*/\1/p' "$rtl/fp_fma.v")
latency_add=$(sed -n 's/^parameter LATENCY = \([0-9]*\);.*/\1/p' "$rtl/fp_add.v")
divide_cycles=15

failed=0
for unit in fma add div; do
    echo "== fp_$unit"
    upper=$(echo $unit | tr a-z A-Z)
    defines="-DUNIT_$upper"
    case $unit in
        fma) defines="$defines -DLATENCY=$latency_fma" ;;
        add) defines="$defines -DLATENCY=$latency_add" ;;
        div) defines="$defines -DDIVIDE_CYCLES=$divide_cycles" ;;
    esac

    # Build the model of the unit
    echo "building fp_$unit"
    verilator --cc --exe --build -O2 -j 4 --top-module fp_$unit -Wno-fatal \
        --Mdir "$build/obj_$unit" -o bench_$unit -CFLAGS "-O2 $defines" \
        "$rtl/fp_$unit.v" "$here/fp_bench.cpp" > "$build/verilate_$unit.log" 2>&1 \
        || { echo "FAIL build of fp_$unit, see $build/verilate_$unit.log"; exit 1; }

    # Generate vectors and run
    python3 "$here/make_vectors.py" $unit "$build/$unit.hex" --count $count --seed $seed
    if ! "$build/obj_$unit/bench_$unit" "$build/$unit.hex"; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FP TESTS FAILED"
    exit 1
fi
echo "FP TESTS PASSED"
