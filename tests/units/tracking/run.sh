#!/bin/sh
# Tracking unit test, run from the repository root
set -e

build=${BUILD_DIR:-build/frontend}/tracking
mkdir -p "$build"

echo "run: vectors from the reference model"
python3 tests/units/timing/front_vectors.py "$build" "${SEED:-1}"

echo "run: building the testbench"
${BENCH_VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_tracking -Mdir "$build/obj" \
    -o tb_tracking tests/units/tracking/tb_tracking.v rtl/tracking/tracking.v rtl/tracking/tracking_cordic.v \
    > "$build/build.log"

echo "run: simulating"
"$build/obj/tb_tracking" +vectors="$build" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"
