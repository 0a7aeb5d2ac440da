#!/bin/sh
# Four-state run of the delay line from an unknown start
set -u
cd "$(dirname "$0")/../../.."
name=four_state
build=${BUILD_DIR:-build/release_1_3_units/$name}
release=${RELEASE_RTL:-${SOURCE_DIR:-.}/release_1_3/rtl}
mkdir -p $build
if [ -z "${SIM_FOUR_STATE:-}" ]; then
    echo "$name: FAIL (SIM_FOUR_STATE is not set; run through make)"
    exit 1
fi
timeout 300 $SIM_FOUR_STATE --top tb_four_state release_1_3/units/four_state/tb_four_state.sv \
    $release/lib/gated_delay_line.v rtl/lib/clock_gate.v tests/units/axi/sg13g2_slgcp_1.v > $build/run.log 2>&1
status=$?
grep -v "^- " $build/run.log | tail -8
if [ $status -eq 0 ] && grep -q "^PASS$" $build/run.log; then
    echo "$name: PASS"
    exit 0
fi
if grep -q "^unknown output" $build/run.log; then
    echo "$name: FAIL (mismatch)"
else
    echo "$name: FAIL (no result)"
fi
exit 1
