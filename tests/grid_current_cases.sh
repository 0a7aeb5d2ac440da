#!/usr/bin/env bash
# Grid current script on its cases
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/grid_current
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
status=0

# expect the good currents to pass
if python3 scripts/grid_current.py $cases/good --lef "$lef" > /dev/null; then
    echo "grid current cases: good passes"
else
    echo "grid current cases: FAIL: good was rejected"
    status=1
fi

# expect a current over its limit and an unreadable file to fail
for bad in over unreadable; do
    if python3 scripts/grid_current.py $cases/$bad --lef "$lef" > /dev/null; then
        echo "grid current cases: FAIL: $bad was accepted"
        status=1
    else
        echo "grid current cases: $bad is rejected"
    fi
done
exit $status
