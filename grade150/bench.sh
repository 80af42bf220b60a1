#!/bin/bash
# Runs the release 1.1 testbench on the grade's RTL at the grade's clocks,
# every run or the ones named, and prints each run's verdict with its figures.
# A failing run is a result; the script fails when the bench cannot be built,
# a run ends without a verdict, or any run fails.
# MODELS is the cell and SRAM model file of a sign-off bench run on the
# grade's configuration (models.sv in the run's bench folder). RTL_DIR holds
# the grade's RTL, build/grade150/src/rtl by default.
# usage: grade150/bench.sh OUT_DIR MODELS [RTL_DIR] [RUN ...]
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
rtl=${3:-build/grade150/src/rtl}
shift 3 2>/dev/null || shift $#
runs=${*:-workload stalls dense biggroups skipped headers resets registers fill live_resets start_resets picture_rate}
tb=build/eco/stream_error/src/tb/vdcm_edec_tb.sv
mkdir -p "$out"
test -f $tb || { echo "no patched testbench, run make eco-sources first"; exit 1; }
test -f "$models" || { echo "no model file $models"; exit 1; }

files=$(python3 -c "import json; print(' '.join('$rtl/' + f.split('/')[-1] for f in json.load(open('grade150/design.json'))['files']))")
for file in $files; do
    test -f $file || { echo "no RTL file $file"; exit 1; }
done

# the testbench is one large C++ unit: unoptimized it builds in about a
# minute instead of a quarter of an hour, and its runs take seconds
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module vdcm_edec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 4 --build \
    "$models" $files $tb > "$out/build.log" 2>&1 \
    || { echo "the build failed, see $out/build.log"; exit 1; }

status=0
for run in $runs; do
    log=$out/$run.log
    "$out/obj/bench" +verilator+seed+1 +test=$run +link_period_ns=8.333 +period_ns=6.666 > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    figures=$(grep -E "^FIGURE " "$log" | cut -d' ' -f2- | tr '\n' ' ')
    first=$(grep -m1 -E "^ERROR|Assertion failed|%Error" "$log" | cut -c1-200)
    echo "$run: ${verdict:-no verdict} ${figures}${first}"
    if [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
