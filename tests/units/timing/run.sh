#!/bin/sh
# Front-end unit test, run from the repository root
set -e

build=${BUILD_DIR:-build/frontend}/timing
mkdir -p "$build"

echo "run: vectors from the reference model"
python3 tests/units/timing/front_vectors.py "$build" "${SEED:-1}"

echo "run: building the testbench"
${BENCH_VERILATE:-verilator} --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_timing -Mdir "$build/obj" \
    -o tb_timing tests/units/timing/tb_timing.v \
    rtl/tracking/tracking.v rtl/tracking/tracking_cordic.v \
    rtl/timing/timing_unit.v rtl/timing/timing_divider.v rtl/timing/timing_prefix_adder.v \
    rtl/beat_delay/beat_delay.v > "$build/build.log"

echo "run: simulating"
"$build/obj/tb_timing" +vectors="$build" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"
