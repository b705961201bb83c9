#!/usr/bin/env bash
# M4 horizontal spacing at line ends and corners over a whole GDS (scripts/drc_m4_gaps.drc), with its markers
# (rules M4.S.2 and M4.S.3) listed in micrometres. Fails on any marker, and when KLayout or its report is missing or cannot be read.
#
# usage: drc_m4_gaps.sh OUT GDS [TOP_CELL]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: drc_m4_gaps.sh OUT GDS [TOP_CELL]}
gds=${2:?usage: drc_m4_gaps.sh OUT GDS [TOP_CELL]}
top=${3:-}

CHECK_LABEL="M4 GAPS"
# shellcheck source=check_common.sh
source "$root/scripts/check_common.sh"
need_tools klayout python3
[ -f "$gds" ] || fail "no GDS $gds"
fresh_folder "$out"
out=$(cd "$out" && pwd)
report=$out/drc_m4_gaps.lyrdb
args=(-rd "input=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" -rd "report=$report")
[ -n "$top" ] && args+=(-rd "top_cell=$top")
start=$(date +%s)
klayout -b -r "$root/scripts/drc_m4_gaps.drc" "${args[@]}" > "$out/klayout.log" 2>&1 ||
    { tail -n 20 "$out/klayout.log"; fail "KLayout stopped (log $out/klayout.log)"; }
echo "KLayout ran for $(( $(date +%s) - start )) s on $gds"
[ -s "$report" ] || fail "no report $report"

python3 - "$report" <<'PY' || exit 1
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    tree = ElementTree.parse(sys.argv[1])
except ElementTree.ParseError as error:
    print("M4 GAPS FAIL: the report cannot be read: %s" % error)
    sys.exit(1)
root = tree.getroot()
categories = [c.findtext("name") for c in root.iter("category")]
rules = ("M4.S.2", "M4.S.3")
for rule in rules:
    if rule not in categories:
        print("M4 GAPS FAIL: the report has no %s category" % rule)
        sys.exit(1)
markers = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    if category not in rules or len(values) != 1:
        print("M4 GAPS FAIL: unread item %r %r" % (category, values))
        sys.exit(1)
    match = re.fullmatch(r"edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)[|/]\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)",
                         values[0].strip())
    if not match:
        print("M4 GAPS FAIL: unread marker %r" % values[0])
        sys.exit(1)
    x1, y1, x2, y2, x3, y3, x4, y4 = (float(v) for v in match.groups())
    gap = abs(x1 - x3) * 1000
    markers.append((min(x1, x3), min(y1, y2, y3, y4), gap, category))
markers.sort()
for x, y, gap, rule in markers[:50]:
    print("%s: %.0f nm gap at (%.3f, %.3f) um" % (rule, gap, x, y))
if len(markers) > 50:
    print("... %d more" % (len(markers) - 50))
counts = ", ".join("%d of %s" % (sum(1 for m in markers if m[3] == rule), rule) for rule in rules)
if markers:
    print("M4 GAPS FAIL: %d markers at line ends and corners (%s)" % (len(markers), counts))
    sys.exit(1)
print("M4 GAPS PASS: 0 markers at line ends and corners (%s)" % counts)
PY
