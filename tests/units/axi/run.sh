#!/bin/sh
# Build and run the AXI4-Lite slave testbench
set -e
cd "$(dirname "$0")/../../.."
build=build/control/axi
mkdir -p $build
${BENCH_VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal --top-module tb_axi -Mdir $build/obj \
    tests/units/axi/tb_axi.sv tests/units/axi/window_model.sv tests/units/axi/sg13g2_slgcp_1.v \
    rtl/axi/axi_slave.v rtl/sequencer/sequencer.v rtl/lib/reset_sync.v rtl/lib/clock_gate.v > $build/build.log 2>&1 \
    || { tail -30 $build/build.log; echo "axi: FAIL (build)"; exit 1; }
status=0
for seed in 1 2 3; do
    echo "run: seed $seed"
    $build/obj/Vtb_axi +verilator+seed+$seed > $build/run.log 2>&1 || true
    grep -v "^- " $build/run.log | head -40
    grep -q "^PASS$" $build/run.log || status=1
done
if [ $status -eq 0 ]; then echo "axi: PASS"; else echo "axi: FAIL"; fi
exit $status
