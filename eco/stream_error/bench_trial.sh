#!/bin/bash
# Runs every testbench run of the patched sources at three clock pairs and
# prints each run's verdict with the figures that it reports. A failing run is
# a result. The script fails only when the bench cannot be built or a run ends
# without a verdict.
# MODELS is the cell and SRAM model file of a sign-off bench run on the
# release 1.1 configuration (models.sv in the run's bench folder).
# usage: eco/stream_error/bench_trial.sh OUT_DIR MODELS
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
src=build/eco/stream_error/src
mkdir -p "$out"
test -f $src/design.json || { echo "no patched sources, run make eco-sources first"; exit 1; }
test -f "$models" || { echo "no model file $models"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('$src/design.json'))['files']))")
# the testbench is one large C++ unit: unoptimized it builds in about a
# minute instead of a quarter of an hour, and its runs take seconds
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module vdcm_edec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 4 --build \
    "$models" $files "$src/tb/vdcm_edec_tb.sv" > "$out/build.log" 2>&1 \
    || { echo "the build failed, see $out/build.log"; exit 1; }

# grade clocks, grade core with the rated link, rated clocks
pairs=("6.666 8.333" "6.666 10.416" "8.695 10.416")
runs="workload stalls dense biggroups skipped headers resets registers fill live_resets start_resets picture_rate"

status=0
for pair in "${pairs[@]}"; do
    read -r core link <<< "$pair"
    for run in $runs; do
        log=$out/$run.core$core.link$link.log
        "$out/obj/bench" +verilator+seed+1 +test=$run +period_ns=$core +link_period_ns=$link > "$log" 2>&1
        verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
        figures=$(grep -E "^FIGURE " "$log" | cut -d' ' -f2- | tr '\n' ' ')
        first=$(grep -m1 -E "^ERROR" "$log" | cut -c1-200)
        echo "core $core link $link $run: ${verdict:-no verdict} ${figures}${first}"
        if [ -z "$verdict" ]; then
            status=1
        fi
    done
done
exit $status
