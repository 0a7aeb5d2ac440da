#!/usr/bin/env bash
# Continuous integration checks of Releases 1.4 and 1.4.1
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
    echo "ci 1.4: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci 1.4: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci 1.4: $name FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Pass a sign-off run only on an accepted verdict, which is its last line
signoff_verdict() {
    local log=$1
    shift
    signoff run signoff/chios_ofdr_1_4.toml -j "$threads" "$@" > "$log" 2>&1
    local status=$?
    tail -n 12 "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_verdict_1_4_1() {
    local log=$1
    shift
    signoff run signoff/chios_ofdr_1_4_1.toml -j "$threads" "$@" > "$log" 2>&1
    local status=$?
    tail -n 12 "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# Layout at full size through the GDS at make's thread counts, its gate, the spare islands and port buffers, and the
# floorplan rules
check release-1-4-flow make release-1-4
check release-1-4-flow-gate python3 tests/flow_gate.py build/chios_ofdr_1_4 chios_ofdr
check release-1-4-ports make release-1-4-ports release-1-4-ports-bad
check release-1-4-floorplan-rules make release-1-4-floorplan-rules

# Early sign-off of the level's constraints and taps on the placed design
rm -rf build/signoff/ci_1_4_early
check release-1-4-signoff-early signoff_verdict build/ci/early_1_4.log \
    --early build/chios_ofdr_1_4/detail_place.def --out build/signoff/ci_1_4_early

# Equivalence, four-state reset, scan flush and clock report of the routed netlist
check release-1-4-checks make release-1-4-checks

# The abstract's pins against Release 1.1's, and the moved and renamed pins that the comparison must fail
check release-1-4-pins make release-1-4-pins release-1-4-pins-bad

# The base-layer check's failing cases: a moved cell, an added Activ shape, a missing and an unreadable GDS
check release-1-4-base-layers-bad make release-1-4-base-layers-bad
prune_build build/chios_ofdr_1_4/base_layers_cases

# Release 1.4.1: its copy and bench on the RTL, the change file derived again from the two syntheses, the metal-only
# stage on Release 1.4's routed database, and the changed layout's checks. The first metal-only trial is left to make
# (release-1-4-metal-eco), since this stage covers it.
check release-1-4-1-source make release-1-4-1-source
check release-1-4-1-bench make release-1-4-1-bench
check release-1-4-1-change make release-1-4-1-change
check release-1-4-1-flow make release-1-4-1
check release-1-4-1-checks make release-1-4-1-checks
check release-1-4-1-clock-compare make release-1-4-1-clock-compare release-1-4-1-clock-compare-bad
check release-1-4-1-base-layers make release-1-4-1-base-layers

# Sign-off's frozen table on the changed layout: base layers, clock tree, ports, pins and outline kept
rm -rf build/signoff/ci_1_4_1_frozen
check release-1-4-1-frozen signoff_verdict_1_4_1 build/ci/frozen_1_4_1.log --only frozen --out build/signoff/ci_1_4_1_frozen
prune_build build/chios_ofdr_1_4_1 final.def synth.v
prune_build build/chios_ofdr_1_4 final.def synth.v

echo "ci 1.4: ${failures[*]:-no failures}"
echo "ci 1.4: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
