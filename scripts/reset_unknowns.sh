#!/usr/bin/env bash
# usage: reset_unknowns.sh LEVEL OUT_DIR [RTL_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "reset_unknowns: FAIL: $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: reset_unknowns.sh LEVEL OUT_DIR [RTL_DIR]"
level=$1
out=$2
rtl=${3:-$root/rtl}
case $level in
    gfi_partition) bench=reset_partition_tb; orders="none" ;;
    gfi_top) bench=reset_top_tb; orders="together core_first fabric_first" ;;
    *) fail "unknown level $level" ;;
esac
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
sources=$(ls "$rtl"/*.v 2> /dev/null) || fail "no RTL in $rtl"
mkdir -p "$out"

iverilog -g2005 -s $bench -o "$out/$bench.vvp" "$root/scripts/$bench.v" "$root/scripts/icg_model.v" \
    "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_64x256.v" $sources > "$out/compile.log" 2>&1 ||
    { tail -n 20 "$out/compile.log"; fail "$bench does not compile (log $out/compile.log)"; }

failed=0
for order in $orders; do
    log=$out/$level-$order.log
    vvp -n "$out/$bench.vvp" +order=$order > "$log" 2>&1 || true
    grep -v "finish called" "$log"
    grep -q "^RESET UNKNOWNS PASS" "$log" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$level has unknown control outputs after reset"
echo "reset_unknowns: $level passed"
