#!/bin/sh
# Resampler unit test
set -eu

build=${BUILD_DIR:-build/window}/resampler
seed=${SEED:-1}

echo "generating vectors in $build"
python3 tests/units/resampler/farrow_vectors.py "$build" "$seed"

echo "building testbench"
if ! ${BENCH_VERILATE:-verilator} --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_resampler --Mdir "$build/obj" -o tb_resampler \
    tests/units/resampler/tb_resampler.v rtl/resampler/resampler.v > "$build/verilator.log" 2>&1; then
    cat "$build/verilator.log"
    echo "FAIL: testbench did not build"
    exit 1
fi

echo "running testbench"
"$build/obj/tb_resampler" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"$seed"
