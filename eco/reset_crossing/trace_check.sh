#!/bin/bash
# usage: eco/reset_crossing/trace_check.sh OUT_DIR MODELS
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
cd "$(dirname "$0")/../.." || exit 1
runs="workload stalls dense biggroups skipped headers resets registers fill live_resets start_resets picture_rate"
before=$out/release_1.4
after=$out/release_1.5
start=$(date +%s)
mkdir -p "$out"

# both builds at once, two compile jobs each
JOBS=2 eco/read_on_demand/trace_bench.sh "$before" "$models" build/eco/config_reset/src/design.json $runs \
    > "$out/release_1.4.log" 2>&1 &
before_job=$!
JOBS=2 eco/read_on_demand/trace_bench.sh "$after" "$models" build/eco/reset_crossing/src/design.json $runs \
    > "$out/release_1.5.log" 2>&1 &
after_job=$!
wait $before_job
wait $after_job

status=0
for release in 1.4 1.5; do
    if grep -q "build failed\|^no " "$out/release_$release.log"; then
        echo "release $release: $(head -1 "$out/release_$release.log")"
        status=1
    fi
done

# every run must pass on both releases and leave equal traces
for run in $runs; do
    before_verdict=$(grep -E "^BENCH (PASS|FAIL)" "$before/$run.log" 2>/dev/null | tail -1)
    after_verdict=$(grep -E "^BENCH (PASS|FAIL)" "$after/$run.log" 2>/dev/null | tail -1)
    compare=$(python3 eco/read_on_demand/trace_compare.py "$before/$run.trace" "$after/$run.trace" \
        --top build/eco/reset_crossing/src/rtl/vdcm_edec.sv)
    compare_status=$?
    echo "$run: $compare" | head -1
    echo "$compare" | tail -n +2
    if [ $compare_status -ne 0 ]; then
        status=1
    fi
    if [ "$before_verdict" != "BENCH PASS" ] || [ "$after_verdict" != "BENCH PASS" ]; then
        echo "$run: release 1.4 ${before_verdict:-no verdict}, release 1.5 ${after_verdict:-no verdict}"
        status=1
    fi
done

echo "trace check took $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
    echo "TRACE CHECK PASS"
else
    echo "TRACE CHECK FAIL"
fi
exit $status
