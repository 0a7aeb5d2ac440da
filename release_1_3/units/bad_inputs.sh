#!/bin/sh
# Run the Release 1.3 unit benches on the planted faults
set -u
cd "$(dirname "$0")/../.."
scratch=build/release_1_3_units/bad
status=0

patches=${FAULT_PATCHES:-"tests/cases/release_1_3/pointer_off_by_one.patch tests/cases/release_1_3/gate_late.patch"}

for patch in $patches; do
    fault=$(basename $patch .patch)
    copy=$scratch/$fault

    # Plant the fault in a copy of the new units
    rm -rf $copy
    mkdir -p $copy/release_1_3
    cp -r release_1_3/rtl $copy/release_1_3/rtl
    if ! patch -s -p1 -d $copy < $patch > $copy/patch.log 2>&1; then
        cat $copy/patch.log
        for bench in feedback_lines beat_delay; do
            echo "bad inputs: $fault, $bench: FAIL (the patch does not apply)"
        done
        status=1
        continue
    fi

    # Expect each bench to fail on a mismatch
    for bench in feedback_lines beat_delay; do
        log=$copy/$bench.log
        if RELEASE_RTL=$copy/release_1_3/rtl BUILD_DIR=$copy/$bench sh release_1_3/units/$bench/run.sh > $log 2>&1; then
            echo "bad inputs: $fault, $bench: FAIL (the bench passed the fault)"
            status=1
        elif grep -q "^$bench: FAIL (mismatch)$" $log; then
            echo "bad inputs: $fault, $bench: failed on a mismatch, as it must ($(grep -c '^seed .*: FAIL (mismatch)$' $log) of 5 seeds)"
        else
            tail -5 $log
            echo "bad inputs: $fault, $bench: FAIL (the bench failed for another reason)"
            status=1
        fi
    done
done
exit $status
