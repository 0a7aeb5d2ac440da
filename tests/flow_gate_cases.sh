#!/usr/bin/env bash
# Flow gate on its cases
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/flow_gate
status=0

# expect the good reports to pass
if python3 tests/flow_gate.py $cases/good > /dev/null; then
    echo "flow gate cases: good passes"
else
    echo "flow gate cases: FAIL: good was rejected"
    status=1
fi

# expect every bad case to fail
for bad in negative_slack router_violations missing_drc unparsed_drc missing_eco eco_router_violations unparsed_eco \
    shift_negative_slack; do
    if python3 tests/flow_gate.py $cases/$bad > /dev/null 2>&1; then
        echo "flow gate cases: FAIL: $bad was accepted"
        status=1
    else
        echo "flow gate cases: $bad is rejected"
    fi
done
exit $status
