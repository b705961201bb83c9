#!/usr/bin/env bash
# The partition bench at two lanes: every run of the partition's bench list (designs/gfi_partition.json) with
# the design built at LANES = 2. The sign-off's bench and mutant checks build the design as it stands
# (LANES = 1), where the second lane's logic is switched off, so this run is the only test of that logic.
#
# usage: bench_lanes.sh OUT [RTL_DIR]
#   OUT      work folder (emptied)
#   RTL_DIR  the RTL to build (default rtl/); the bad case passes a copy with one line changed
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: bench_lanes.sh OUT [RTL_DIR]}
rtl=${2:-$root/rtl}
lanes=2

CHECK_LABEL="BENCH LANES"
# shellcheck source=check_common.sh
source "$root/scripts/check_common.sh"
need_tools verilator python3
[ -d "$rtl" ] || fail "no RTL folder $rtl"
fresh_folder "$out"
cd "$root"

# The bench instantiates the design with its default parameters, as the sign-off requires; this run gives the
# instance its lane count in a copy of the bench. The copy must differ from the bench in that one line.
bench=tb/gfi_partition_tb.sv
count=$(grep -c '^  gfi_partition dut ($' "$bench")
[ "$count" = 1 ] || fail "expected one line '  gfi_partition dut (' in $bench, found $count"
sed "s/^  gfi_partition dut (\$/  gfi_partition #(.LANES($lanes)) dut (/" "$bench" > "$out/gfi_partition_tb.sv"
[ "$(diff "$bench" "$out/gfi_partition_tb.sv" | grep -c '^[<>]')" = 2 ] || fail "the bench copy differs in more than the instance line"

verilator --binary --timing -j "${CHECK_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style +define+GFI_LANES=$lanes \
    --top-module gfi_partition_tb -Itb --Mdir "$out/obj" -o gfi_partition_tb "$out/gfi_partition_tb.sv" \
    scripts/icg_model.v sim/fakeram_256x128.v sim/fakeram7_64x256.v "$rtl"/*.v > "$out/compile.log" 2>&1 ||
    { tail -n 20 "$out/compile.log"; fail "the bench does not build at LANES = $lanes (log $out/compile.log)"; }

# the run list and the clock period of the sign-off's bench
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open("designs/gfi_partition.json"))
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
print("+period_ns=%s" % design["clocks"][0]["period_ns"], file=sys.stderr)
' 2> "$out/period") || fail "cannot read the bench runs from designs/gfi_partition.json"
period=$(cat "$out/period")
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in designs/gfi_partition.json"
[[ "$period" == +period_ns=* ]] || fail "no clock period in designs/gfi_partition.json"

failed=0
n=0
for plusargs in "${runs[@]}"; do
    n=$((n + 1))
    log="$out/run$n.log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/gfi_partition_tb" $plusargs "$period" > "$log" 2>&1
    rc=$?
    if [ $rc -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error\|\$error' "$log"; then
        echo "pass: $plusargs ($(grep '^FIGURE link_cycles' "$log" || echo no cycle figure))"
    else
        echo "FAIL: $plusargs (exit $rc): $(grep -m1 'BENCH FAIL\|%Error' "$log" || tail -n 1 "$log")"
        failed=$((failed + 1))
    fi
done
grep -h '^FIGURE lanes' "$out"/run*.log | sort -u
[ "$failed" -eq 0 ] || fail "$failed of $n runs failed at LANES = $lanes"
echo "BENCH LANES PASS: $n of $n runs at LANES = $lanes"
