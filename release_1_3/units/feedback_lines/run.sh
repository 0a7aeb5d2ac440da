#!/bin/sh
# Build and run the feedback line testbench against the Release 1.1 stages
set -u
cd "$(dirname "$0")/../../.."
name=feedback_lines
build=${BUILD_DIR:-build/release_1_3_units/$name}
source_dir=${SOURCE_DIR:-.}
reference=${REFERENCE_RTL:-$source_dir/rtl}
release=${RELEASE_RTL:-$source_dir/release_1_3/rtl}
mkdir -p $build

# Rename the reference stages
echo "build: reference from $reference, new stages from $release"
sed -e 's/^module fft_flop_stages\b/module ref_fft_flop_stages/' $reference/fft/fft_flop_stages.v > $build/ref_fft_flop_stages.v \
    && grep -q '^module ref_fft_flop_stages\b' $build/ref_fft_flop_stages.v \
    || { echo "$name: FAIL (build)"; exit 1; }

${BENCH_VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_feedback_lines -Mdir $build/obj \
    release_1_3/units/feedback_lines/tb_feedback_lines.sv tests/units/axi/sg13g2_slgcp_1.v \
    $build/ref_fft_flop_stages.v $release/fft/fft_flop_stages.v $release/lib/gated_delay_line.v \
    $reference/lib/clock_gate.v $reference/fft/fft_butterfly.v $reference/fft/fft_twiddle.v \
    $reference/fft/fft_twiddle_diagonal.v $reference/fft/fft_twiddle_rom.v > $build/build.log 2>&1 \
    || { tail -30 $build/build.log; echo "$name: FAIL (build)"; exit 1; }

# Default start on three seeds, random start on two
reasons=""
for run in "1" "2" "3" "4 +verilator+rand+reset+2 +random_state" "5 +verilator+rand+reset+2 +random_state"; do
    set -- $run
    seed=$1
    shift
    log=$build/run_$seed.log
    timeout 300 $build/obj/Vtb_feedback_lines +verilator+seed+$seed "$@" > $log 2>&1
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
if [ -z "$reasons" ]; then
    echo "$name: PASS"
    exit 0
fi
reasons=$(echo "$reasons" | sed -e 's/^ //' -e 's/,$//')
echo "$name: FAIL ($reasons)"
exit 1
