#!/usr/bin/env bash
# the project's test command in CI: function sign-off of both levels, the model's program check, the partition
# bench at two lanes, the line-end spacing check's broken case, the partition through global placement with
# its floorplan check, and the early sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass $1"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "ci: FAIL $1 (log $out/$1.log)"
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    record "$name" $?
}

step lock signoff lock

# function checks of both levels and the flow run side by side
signoff run signoff/gfi_partition.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/gfi_partition-function" > "$out/gfi_partition-function.log" 2>&1 &
partition_function=$!
signoff run signoff/gfi_top.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$out/gfi_top-function" > "$out/gfi_top-function.log" 2>&1 &
top_function=$!

step model-program "${PYTHON:-python3}" model/check_pipeline.py --program-only
# the partition bench at two lanes, and its failure on a matrix element that takes the wrong lane's accumulator
step partition-bench-lanes make --no-print-directory bench_lanes
step partition-bench-lanes-bad make --no-print-directory bench_lanes-bad
# the line-end spacing check of M4 to M7 on its broken case
step drc-line-ends-bad make --no-print-directory drc_line_ends-bad
# Global placement repeats exactly only at one thread count; eight is the count of the layout runs.
step partition-place make --no-print-directory ci-place NUM_CORES=8
step partition-floorplan-bad make --no-print-directory check-floorplan-bad
step partition-early signoff run signoff/gfi_partition.toml --early build/gfi_partition/base/results/3_3_place_gp.odb \
    --out "$out/gfi_partition-early"
step top-synth make --no-print-directory gfi_top-ci-synth NUM_CORES=6
step top-early signoff run signoff/gfi_top.toml --early build/gfi_top/base/results/1_synth.v \
    -D partition_views=build/gfi_partition/base/early_views --out "$out/gfi_top-early"

wait $partition_function
record gfi_partition-function $?
wait $top_function
record gfi_top-function $?

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
tail -n 3 "$out"/gfi_*-function.log "$out"/*-early.log
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
