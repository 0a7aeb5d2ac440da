#!/usr/bin/env bash
# Idle-power script on its cases
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/idle_power
status=0

# expect the good pair to pass
if python3 scripts/idle_power.py $cases/idle.json $cases/sustained.json > /dev/null; then
    echo "idle-power cases: idle.json passes"
else
    echo "idle-power cases: FAIL: idle.json was rejected"
    status=1
fi

# expect every bad idle report to fail
for bad in high other_layout no_macro failed wrong_run; do
    if python3 scripts/idle_power.py $cases/idle_$bad.json $cases/sustained.json > /dev/null; then
        echo "idle-power cases: FAIL: idle_$bad.json was accepted"
        status=1
    else
        echo "idle-power cases: idle_$bad.json is rejected"
    fi
done
exit $status
