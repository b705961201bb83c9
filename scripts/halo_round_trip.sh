#!/usr/bin/env bash
# usage: halo_round_trip.sh OUT_DIR [BENCH_LOG]
# Without a log, the top bench runs its workload with the round-trip monitor bound into gfi_top.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
budget=11

fail() {
    echo "halo_round_trip: FAIL: $*"
    exit 1
}

[ $# -ge 1 ] || fail "usage: halo_round_trip.sh OUT_DIR [BENCH_LOG]"
out=$1
mkdir -p "$out"
out=$(cd "$out" && pwd)
log=${2:-}

if [ -z "$log" ]; then
    command -v verilator > /dev/null || fail "verilator not found"
    log=$out/gfi_top_tb.log
    cd "$root"
    rm -rf "$out/obj"
    verilator --binary --timing -j "${CHECK_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
        --top-module gfi_top_tb -Itb --Mdir "$out/obj" -o gfi_top_tb tb/gfi_top_tb.sv \
        scripts/halo_round_trip_monitor.sv scripts/icg_model.v sim/fakeram_256x128.v sim/fakeram7_64x256.v \
        rtl/*.v > "$out/compile.log" 2>&1 ||
        { tail -n 20 "$out/compile.log"; fail "top bench does not build (log $out/compile.log)"; }
    "$out/obj/gfi_top_tb" +test=workload > "$log" 2>&1 || true
fi
[ -f "$log" ] || fail "$log not found"

grep -q "^BENCH PASS" "$log" || fail "the bench run did not pass, so its halo traffic proves nothing ($log)"
line=$(grep "^halo round trip:" "$log") || fail "no halo round-trip line in $log"
grep "^halo stages" "$log" || true
echo "$line"
quiet=$(echo "$line" | sed -n 's/.*, \([0-9]*\) without contention,.*/\1/p')
worst=$(echo "$line" | sed -n 's/.* to \([0-9]*\) without contention.*/\1/p')
[ -n "$quiet" ] && [ "$quiet" -gt 0 ] && [ -n "$worst" ] || fail "no halo request without contention in $log"
[ "$worst" -le $budget ] || fail "word 1 reached the client in cycle $worst without contention, budget $budget"
echo "halo_round_trip: passed, word 1 at the client by cycle $worst of $budget"
