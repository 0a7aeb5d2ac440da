#!/usr/bin/env bash
# Base-layer check on cases built from a routed layout
set -uo pipefail
if [ $# -lt 2 ]; then
    echo "usage: $0 BASE.gds WORK_DIR [TOP]" >&2
    exit 2
fi
base_gds=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
top=${3:-chios_ofdr}
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
python=${PYTHON_EXE:-python3}
status=0

# Write GDS copies with a moved cell, an Activ shape and a Metal2 shape
rm -f "$work/metal.gds" "$work/metal.layer" "$work/activ.gds" "$work/moved.gds" "$work/truncated.gds"
"$python" - "$base_gds" "$work" "$top" <<'EOF' || status=1
import os
import sys

import klayout.db as db

sys.path.insert(0, "scripts")
import base_layers  # noqa: E402

gds, work, top_name = sys.argv[1:4]
layers = base_layers.LayerSet(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                           "sg13g2.lyp"))
numbers = {name: key for key, name in layers.names.items()}
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
site = round(0.48 / layout.dbu)

# Add a Metal2 rectangle and note its layer for the table check
metal = numbers["Metal2.drawing"]
shapes = top.shapes(layout.layer(*metal))
box = shapes.insert(db.DBox(100, 100, 101, 101))
layout.write(os.path.join(work, "metal.gds"))
with open(os.path.join(work, "metal.layer"), "w") as handle:
    handle.write(f"Metal2.drawing {metal[0]}/{metal[1]}\n")
print(f"base layer cases: metal adds Metal2 box {box.dbox} on {metal[0]}/{metal[1]}", flush=True)
shapes.erase(box)

# Add an Activ rectangle
shapes = top.shapes(layout.layer(*numbers["Activ.drawing"]))
box = shapes.insert(db.DBox(100, 100, 101, 101))
layout.write(os.path.join(work, "activ.gds"))
print(f"base layer cases: gds_activ adds Activ box {box.dbox}", flush=True)
shapes.erase(box)

# Move one standard cell by one site
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        break
else:
    sys.exit("base layer cases: no standard cell in the top cell")
before = instance.dcplx_trans
instance.transform(db.Trans(site, 0))
layout.write(os.path.join(work, "moved.gds"))
print(f"base layer cases: gds_moved moves {instance.cell.name} from {before} to {instance.dcplx_trans}", flush=True)
EOF

# Cut a copy of the base short, so that it cannot be read
head -c 1000000 "$base_gds" > "$work/truncated.gds"
rm -f "$work/missing.gds"

# Run one case and check its verdict and reason
run_case() {
    local name=$1 expect=$2 reason=$3 gds=$4
    echo "base layer cases: $name runs"
    "$python" scripts/base_layers.py --base-gds "$base_gds" --gds "$gds" --top "$top" --out "$work/$name" \
        > "$work/$name.log" 2>&1
    local code=$?
    local verdict
    verdict=$(grep -E '^base layers: (PASS|FAIL)' "$work/$name.log" | tail -n 1)
    echo "base layer cases: $name: exit $code, $verdict"
    if [ "$expect" = pass ]; then
        [ $code -eq 0 ] && [[ $verdict == "base layers: PASS"* ]] && return 0
    else
        [ $code -eq "$expect" ] && [[ $verdict == "base layers: FAIL"* ]] && [[ $verdict == *"$reason"* ]] && return 0
    fi
    echo "base layer cases: FAIL: $name did not give the expected result ($expect, $reason)"
    status=1
    return 1
}

# Check the rows of a case's table (name, GDS, removed, added)
check_table() {
    local name=$1
    shift
    local table=$work/$name/changed_layers.txt
    local expected actual
    expected=$(printf '%s\n' "$@")
    if [ -f "$table" ] && [ -f "$work/$name/changed_layers.rst" ]; then
        actual=$(awk 'listed { print $1, $2, $(NF - 1), $NF } /^Layer / { listed = 1 }' "$table")
    else
        actual="no table"
    fi
    if [ "$actual" = "$expected" ]; then
        echo "base layer cases: $name: table lists ${expected:-no layer}"
        return 0
    fi
    echo "base layer cases: FAIL: $name table lists [${actual//$'\n'/; }], expected [${expected//$'\n'/; }]"
    status=1
}

run_case good pass "" "$base_gds" && check_table good
read -r metal_name metal_key < "$work/metal.layer" || { metal_name=unknown; metal_key=unknown; }
run_case metal pass "" "$work/metal.gds" && check_table metal "$metal_name $metal_key 0 1"
run_case gds_moved 1 "gds instances of base cells differ in 1 cell ($top)" "$work/moved.gds"
run_case gds_activ 1 "gds shapes differ in 1 cell on Activ.drawing 1/0" "$work/activ.gds" \
    && check_table gds_activ "Activ.drawing 1/0 0 1"
run_case missing_gds 2 "no layout $work/missing.gds" "$work/missing.gds"
run_case unreadable_gds 2 "cannot read $work/truncated.gds" "$work/truncated.gds"

if [ $status -eq 0 ]; then
    echo "base layer cases: PASS, the good and metal cases pass with their tables, every bad case fails for its reason"
else
    echo "base layer cases: FAIL"
fi
exit $status
