#!/bin/bash
# FP32 unit timing estimate
# Synthesizes each unit alone for ASAP7 and times it flop to flop at the slow
# corner, without wires. Exits non-zero on a negative slack.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/fp/timing}
period=${PERIOD:-1111}
flow=${FLOW_HOME:-/opt/orfs/flow}
library_source=$flow/platforms/asap7/lib/NLDM
mkdir -p "$build/lib"

# Unpack the slow-corner RVT and LVT libraries into the build folder
for vt in RVT LVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for source in "$library_source"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            target=$build/lib/$(basename "$source" .gz)
            [ -f "$target" ] && continue
            case $source in
                *.gz) gzip -dc "$source" > "$target" ;;
                *) ln -s "$source" "$target" ;;
            esac
        done
    done
done
libraries=$(ls "$build"/lib/*.lib | tr "\n" " ")
liberty_options=""
for library in $libraries; do liberty_options="$liberty_options -liberty $library"; done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

failed=0
for unit in ${UNITS:-fp_fma fp_add fp_div}; do
    out=$build/$unit
    mkdir -p "$out"

    # Synthesize with the flow's speed script for ABC
    echo "== $unit: synthesis"
    printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n" > "$out/abc.constr"
    cat > "$out/synth.ys" <<SCRIPT
read_verilog -sv $rtl/$unit.v
synth -top $unit -flatten -noabc
opt -purge
dfflibmap $liberty_options $dont_use
opt
setundef -zero
abc -script $flow/scripts/abc_speed.script -constr $out/abc.constr -D $period $liberty_options $dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat $liberty_options
write_verilog -noattr -noexpr $out/netlist.v
SCRIPT
    yosys -q -l "$out/yosys.log" -s "$out/synth.ys" > /dev/null
    grep -E "^ +[0-9]+ +[0-9.E+]+ +cells" "$out/yosys.log" | tail -1 | awk '{print "cells " $1 ", area " $2 " um2"}'
    grep -E "sequential elements" "$out/yosys.log" | tail -1 | sed 's/^ *//'

    # Time at SS with the clock uncertainty and a late derate
    echo "== $unit: timing at ${period} ps"
    cat > "$out/sta.tcl" <<SCRIPT
foreach library [list $libraries] { read_liberty \$library }
read_verilog $out/netlist.v
link_design $unit
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_timing_derate -late 1.05
set inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk \$inputs
set_output_delay 0 -clock clk [all_outputs]
set_input_transition 30 \$inputs
set_load 1 [all_outputs]
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_worst_slack -max -digits 1
SCRIPT
    sta -no_splash -exit "$out/sta.tcl" > "$out/sta.log" 2>&1
    slack=$(sed -n 's/^worst slack max \(.*\)/\1/p' "$out/sta.log")
    if [ -z "$slack" ]; then
        echo "FAIL $unit: no slack reported, see $out/sta.log"
        failed=1
        continue
    fi
    echo "worst slack $slack ps"
    if awk "BEGIN {exit !($slack < 0)}"; then
        echo "FAIL $unit: negative slack"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "FP TIMING FAILED"
    exit 1
fi
echo "FP TIMING PASSED"
