#!/usr/bin/env bash
# Base-layer check on cases built from a routed layout
set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 BASE.gds BASE.def WORK_DIR [TOP]" >&2
    exit 2
fi
base_gds=$(realpath "$1")
base_def=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
top=${4:-chios_ofdr}
cd "$(dirname "$0")/.."
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
status=0

# Move one standard cell by one site in a DEF copy
awk '
/^UNITS DISTANCE MICRONS/ { site = 0.48 * $4 }
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !done && $3 ~ /^sg13g2_/ && $5 == "PLACED" && $6 == "(" {
    $7 += site; done = 1
    print "base layer cases: def_moved moves " $2 " to x " $7 > "/dev/stderr"
    print "    " $0
    next
}
{ print }
' "$base_def" 2>&1 > "$work/moved.def" || status=1

# Swap one master for a cell of the same size in a DEF copy
awk '
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !done && $3 == "sg13g2_nand2_1" {
    sub(/ sg13g2_nand2_1 /, " sg13g2_nor2_1 "); done = 1
    print "base layer cases: def_resized turns " $2 " into sg13g2_nor2_1" > "/dev/stderr"
}
{ print }
' "$base_def" 2>&1 > "$work/resized.def" || status=1

# Write GDS copies with a moved cell, an Activ shape and a Metal2 shape
python3 - "$base_gds" "$work" "$top" <<'EOF' || status=1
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

# Add a Metal2 rectangle
shapes = top.shapes(layout.layer(*numbers["Metal2.drawing"]))
box = shapes.insert(db.DBox(100, 100, 101, 101))
layout.write(os.path.join(work, "metal.gds"))
print(f"base layer cases: metal adds Metal2 box {box.dbox}", flush=True)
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

# Run one case and check its verdict and reason
run_case() {
    local name=$1 expect=$2 reason=$3 gds=$4 def=$5
    echo "base layer cases: $name runs"
    python3 scripts/base_layers.py --base-gds "$base_gds" --base-def "$base_def" --gds "$gds" --def "$def" \
        --top "$top" --out "$work/$name" > "$work/$name.log" 2>&1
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
}

run_case good pass "" "$base_gds" "$base_def"
run_case metal pass "" "$work/metal.gds" "$base_def"
run_case def_moved 1 "def components 1 moved" "$base_gds" "$work/moved.def"
run_case def_resized 1 "def components 1 resized" "$base_gds" "$work/resized.def"
run_case gds_moved 1 "gds instances of base cells differ in 1 cell ($top)" "$work/moved.gds" "$base_def"
run_case gds_activ 1 "gds shapes differ in 1 cell on Activ.drawing" "$work/activ.gds" "$base_def"
run_case missing_def 2 "no DEF" "$base_gds" "$work/missing.def"

if [ $status -eq 0 ]; then
    echo "base layer cases: PASS, the good and metal cases pass and every bad case fails for its reason"
else
    echo "base layer cases: FAIL"
fi
exit $status
