#!/bin/sh
# Build and run the readout testbench
set -e
cd "$(dirname "$0")/../../.."
build=build/control/readout
mkdir -p $build
python3 tests/units/readout/gen_vectors.py $build/vectors
${BENCH_VERILATE:-verilator} --binary --timing -j 4 -Wno-fatal --top-module tb_readout -Mdir $build/obj \
    tests/units/readout/tb_readout.sv tests/units/readout/engine_model.sv \
    rtl/readout/readout.v rtl/readout/readout_separate.v > $build/build.log 2>&1
status=0
for run in "+ready=100" "+ready=100 +staggered=1" "+ready=60" "+ready=25 +linger" "+ready=90 +staggered=1 +linger"; do
    echo "run: $run"
    $build/obj/Vtb_readout +words_a=$build/vectors/words_a.hex +words_b=$build/vectors/words_b.hex \
        +beats=$build/vectors/beats.hex +order=$build/vectors/order.hex $run > $build/run.log 2>&1 || true
    grep -v "^- " $build/run.log | head -20
    grep -q "^PASS$" $build/run.log || status=1
done
if [ $status -eq 0 ]; then echo "readout: PASS"; else echo "readout: FAIL"; fi
exit $status
