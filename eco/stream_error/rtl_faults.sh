#!/bin/bash
# Runs the block testbench on a copy of the patched sources with no fault and
# on copies each with one deliberate RTL fault from eco/stream_error/faults,
# and prints each run's verdict with its first error. The copy with no fault
# must pass every run, and every fault must fail at least one.
# MODELS is the cell and SRAM model file of a sign-off bench run on the
# release 1.1 configuration (models.sv in the run's bench folder).
# usage: eco/stream_error/rtl_faults.sh OUT_DIR MODELS [FAULT.patch ...]
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
shift 2
faults=("$@")
if [ ${#faults[@]} -eq 0 ]; then
    faults=(eco/stream_error/faults/*.patch)
fi
src=build/eco/stream_error/src
mkdir -p "$out"
test -f $src/design.json || { echo "no patched sources, run make eco-sources first"; exit 1; }
test -f "$models" || { echo "no model file $models"; exit 1; }

status=0
for patch in none "${faults[@]}"; do
    name=$(basename "$patch" .patch)
    [ "$patch" = none ] && name=no_fault
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r $src "$dir/src"
    if [ "$patch" != none ]; then
        patch -p1 -s -d "$dir/src" < "$patch" || { echo "$name: the patch does not apply"; status=1; continue; }
    fi
    files=$(python3 -c "import json; print(' '.join(f.replace('$src/', '$dir/src/') for f in json.load(open('$src/design.json'))['files']))")
    # the testbench is one large C++ unit: unoptimized it builds in about a
    # minute instead of a quarter of an hour, and its runs take seconds
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$dir/obj" --cc --main --exe --prefix Vbench \
        --top-module vdcm_edec_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 4 --build \
        "$models" $files "$dir/src/tb/vdcm_edec_tb.sv" > "$dir/build.log" 2>&1 \
        || { echo "$name: the build failed"; status=1; continue; }
    failed=0
    for run in workload headers resets registers live_resets start_resets; do
        "$dir/obj/bench" +verilator+seed+1 +test=$run +period_ns=8.695 > "$dir/$run.log" 2>&1
        verdict=$(grep -E "BENCH (PASS|FAIL)" "$dir/$run.log" | tail -1)
        first=$(grep -m1 -E "^ERROR" "$dir/$run.log" | cut -c1-200)
        echo "$name $run: ${verdict:-no verdict} $first"
        if [ "$verdict" != "BENCH PASS" ]; then
            failed=1
        fi
    done
    if [ "$patch" = none ] && [ $failed -eq 1 ]; then
        echo "$name: FAILS"
        status=1
    elif [ "$patch" != none ] && [ $failed -eq 0 ]; then
        echo "$name: NOT CAUGHT"
        status=1
    fi
done
exit $status
