#!/usr/bin/env bash
# Bad inputs of the derivative's own checks
set -u

source=${1:-build/single/src}
scratch=${2:-build/single_units_bad}
units=$(cd "$(dirname "$0")" && pwd)
failed=0

# Copy the derived sources and apply the sed expressions that follow the file to it
bad_copy() {
    local name=$1 file=$2
    shift 2
    local expression
    local arguments=()
    for expression in "$@"; do
        arguments+=(-e "$expression")
    done
    rm -rf "${scratch:?}/$name"
    mkdir -p "$scratch/$name"
    cp -a "$source/." "$scratch/$name/src"
    sed "${arguments[@]}" "$source/$file" > "$scratch/$name/src/$file"
    if cmp -s "$source/$file" "$scratch/$name/src/$file"; then
        echo "bad input $name: nothing changed in $file"
        failed=1
        return 1
    fi
    echo "bad input $name: $file changed"
}

# Pass a bad input only when its log shows every failure expected of it
expect_failures() {
    local name=$1 log=$2
    shift 2
    local pattern
    for pattern in "$@"; do
        if ! grep -m 1 -E -- "$pattern" "$log"; then
            echo "bad input $name: no failure matching '$pattern', see $log"
            failed=1
        fi
    done
}

# Run the result control unit bench on a bad copy, which must fail
unit_bad() {
    local name=$1
    shift
    local log=$scratch/$name/unit.log
    if SOURCE_DIR=$scratch/$name/src BUILD_DIR=$scratch/$name/build sh "$units/result_control/run.sh" \
        > "$log" 2>&1; then
        echo "bad input $name: the unit bench passed"
        failed=1
        return
    fi
    expect_failures "$name" "$log" "$@"
}

# Run one bench run on a bad copy, which must fail
bench_bad() {
    local name=$1 run=$2
    shift 2
    local log=$scratch/$name/bench.log
    python3 - "$scratch/$name/src/design.json" "$run" <<'PYTHON'
import json
import sys

path, run = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["bench"]["plusargs"] = [run]
json.dump(design, open(path, "w"), indent=2)
PYTHON
    if (cd "$scratch/$name/src" && BENCH_BUILD=../bench bash tests/run_bench_single.sh) > "$log" 2>&1; then
        echo "bad input $name: the bench run $run passed"
        failed=1
        return
    fi
    expect_failures "$name" "$scratch/$name/bench/run0.log" "$@"
}

mkdir -p "$scratch"

# Wrap note never set, so frame 4,096 is judged by its 12-bit number 0
bad_copy wrap_never rtl/fft/fft_result_control.v "s/numbers_wrapped <= 1'b1;/numbers_wrapped <= 1'b0;/" \
    && unit_bad wrap_never \
    'FAIL: sweep [0-9]+ \(1050000 strobes, skip 0, limit 4095\): 2049 frames delivered, 2048 expected' \
    'FAIL: sweep [0-9]+ \(1050000 strobes, skip 4094, limit 0\): 1 frames delivered, 2 expected'

# Frame 4,094 taken as past any skip, as if the block that sets the note were judged after it
bad_copy wrap_own_block rtl/fft/fft_result_control.v \
    "s/past_skip = numbers_wrapped | /past_skip = numbers_wrapped | (fold_frame == 12'd4094) | /" \
    && unit_bad wrap_own_block \
    'FAIL: sweep [0-9]+ \(1049599 strobes, skip 4095, limit 0\): 1 frames delivered, 0 expected'

# Engine A read in every cycle without a write, and asked for a word in every cycle, which doubles the pace
bad_copy read_every_cycle rtl/fft/fft_result_control.v \
    "s/read_now = word_request & ~write_cycle & /read_now = word_request \& ~write_attempt \& /" \
    "s/assign result_address = write_cycle ? /assign result_address = write_attempt ? /" \
    && sed -i -e 's/assign request_a_next = !parity && /assign request_a_next = /' \
        "$scratch/read_every_cycle/src/rtl/readout/readout.v" \
    && bench_bad read_every_cycle +test=sustained \
    'dma: [0-9]+ beats in [0-9]+ cycles with dma_ready high, [0-9]+ above one every second cycle, 1 allowed'

# Readout queue of 16 beats with 16 credits, which holds back about twice the beats
bad_copy deep_queue rtl/readout/readout.v \
    "s/localparam \[3:0\] CREDITS = 4'd8;/localparam [4:0] CREDITS = 5'd16;/" \
    "s/reg  \[3:0\]  committed;/reg  [4:0]  committed;/" \
    "s/reg  \[76:0\] queue \[0:7\];/reg  [76:0] queue [0:15];/" \
    "s/reg  \[2:0\]  \(write\|read\)_pointer;/reg  [3:0]  \1_pointer;/" \
    "s/reg  \[3:0\]  queue_count;/reg  [4:0]  queue_count;/" \
    "s/queue\[write_pointer + 3'd1\]/queue[write_pointer + 4'd1]/" \
    && bench_bad deep_queue +test=backpressure \
    'backpressure: 1[0-9] beats queued behind the port with dma_ready low, 8 allowed' \
    'backpressure: 1[0-9] beats held back with dma_ready low' \
    'dma: [0-9]+ beats in [0-9]+ cycles with dma_ready high, [0-9]+ above one every second cycle, 10 allowed'

# Nine credits, with room for them in the queue, so one beat too many waits behind the port
bad_copy nine_credits rtl/readout/readout.v \
    "s/localparam \[3:0\] CREDITS = 4'd8;/localparam [3:0] CREDITS = 4'd9;/" \
    "s/reg  \[76:0\] queue \[0:7\];/reg  [76:0] queue [0:15];/" \
    "s/reg  \[2:0\]  \(write\|read\)_pointer;/reg  [3:0]  \1_pointer;/" \
    "s/queue\[write_pointer + 3'd1\]/queue[write_pointer + 4'd1]/" \
    && bench_bad nine_credits +test=backpressure \
    'backpressure: 9 beats queued behind the port with dma_ready low, 8 allowed' \
    'backpressure: 10 beats held back with dma_ready low, 9 queued and 1 on the port'

if [ "$failed" -eq 0 ]; then
    echo "bad inputs: every check failed its bad input, as it must"
else
    echo "bad inputs: FAIL"
fi
[ "$failed" -eq 0 ]
