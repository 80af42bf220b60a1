#!/bin/bash
# Runs picture_rate and biggroups, which bring every substream's SRAM FIFO to
# its occupancy bound at fill target 64, on the grade's RTL and on a copy of it
# whose bound is one word lower. Both runs must pass on the RTL as it is and
# both must fail on the copy with the occupancy assertion, which shows that the
# runs reach the bound and that the assertion can fail.
# MODELS and RTL_DIR are those of grade150/bench.sh.
# usage: grade150/occupancy_check.sh OUT_DIR MODELS [RTL_DIR]
set -u
out=$(readlink -m "$1")
models=$2
rtl=${3:-build/grade150/src/rtl}
runs="picture_rate biggroups"
assertion=fifo_within_balance
mkdir -p "$out"

# copy with the bound cut by one word
cut=$out/cut_rtl
rm -rf "$cut"
mkdir -p "$cut"
cp "$rtl"/*.sv "$cut"/
sed -i "s/int'(fill_target) + 63 - LANE_BITS/int'(fill_target) - 1 - LANE_BITS/" "$cut/vdcm_edec.sv"
if ! grep -q "int'(fill_target) - 1 - LANE_BITS" "$cut/vdcm_edec.sv"; then
    echo "the bound in $rtl/vdcm_edec.sv was not found, no copy made"
    exit 1
fi

status=0

echo "RTL as it is:"
grade150/bench.sh "$out/bound" "$models" "$rtl" $runs
if [ $? -ne 0 ]; then
    status=1
fi

echo "bound cut by one word:"
grade150/bench.sh "$out/cut" "$models" "$cut" $runs
for run in $runs; do
    log=$out/cut/$run.log
    if [ ! -f "$log" ]; then
        echo "$run: no log, the copy was not run"
        status=1
    elif grep -q "^BENCH PASS" "$log" || ! grep -q "Assertion failed.*\.$assertion" "$log"; then
        echo "$run: did not fail on $assertion"
        status=1
    else
        echo "$run: fails on $assertion as it must"
    fi
done

if [ $status -eq 0 ]; then
    echo "occupancy check: PASS"
else
    echo "occupancy check: FAIL"
fi
exit $status
