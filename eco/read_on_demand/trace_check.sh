#!/bin/bash
# usage: eco/read_on_demand/trace_check.sh OUT_DIR MODELS
set -u
out=$(readlink -m "$1")
models=$(readlink -m "$2")
cd "$(dirname "$0")/../.." || exit 1
here=eco/read_on_demand
runs="workload stalls dense biggroups skipped headers resets registers fill live_resets start_resets picture_rate"
grade=$out/release_1.2
rod=$out/release_1.3
start=$(date +%s)
mkdir -p "$out"

# both builds at once, two compile jobs each
JOBS=2 $here/trace_bench.sh "$grade" "$models" grade150/design.json $runs > "$out/release_1.2.log" 2>&1 &
grade_job=$!
JOBS=2 $here/trace_bench.sh "$rod" "$models" build/eco/read_on_demand/src/design.json $runs > "$out/release_1.3.log" 2>&1 &
rod_job=$!
wait $grade_job
wait $rod_job

status=0
for release in 1.2 1.3; do
    if grep -q "build failed\|^no " "$out/release_$release.log"; then
        echo "release $release: $(head -1 "$out/release_$release.log")"
        status=1
    fi
done

# every run must pass on both releases and leave equal traces
for run in $runs; do
    grade_verdict=$(grep -E "^BENCH (PASS|FAIL)" "$grade/$run.log" 2>/dev/null | tail -1)
    rod_verdict=$(grep -E "^BENCH (PASS|FAIL)" "$rod/$run.log" 2>/dev/null | tail -1)
    compare=$(python3 $here/trace_compare.py "$grade/$run.trace" "$rod/$run.trace" --top build/grade150/src/rtl/vdcm_edec.sv)
    compare_status=$?
    echo "$run: $compare" | head -1
    echo "$compare" | tail -n +2
    if [ $compare_status -ne 0 ]; then
        status=1
    fi
    if [ "$grade_verdict" != "BENCH PASS" ] || [ "$rod_verdict" != "BENCH PASS" ]; then
        echo "$run: release 1.2 ${grade_verdict:-no verdict}, release 1.3 ${rod_verdict:-no verdict}"
        status=1
    fi
done

# port B reads per word taken in the workload run
echo "release 1.3 workload:"
python3 $here/reads_per_take.py "$rod/workload.counts" || status=1

# release 1.2 gives the figure before the change, and must be over the bar
echo "release 1.2 workload:"
before=$(python3 $here/reads_per_take.py "$grade/workload.counts")
echo "$before"
if ! echo "$before" | grep -q "^READS PER TAKE FAIL: .* above "; then
    echo "release 1.2 is not over the bar, so the count cannot tell the releases apart"
    status=1
fi

echo "trace check took $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
    echo "TRACE CHECK PASS"
else
    echo "TRACE CHECK FAIL"
fi
exit $status
