#!/bin/sh
# Engine A result control unit test
set -eu

# Take the derived RTL and the frame patterns of its Release 1.1 unit bench
here=$(cd "$(dirname "$0")" && pwd)
source=${SOURCE_DIR:-build/single/src}
build=${BUILD_DIR:-build/single_units}/result_control
seed=${SEED:-1}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "generating vectors in $build"
python3 "$source/tests/units/result_control/frame_vectors.py" "$build" "$seed"

echo "building testbench on $source"
if ! ${BENCH_VERILATE:-verilator} --binary --timing --assert --x-assign unique --x-initial unique --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module tb_result_control_single --Mdir "$build/obj" \
    -o tb_result_control_single \
    "$here/tb_result_control_single.sv" \
    "$source/rtl/fft/fft_engine.v" "$source/rtl/fft/fft_dual_port_stage.v" "$source/rtl/fft/fft_paired_stage.v" \
    "$source/rtl/fft/fft_flop_stages.v" "$source/rtl/fft/fft_butterfly.v" "$source/rtl/fft/fft_twiddle.v" \
    "$source/rtl/fft/fft_twiddle_diagonal.v" "$source/rtl/fft/fft_twiddle_rom.v" \
    "$source/rtl/fft/fft_result_control.v" \
    "$source/rtl/lib/sram_2p_256x32.v" "$source/rtl/lib/sram_1p_64x64.v" "$source/rtl/lib/sram_1p_512x64.v" \
    "$models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/build.log" 2>&1; then
    grep -m 10 -i 'error' "$build/build.log" || tail -20 "$build/build.log"
    echo "FAIL: testbench did not build"
    exit 1
fi

echo "running testbench"
start=$(date +%s)
"$build/obj/tb_result_control_single" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    | tee "$build/run.log"
if grep -q '^FAIL' "$build/run.log" || ! grep -q '^PASS' "$build/run.log"; then
    echo "result_control single: FAIL after $(( $(date +%s) - start )) s"
    exit 1
fi
echo "result_control single: PASS in $(( $(date +%s) - start )) s"
