#!/usr/bin/env bash
# Gate of the Release 1.1 ECO on its cases: the good one passes, each bad one fails
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/eco_gate
status=0
if python3 tests/eco_gate.py $cases/good $cases/good/config.toml > /dev/null; then
    echo "eco gate cases: good passes"
else
    echo "eco gate cases: FAIL: good was rejected"
    status=1
fi
for bad in moved negative_hold router_violations shift_negative_hold except_mismatch unparsed missing_mode; do
    if python3 tests/eco_gate.py $cases/$bad $cases/$bad/config.toml > /dev/null 2>&1; then
        echo "eco gate cases: FAIL: $bad was accepted"
        status=1
    else
        echo "eco gate cases: $bad is rejected"
    fi
done
exit $status
