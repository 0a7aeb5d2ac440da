#!/bin/sh
# Run the Release 1.3 unit benches on the planted faults
set -u
cd "$(dirname "$0")/../.."
scratch=build/release_1_3_units/bad
status=0

patches=${FAULT_PATCHES:-"tests/cases/release_1_3/pointer_off_by_one.patch tests/cases/release_1_3/gate_late.patch
    tests/cases/release_1_3/count_no_reset.patch tests/cases/release_1_3/group_select_off.patch"}

# Name the benches that must fail a fault
# A count without its reset cannot show in the feedback line bench. A line keeps its delay from any count, and that
# bench compares data only once the lines hold words written after the start and the last release, so it must fail
# the beat delay bench, whose model of the line checks the order of the words read after a reset, and the four-state
# run, where the count stays unknown. The four-state run checks only that the outputs become known, so it runs on that
# fault alone.
must_fail() {
    case $1 in
        count_no_reset) echo beat_delay four_state;;
        *) echo feedback_lines beat_delay;;
    esac
}

for patch in $patches; do
    fault=$(basename $patch .patch)
    copy=$scratch/$fault
    required=$(must_fail $fault)

    # Plant the fault in a copy of the new units
    rm -rf $copy
    mkdir -p $copy/release_1_3
    cp -r release_1_3/rtl $copy/release_1_3/rtl
    if ! patch -s -p1 -d $copy < $patch > $copy/patch.log 2>&1; then
        cat $copy/patch.log
        echo "bad inputs: $fault: FAIL (the patch does not apply)"
        status=1
        continue
    fi
    echo "bad inputs: $fault planted, must fail $(echo $required | sed 's/ / and /')"

    # Expect each bench that can show the fault to fail on a mismatch
    caught=0
    benches="feedback_lines beat_delay"
    case " $required " in *" four_state "*) benches="$benches four_state";; esac
    for bench in $benches; do
        log=$copy/$bench.log
        case " $required " in *" $bench "*) needed=1;; *) needed=0;; esac
        if RELEASE_RTL=$copy/release_1_3/rtl BUILD_DIR=$copy/$bench sh release_1_3/units/$bench/run.sh > $log 2>&1; then
            if [ $needed -eq 1 ]; then
                echo "bad inputs: $fault, $bench: FAIL (the bench passed the fault)"
                status=1
            else
                echo "bad inputs: $fault, $bench: passed, as it can, because the fault cannot show there"
            fi
        elif grep -q "^$bench: FAIL (mismatch)$" $log; then
            echo "bad inputs: $fault, $bench: failed on a mismatch"
            caught=1
        else
            tail -5 $log
            echo "bad inputs: $fault, $bench: FAIL (the bench failed for another reason)"
            status=1
        fi
    done
    if [ $caught -eq 0 ]; then
        echo "bad inputs: $fault: FAIL (no bench caught the fault)"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "bad inputs: PASS"
else
    echo "bad inputs: FAIL"
fi
exit $status
