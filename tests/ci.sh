#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."
. tests/ci_disk.sh

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named check and keep its result
check() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Pass a sign-off run only on an accepted verdict, which is its last line
signoff_verdict() {
    local log=$1
    shift
    signoff run signoff/chios_ofdr.toml -j "$threads" "$@" > "$log" 2>&1
    local status=$?
    tail -n 25 "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Take the simulator of the benches from make
if [ -z "${BENCH_VERILATE:-}" ]; then
    echo "ci: BENCH_VERILATE is not set; run the checks through make ci"
    exit 1
fi

mkdir -p build/ci
echo "ci: $(disk_free) free at the start"

# The Release 1.3 copy, which the checks of Releases 1.3 and 1.4 beside these both read
check release-1-3-source make release-1-3-source

# Run the single-engine derivative's, Release 1.3's and Release 1.4's checks beside the block's. Every layout is built
# at make's thread counts, with which it was released, so that its final DEF can be compared byte for byte; Release
# 1.4 is also checked in full.
THREADS=${SINGLE_THREADS:-4} bash tests/ci_single.sh > build/ci/single.log 2>&1 &
single_pid=$!
THREADS=${RELEASE_1_3_THREADS:-4} bash tests/ci_release_1_3.sh > build/ci/release_1_3.log 2>&1 &
release_1_3_pid=$!
THREADS=${RELEASE_1_4_THREADS:-4} bash tests/ci_release_1_4.sh > build/ci/release_1_4.log 2>&1 &
release_1_4_pid=$!

# Reference model and unit benches
check model python3 model/check_model.py
for unit in tests/units/*/run.sh; do
    check "unit $(basename "$(dirname "$unit")")" sh "$unit"
done

# Top-level bench on the RTL, with the checkers that sign-off's runs leave out
check bench bash tests/run_bench.sh
check bench-checks-bad make bench-checks-bad

# Sign-off of the sources and the bench
rm -rf build/signoff/ci_function build/signoff/ci_early
check signoff-function signoff_verdict build/ci/function.log --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Flow at full size through detailed routing, and the checks on its result
check flow make final
check flow-gate python3 tests/flow_gate.py build/chios_ofdr
check flow-gate-cases bash tests/flow_gate_cases.sh
check floorplan-rules make check-floorplan
check floorplan-rules-bad make check-floorplan-bad
check reset-check make reset-check
check scan-flush make scan-flush
check clock-report make clock-report
check idle-power-cases make idle-power-cases
check power-sources make check-power-sources
check strap-crossings-cases bash tests/strap_crossings_cases.sh
check grid-current-cases make grid-current-cases
check views make -j4 THREADS=2 views
check views-check make check-views check-views-bad
check views-trial make THREADS="$threads" views-trial views-trial-bad
prune_build build/views_trial
check antenna-strict-cases make antenna-strict-bad

# Release 1.1 frame skip: the patched copy, its benches, the ECO stage on the 1.0 final database, its gate and checks
check frame-skip-source make frame-skip-source
check frame-skip-bench make frame-skip-bench
check frame-skip-units make frame-skip-units
check eco-diff-cases bash tests/eco_diff_cases.sh
check frame-skip-eco make frame-skip
check frame-skip-gate make frame-skip-gate
check frame-skip-gate-cases bash tests/eco_gate_cases.sh
check frame-skip-bad make frame-skip-bad
prune_build build/frame_skip final.def
prune_build build/chios_ofdr final.def

# Take the results of the checks that ran beside these
take_results() {
    local pid=$1 log=$2 prefix=$3 name=$4
    wait "$pid"
    local status=$?
    grep "^$prefix:" "$log"
    local sub_passed sub_failed
    sub_passed=$(sed -n "s/^$prefix: \([0-9]*\) passed, \([0-9]*\) failed\$/\1/p" "$log")
    sub_failed=$(sed -n "s/^$prefix: \([0-9]*\) passed, \([0-9]*\) failed\$/\2/p" "$log")
    if [ -z "$sub_passed" ] || [ -z "$sub_failed" ]; then
        echo "ci: the $name checks left no summary"
        failed=$((failed + 1))
        failures+=("$name")
    else
        passed=$((passed + sub_passed))
        failed=$((failed + sub_failed))
        [ "$sub_failed" -eq 0 ] || failures+=("$name")
        if [ "$status" -ne 0 ] && [ "$sub_failed" -eq 0 ]; then
            failed=$((failed + 1))
            failures+=("$name exit $status")
        fi
    fi
}
take_results "$single_pid" build/ci/single.log "ci single" single-engine
take_results "$release_1_3_pid" build/ci/release_1_3.log "ci 1.3" "Release 1.3"
take_results "$release_1_4_pid" build/ci/release_1_4.log "ci 1.4" "Release 1.4"

# Release 1.4 lays out Release 1.3's synthesized netlist
check release-1-4-netlist cmp build/chios_ofdr_1_3/synth.v build/chios_ofdr_1_4/synth.v

# The released layouts, byte for byte: Releases 1.0 and 1.1 from this script, 1.2 to 1.4 from the scripts beside it
check released-layouts sha256sum --check tests/cases/released/final_defs.sha256
check released-layouts-bad make released-check-bad

echo "ci: $(disk_free) free at the end"
echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
