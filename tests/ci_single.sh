#!/usr/bin/env bash
# Continuous integration checks of the single-engine derivative
set -uo pipefail
cd "$(dirname "$0")/.."
. tests/ci_disk.sh

threads=${THREADS:-6}
passed=0
failed=0
failures=()

# Run one named check and keep its result
check() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci single: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci single: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci single: $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Pass a sign-off run only on an accepted verdict, which is its last line
signoff_single_verdict() {
    local log=$1
    shift
    signoff run signoff/chios_ofdr_single.toml -j "$threads" "$@" > "$log" 2>&1
    local status=$?
    tail -n 12 "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Derived sources, the bench's design description and case data
check single-source make single-source single-bench-source

# Engine A's result control alone, and the bad inputs of the derivative's own bench checks
check single-units make single-units
check single-units-bad make single-units-bad

# The derivative's own bench runs, with its fold order and held-back checkers
check single-bench make single-bench

# Flow at full size through detailed routing, its gate and the floorplan rules
check single-flow make THREADS="$threads" single-final
check single-flow-gate python3 tests/flow_gate.py build/chios_ofdr_single chios_ofdr_single
check single-floorplan-rules make THREADS="$threads" single-floorplan-rules
prune_build build/chios_ofdr_single final.def

# The bench's sign-off. The released layout is compared byte for byte with its release, so the checks of its routed
# netlist are not run again.
rm -rf build/signoff/ci_single_function
check single-signoff-function signoff_single_verdict build/ci/single_function.log \
    --only lock,design,bench --out build/signoff/ci_single_function

echo "ci single: ${failures[*]:-no failures}"
echo "ci single: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
