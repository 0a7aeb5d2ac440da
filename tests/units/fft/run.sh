#!/bin/sh
# FFT engine unit test
set -eu

build=${BUILD_DIR:-build/fft}/fft
seed=${SEED:-1}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "generating vectors in $build"
python3 tests/units/fft/fft_vectors.py "$build" "$seed"

echo "building testbench"
${BENCH_VERILATE:-verilator} --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module tb_fft_engine --Mdir "$build/obj" -o tb_fft_engine \
    tests/units/fft/tb_fft_engine.v tests/units/fft/tb_fft_reader.v \
    rtl/fft/fft_engine.v rtl/fft/fft_dual_port_stage.v rtl/fft/fft_paired_stage.v \
    rtl/fft/fft_flop_stages.v rtl/fft/fft_butterfly.v rtl/fft/fft_twiddle.v rtl/fft/fft_twiddle_diagonal.v \
    rtl/fft/fft_twiddle_rom.v rtl/fft/fft_result_control.v \
    rtl/lib/sram_2p_256x32.v rtl/lib/sram_1p_64x64.v rtl/lib/sram_1p_512x64.v \
    "$models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$build/verilator.log"

echo "running testbench"
"$build/obj/tb_fft_engine" +vectors="$build" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build/run.log"
if ! grep -q "^PASS" "$build/run.log"; then
    echo "FAIL: no PASS from the testbench"
    exit 1
fi
