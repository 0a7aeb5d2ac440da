#!/bin/sh
# Build and run the beat delay testbench against the Release 1.1 unit
set -u
cd "$(dirname "$0")/../../.."
name=beat_delay
build=${BUILD_DIR:-build/release_1_3_units/$name}
source_dir=${SOURCE_DIR:-.}
reference=${REFERENCE_RTL:-$source_dir/rtl}
release=${RELEASE_RTL:-$source_dir/release_1_3/rtl}
mkdir -p $build

# Rename the reference unit
echo "build: reference from $reference, new unit from $release"
sed -e 's/^module beat_delay\b/module ref_beat_delay/' $reference/beat_delay/beat_delay.v > $build/ref_beat_delay.v \
    && grep -q '^module ref_beat_delay\b' $build/ref_beat_delay.v \
    || { echo "$name: FAIL (build)"; exit 1; }

${BENCH_VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_beat_delay -Mdir $build/obj \
    release_1_3/units/beat_delay/tb_beat_delay.sv tests/units/axi/sg13g2_slgcp_1.v \
    $build/ref_beat_delay.v $release/beat_delay/beat_delay.v $release/lib/gated_delay_line.v \
    $reference/lib/clock_gate.v > $build/build.log 2>&1 \
    || { tail -30 $build/build.log; echo "$name: FAIL (build)"; exit 1; }

# Default start on three seeds, random start on two
# The line's count starts on an unused code in seed 5, which the reset at time zero must clear.
reasons=""
for run in "1" "2" "3" "4 +verilator+rand+reset+2 +random_state" "5 +verilator+rand+reset+2 +random_state"; do
    set -- $run
    seed=$1
    shift
    log=$build/run_$seed.log
    timeout 300 $build/obj/Vtb_beat_delay +verilator+seed+$seed "$@" > $log 2>&1
    grep -v "^- " $log | head -20
    if grep -q "^PASS$" $log; then
        continue
    elif grep -q "^FAIL: mismatch" $log; then
        reason=mismatch
    elif grep -q "^FAIL: too " $log || grep -q "^FAIL: data compared on too few" $log; then
        reason=coverage
    else
        reason="no result"
    fi
    echo "seed $seed: FAIL ($reason)"
    case " $reasons " in *" $reason,"*) ;; *) reasons="$reasons $reason,";; esac
done

# Require a random start on an unused code
if ! grep -q "^line count starts at .*, an unused code$" $build/run_4.log $build/run_5.log; then
    echo "no random start on an unused code of the count"
    reasons="$reasons no unused start,"
fi
if [ -z "$reasons" ]; then
    echo "$name: PASS"
    exit 0
fi
reasons=$(echo "$reasons" | sed -e 's/^ //' -e 's/,$//')
echo "$name: FAIL ($reasons)"
exit 1
