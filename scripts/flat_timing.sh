#!/usr/bin/env bash
# usage: flat_timing.sh OUT_DIR TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF
# A SPEF given as "none" is left out, and the figures are then marked as estimates.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "flat_timing: FAIL: $*"
    exit 1
}

[ $# -eq 5 ] || fail "usage: flat_timing.sh OUT_DIR TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF"
out=$1
command -v sta > /dev/null || fail "sta not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$2" "$4"; do
    [ -f "$file" ] || fail "$file not found"
done
for file in "$3" "$5"; do
    [ "$file" = none ] || [ -f "$file" ] || fail "$file not found"
done
export FLAT_TOP_NETLIST=$2 FLAT_PARTITION_NETLIST=$4 FLAT_PARTITIONS=8
[ "$3" = none ] || export FLAT_TOP_SPEF=$3
[ "$5" = none ] || export FLAT_PARTITION_SPEF=$5
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# one session for each corner and mode, two at a time
run() {
    local corner=$1 mode=$2 code=0
    local libs=()
    for flavour in LVT SLVT RVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_${code_of[$corner]}_nldm_2*.lib* 2> /dev/null | sort | head -n 1)
            [ -n "$found" ] || { echo "flat_timing: FAIL: no $group $flavour Liberty for the $corner corner"; return 1; }
            libs+=("$found")
        done
    done
    libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_64x256.lib")
    mkdir -p "$out/${corner}_$mode"
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out/${corner}_$mode FLAT_SDC=$root/constraints/gfi_top_$mode.sdc \
        FLAT_LIBS="${libs[*]}" sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$out/${corner}_$mode.log" 2>&1 ||
        code=$?
    grep "^flat_timing:" "$out/${corner}_$mode.log" || true
    return $code
}
declare -A code_of=([slow]=SS [fast]=FF)
runs=${FLAT_RUNS:-slow_func slow_shift fast_func fast_shift}
rm -rf "$out"
mkdir -p "$out"
failed=0
set -- $runs
while [ $# -gt 0 ]; do
    run ${1%_*} ${1#*_} & first=$!
    second=
    if [ $# -gt 1 ]; then
        run ${2%_*} ${2#*_} & second=$!
    fi
    wait $first || failed=1
    [ -z "$second" ] || wait $second || failed=1
    shift $(( $# > 1 ? 2 : 1 ))
done
[ $failed -eq 0 ] || fail "a session did not finish (logs $out/*.log)"

# table and judgement
echo "corner mode   setup WNS (ns)  setup TNS (ns)  hold worst (ns)"
violations=0
for pair in $runs; do
    [ -f "$out/$pair/summary.txt" ] || fail "no summary for $pair"
    read -r corner mode wns tns hold copies < "$out/$pair/summary.txt"
    printf "%-6s %-6s %14.3f  %14.3f  %15.3f\n" $corner $mode "$wns" "$tns" "$hold"
    if awk "BEGIN { exit !($wns < 0 || $hold < 0) }"; then
        violations=$((violations + 1))
    fi
done
for pair in $runs; do
    for side in setup hold; do
        echo "worst $side paths across a partition edge, ${pair/_/ }:"
        grep "^$side " "$out/$pair/crossing_paths.txt" | sort -g -k2 | head -n 5 | cut -d" " -f2- | sed 's/^/  /'
    done
done
[ -n "${FLAT_TOP_SPEF:-}" ] && [ -n "${FLAT_PARTITION_SPEF:-}" ] || echo "flat_timing: parasitics estimated or left out, so these figures are estimates"
[ $violations -eq 0 ] || fail "$violations corner and mode pairs miss setup or hold"
echo "flat_timing: passed"
