#!/usr/bin/env bash
# usage: scan_shift.sh TOP OUT_DIR NETLIST_OR_ODB...
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

[ $# -ge 3 ] || fail "usage: scan_shift.sh TOP OUT_DIR NETLIST_OR_ODB..."
top=$1
out=$2
shift 2
for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
out=$(cd "$out" && pwd)

# netlists, written from a database where one is given
netlists=()
for input in "$@"; do
    [ -f "$input" ] || fail "$input not found"
    case $input in
        *.odb)
            netlist=$out/$(basename "$input" .odb).v
            echo "read_db $input; write_verilog $netlist" > "$out/write_netlist.tcl"
            openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
                fail "netlist not written from $input (log $out/write_netlist.log)"
            netlists+=("$netlist")
            ;;
        *)
            netlists+=("$(cd "$(dirname "$input")" && pwd)/$(basename "$input")")
            ;;
    esac
    echo "scan_shift: $top from $input"
done

# cell models from the kit's Liberty, read in place
libraries=()
for group in SIMPLE AO OA INVBUF SEQ; do
    for flavour in LVT SLVT RVT; do
        found=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
        [ -n "$found" ] || fail "no $group $flavour Liberty in $lib_dir"
        libraries+=("$found")
    done
done
{
    for library in "${libraries[@]}"; do
        echo "read_liberty -ignore_miss_func $library"
    done
    echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "cell models not written (log $out/cells.log)"

python3 "$root/scripts/scan_chains.py" "$top" "$out" "${netlists[@]}"

# Verilator keeps only the logic that reaches the scan outputs, so the shift itself takes well under a second.
# At the top, the partition is built once as its own block and shared by its eight copies; inlined, the copies
# kept Verilator busy for over twenty minutes.
cd "$out"
rm -rf obj
hierarchy=()
if [ "$top" = gfi_top ]; then
    printf '`verilator_config\nhier_block -module "gfi_partition"\n' > blocks.vlt
    hierarchy=(--hierarchical blocks.vlt)
fi
verilator --binary --timing -j "${CHECK_THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH "${hierarchy[@]}" \
    --top-module scan_shift_tb -I"$out" --Mdir obj -o scan_shift "$root/scripts/scan_shift_tb.v" cells.v \
    clock_gates.v physical_cells.v "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_64x256.v" \
    "${netlists[@]}" > compile.log 2>&1 || { tail -n 20 compile.log; fail "bench does not build (log $out/compile.log)"; }
./obj/scan_shift > shift.log 2>&1 || true
grep -v "^- " shift.log
grep -q "^SCAN SHIFT PASS" shift.log || fail "$top chains do not shift (log $out/shift.log)"
echo "scan_shift: $top passed"
