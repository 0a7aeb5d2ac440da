#!/usr/bin/env bash
# Release 1.4.1 mutants against the top-level bench
set -u
cd "$(dirname "$0")/.."

source=${1:?the Release 1.4.1 copy}
work=${2:?a work folder}
patches=${3:-tests/cases/release_1_4_1}
jobs=${JOBS:-4}
mkdir -p "$work"

# Build and run the bench on one mutant, in a copy of its own
run_mutant() {
    local patch=$1 name
    name=$(basename "$patch" .patch)
    rm -rf "$work/$name" && mkdir -p "$work/$name"
    cp -a "$source/." "$work/$name/src/"
    if ! patch -p1 -s -d "$work/$name/src" < "$patch"; then
        echo "mutant $name: the patch does not apply"
        return
    fi
    (cd "$work/$name/src" && BENCH_BUILD=../bench bash tests/run_bench.sh) > "$work/$name/bench.log" 2>&1
    local failing
    failing=$(grep -E '^\+test=.* FAIL ' "$work/$name/bench.log" | awk '{print $1}' | tr '\n' ' ')
    if grep -q '^runs: ' "$work/$name/bench.log" && [ -n "$failing" ]; then
        echo "mutant $name: caught by $failing"
    elif grep -q '^runs: ' "$work/$name/bench.log"; then
        echo "mutant $name: SURVIVED every run"
    else
        echo "mutant $name: the bench did not run, see $work/$name/bench.log"
    fi
}

# Run the mutants side by side
export -f run_mutant
export source work
ls "$patches"/*.patch | xargs -P "$jobs" -I{} bash -c 'run_mutant {}' > "$work/summary.txt"
sort "$work/summary.txt"
total=$(ls "$patches"/*.patch | wc -l)
caught=$(grep -c ': caught by ' "$work/summary.txt")
echo "mutants: $caught of $total caught"
[ "$caught" -eq "$total" ]
