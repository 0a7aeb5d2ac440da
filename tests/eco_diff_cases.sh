#!/usr/bin/env bash
# The difference cut and the ordering of the differences of several rounds, on small netlists
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/eco_diff
scratch=build/ci/eco_diff
rm -rf $scratch && mkdir -p $scratch
lib="--lib ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
status=0

# both flip-flops become buffers from new inputs, in both netlists, and nothing else changes
if python3 scripts/eco_diff.py cut-points --old $cases/old.v --new $cases/new.v --points $cases/points.txt \
       --out-old $scratch/old.v --out-new $scratch/new.v $lib > $scratch/cut.log 2>&1 \
   && python3 - $scratch/old.v $scratch/new.v <<'CHECK'
import sys
sys.path.insert(0, "scripts")
import eco_netlist
for path in sys.argv[1:]:
    n = eco_netlist.read(path)
    cells = sorted((name, cell) for name, (cell, pins) in n.instances.items())
    assert [c for _, c in cells].count("sg13g2_dfrbpq_1") == 0, f"{path}: a flip-flop is left"
    want = {"eco_seen_0_buffer": {"A": "eco_seen_0", "X": "q1"}, "eco_seen_1_buffer": {"A": "eco_seen_1", "X": "z"}}
    for name, pins in want.items():
        assert n.instances[name][1] == pins, f"{path}: {name} is {n.instances.get(name)}"
    assert [p[1] for p in n.ports][-2:] == ["eco_seen_0", "eco_seen_1"], f"{path}: ports {n.ports}"
    assert len(n.instances) == 4, f"{path}: {len(n.instances)} instances"
CHECK
then
    echo "eco diff cases: points.txt is cut to two buffers from new inputs"
else
    cat $scratch/cut.log
    echo "eco diff cases: FAIL: points.txt was not cut as expected"
    status=1
fi

# a gate and a pin other than the data input are refused
for bad in points_gate points_pin; do
    if python3 scripts/eco_diff.py cut-points --old $cases/old.v --new $cases/new.v --points $cases/$bad.txt \
           --out-old $scratch/$bad.old.v --out-new $scratch/$bad.new.v $lib > $scratch/$bad.log 2>&1; then
        echo "eco diff cases: FAIL: $bad.txt was cut"
        status=1
    else
        echo "eco diff cases: $bad.txt is refused: $(tail -1 $scratch/$bad.log)"
    fi
done

# the union of two rounds comes in the new netlist's order, and a difference listed twice is refused
if python3 scripts/eco_diff.py order --new $cases/new.v --points $cases/round_1.txt $cases/round_2.txt \
       --out $scratch/ordered.txt > $scratch/order.log 2>&1 && cmp -s $scratch/ordered.txt $cases/ordered.txt; then
    echo "eco diff cases: two rounds give ordered.txt"
else
    cat $scratch/order.log
    echo "eco diff cases: FAIL: two rounds do not give ordered.txt"
    status=1
fi
if python3 scripts/eco_diff.py order --new $cases/new.v --points $cases/round_1.txt $cases/round_1.txt \
       --out $scratch/twice.txt > $scratch/twice.log 2>&1; then
    echo "eco diff cases: FAIL: a difference listed by two rounds was taken"
    status=1
else
    echo "eco diff cases: a difference listed by two rounds is refused: $(tail -1 $scratch/twice.log)"
fi
exit $status
