#!/bin/bash
# usage: eco/read_on_demand/rtl_faults.sh OUT_DIR
# exits 0 only if the copy without a fault passes and every fault in
# eco/read_on_demand/faults is caught
set -u
if [ $# -ne 1 ]; then
    echo "usage: $0 OUT_DIR"
    exit 2
fi
out=$(readlink -m "$1")
rtl=build/eco/read_on_demand/src/rtl
faults=(eco/read_on_demand/faults/*.patch)
test -f $rtl/substream_fifo.sv || { echo "no patched RTL in $rtl, run make rod-sources first"; exit 1; }
test -f "${faults[0]}" || { echo "no fault patches in eco/read_on_demand/faults"; exit 1; }
mkdir -p "$out"

status=0
for patch in none "${faults[@]}"; do
    name=$(basename "$patch" .patch)
    [ "$patch" = none ] && name=nofault
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/src"
    cp -r $rtl "$dir/src/rtl"

    if [ "$patch" != none ] && ! patch -p1 -s -f -d "$dir/src" < "$patch" > "$dir/patch.log" 2>&1; then
        echo "$name: ERROR the patch does not apply ($(head -1 "$dir/patch.log"))"
        status=1
        continue
    fi

    make --no-print-directory rod-fifo-test ROD_FIFO_RTL="$dir/src/rtl" ROD_FIFO_DIR="$dir/test" > "$dir/make.log" 2>&1
    result=$?
    verdict=$(grep -E '^FIFO TEST (PASS|FAIL)' "$dir/make.log" | tail -1)
    first=$(grep -m1 -E '^ERROR' "$dir/make.log")
    [ -n "$first" ] || first=${verdict:-$(tail -1 "$dir/make.log")}

    # a pass needs the verdict line as well as the exit status, so that a run
    # that printed nothing is never taken for one
    if [ "$patch" = none ]; then
        if [ $result -eq 0 ] && [ "$verdict" = "FIFO TEST PASS" ]; then
            echo "nofault: PASS"
        else
            echo "nofault: FAIL (${first:0:200})"
            status=1
        fi
    elif [ $result -ne 0 ] && [ -n "$verdict" ] && [ "$verdict" != "FIFO TEST PASS" ]; then
        echo "$name: caught (${first:0:200})"
    elif [ $result -ne 0 ]; then
        echo "$name: ERROR the test did not run (${first:0:200})"
        status=1
    else
        echo "$name: NOT CAUGHT"
        status=1
    fi
done
exit $status
