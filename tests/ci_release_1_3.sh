#!/usr/bin/env bash
# Continuous integration checks of Release 1.3
set -uo pipefail
cd "$(dirname "$0")/.."
. tests/ci_disk.sh

threads=${THREADS:-4}
passed=0
failed=0
failures=()

# Run one named check and keep its result
check() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci 1.3: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci 1.3: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci 1.3: $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Pass a sign-off run only on an accepted verdict, which is its last line
signoff_verdict() {
    local log=$1
    shift
    signoff run signoff/chios_ofdr_1_3.toml -j "$threads" "$@" > "$log" 2>&1
    local status=$?
    tail -n 12 "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# The changed units against Release 1.1's, their planted faults, and the Release 1.1 bench on the copy, which make
# release-1-3-source has written before this script starts; Release 1.4 takes the same copy
check release-1-3-units make release-1-3-units
check release-1-3-units-bad make release-1-3-units-bad
check release-1-3-bench make release-1-3-bench
rm -rf build/signoff/ci_1_3_function
check release-1-3-signoff-function signoff_verdict build/ci/function_1_3.log \
    --only lock,design,bench --out build/signoff/ci_1_3_function

# Flow at full size through detailed routing at make's thread counts, for the byte-for-byte comparison of its final
# DEF with the release's; the checks of the routed netlist run on Release 1.4, which lays out the same netlist
check release-1-3-flow make release-1-3-final
prune_build build/chios_ofdr_1_3 final.def synth.v

echo "ci 1.3: ${failures[*]:-no failures}"
echo "ci 1.3: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
