#!/bin/bash
# usage: eco/read_on_demand/trace_bench.sh OUT_DIR MODELS DESIGN_JSON [RUN ...]
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
design=$(readlink -m "$3")
shift 3
runs=${*:-workload stalls dense biggroups skipped headers resets registers fill live_resets start_resets picture_rate}
jobs=${JOBS:-4}
cd "$(dirname "$0")/../.." || exit 1
tb=build/eco/stream_error/src/tb/vdcm_edec_tb.sv
recorder=eco/read_on_demand/port_trace.sv
mkdir -p "$out"
test -f $tb || { echo "no patched testbench, run make eco-sources first"; exit 1; }
test -f "$models" || { echo "no model file $models"; exit 1; }
test -f "$design" || { echo "no design file $design"; exit 1; }

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || { echo "cannot read the file list of $design"; exit 1; }
for file in $files; do
    test -f $file || { echo "no RTL file $file"; exit 1; }
done

# the testbench's own build, unoptimized, with the recorder bound beside it
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module vdcm_edec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j "$jobs" --build \
    "$models" $files $tb $recorder > "$out/build.log" 2>&1 \
    || { echo "the build failed, see $out/build.log"; exit 1; }

status=0
for run in $runs; do
    log=$out/$run.log
    rm -f "$out/$run.trace" "$out/$run.counts"
    "$out/obj/bench" +verilator+seed+1 +test=$run +link_period_ns=8.333 +period_ns=6.666 \
        +port_trace="$out/$run.trace" +read_counts="$out/$run.counts" > "$log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    first=$(grep -m1 -E "^ERROR|Assertion failed|%Error" "$log" | cut -c1-200)
    echo "$run: ${verdict:-no verdict} $first"
    if [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
