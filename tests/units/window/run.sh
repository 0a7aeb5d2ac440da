#!/bin/sh
# Window unit test
set -eu

build=${BUILD_DIR:-build/window}/window
seed=${SEED:-1}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "generating vectors in $build"
python3 tests/units/window/window_vectors.py "$build" "$seed"

echo "building testbench"
if ! ${BENCH_VERILATE:-verilator} --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_window --Mdir "$build/obj" -o tb_window \
    tests/units/window/tb_window.v rtl/window/window_unit.v \
    rtl/lib/sram_1p_256x32.v rtl/lib/sram_2p_512x32.v \
    "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/verilator.log" 2>&1; then
    cat "$build/verilator.log"
    echo "FAIL: testbench did not build"
    exit 1
fi

echo "running testbench"
"$build/obj/tb_window" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"$seed"
