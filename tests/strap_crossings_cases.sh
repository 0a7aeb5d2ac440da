#!/usr/bin/env bash
# Feed-point script on its cases
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/strap_crossings
scratch=build/ci/strap_crossings
mkdir -p $scratch
status=0

# expect the small layout to give its known points
if python3 scripts/strap_crossings.py $cases/small.def $scratch/small.toml && cmp -s $scratch/small.toml $cases/small.toml; then
    echo "strap crossings cases: small.def gives its points"
else
    echo "strap crossings cases: FAIL: small.def does not give the points of small.toml"
    status=1
fi

# expect a layout without ground stripes to fail
if python3 scripts/strap_crossings.py $cases/missing_vss.def $scratch/missing_vss.toml; then
    echo "strap crossings cases: FAIL: missing_vss.def was accepted"
    status=1
else
    echo "strap crossings cases: missing_vss.def is rejected"
fi
exit $status
