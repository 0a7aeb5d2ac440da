#!/usr/bin/env bash
# Build and run the top-level testbench
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=7.8125
threads=4
files=${RTL_FILES:-rtl/files.f}

# Take the simulator from make, or Verilator when run alone
verilate=${BENCH_VERILATE:-verilator}

# Bind the checkers of design-internal signals, which a netlist run leaves out with BENCH_CHECKS=""
checks=${BENCH_CHECKS-tb/fold_order_checks.sv}

# Take the runs from the design description, so that this script and sign-off run the same ones
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs found in design.json"
  exit 1
fi

# build
mkdir -p "$build"
echo "building the bench in $build from $files, checkers: ${checks:-none}"
# shellcheck disable=SC2086
if ! $verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --x-initial unique --x-assign unique --build-jobs "$threads" \
    --top-module tb_chios_ofdr --Mdir "$build/obj" -o bench \
    -f "$files" \
    "$sram"/RM_IHPSG13_*_c2_bm_bist.v "$sram"/*_core_behavioral_bm_bist*.v \
    tb/models/sg13g2_slgcp_1.v \
    tb/stimulus_player.sv tb/dma_sink.sv tb/axi_lite_master.sv tb/tb_chios_ofdr.sv $checks \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# run
failed=0
total_start=$(date +%s.%N)
total_cpu=0
for index in "${!runs[@]}"; do
  args=${runs[$index]}
  log=$build/run$index.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" +verilator+seed+1 $args +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total_cpu=$(awk -v a="$total_cpu" -v b="${cpu:-0}" 'BEGIN { print a + b }')
  verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$code" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning.*readmem' "$log"; then
    result=FAIL
    failed=$((failed + 1))
  else
    result=PASS
  fi
  printf '%-60s %s  %6.1f s wall  %6.1f s cpu\n' "$args" "$result" "$seconds" "${cpu:-0}"
  if [ "$result" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
printf 'runs: %d, failed: %d, total %.1f s wall, %.1f s cpu\n' "${#runs[@]}" "$failed" "$total" "$total_cpu"
[ "$failed" -eq 0 ]
