#!/usr/bin/env bash
# Spacing along the track at line ends and corners on M4 to M7 over a whole GDS (scripts/drc_line_ends.drc),
# with its markers (rules S.2 and S.3 of each layer) listed in micrometres. Fails on any marker, and when
# KLayout or its report is missing or cannot be read.
#
# usage: drc_line_ends.sh OUT GDS [TOP_CELL]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: drc_line_ends.sh OUT GDS [TOP_CELL]}
gds=${2:?usage: drc_line_ends.sh OUT GDS [TOP_CELL]}
top=${3:-}

CHECK_LABEL="LINE ENDS"
# shellcheck source=check_common.sh
source "$root/scripts/check_common.sh"
need_tools klayout python3
[ -f "$gds" ] || fail "no GDS $gds"
fresh_folder "$out"
out=$(cd "$out" && pwd)
report=$out/drc_line_ends.lyrdb
args=(-rd "input=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")" -rd "report=$report")
[ -n "$top" ] && args+=(-rd "top_cell=$top")
start=$(date +%s)
klayout -b -r "$root/scripts/drc_line_ends.drc" "${args[@]}" > "$out/klayout.log" 2>&1 ||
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
    print("LINE ENDS FAIL: the report cannot be read: %s" % error)
    sys.exit(1)
root = tree.getroot()
categories = [c.findtext("name") for c in root.iter("category")]
rules = tuple("M%d.S.%d" % (layer, rule) for layer in (4, 5, 6, 7) for rule in (2, 3))
for rule in rules:
    if rule not in categories:
        print("LINE ENDS FAIL: the report has no %s category" % rule)
        sys.exit(1)
markers = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    if category not in rules or len(values) != 1:
        print("LINE ENDS FAIL: unread item %r %r" % (category, values))
        sys.exit(1)
    match = re.fullmatch(r"edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)[|/]\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)",
                         values[0].strip())
    if not match:
        print("LINE ENDS FAIL: unread marker %r" % values[0])
        sys.exit(1)
    x1, y1, x2, y2, x3, y3, x4, y4 = (float(v) for v in match.groups())
    # the facing edges run across the track: vertical on M4 and M6, horizontal on M5 and M7
    if x1 == x2 and x3 == x4:
        gap = abs(x1 - x3) * 1000
    elif y1 == y2 and y3 == y4:
        gap = abs(y1 - y3) * 1000
    else:
        print("LINE ENDS FAIL: marker edges neither both vertical nor both horizontal %r" % values[0])
        sys.exit(1)
    markers.append((min(x1, x3), min(y1, y2, y3, y4), gap, category))
markers.sort()
for x, y, gap, rule in markers[:50]:
    print("%s: %.0f nm gap at (%.3f, %.3f) um" % (rule, gap, x, y))
if len(markers) > 50:
    print("... %d more" % (len(markers) - 50))
counts = ", ".join("%d of %s" % (sum(1 for m in markers if m[3] == rule), rule) for rule in rules)
if markers:
    print("LINE ENDS FAIL: %d markers at line ends and corners (%s)" % (len(markers), counts))
    sys.exit(1)
print("LINE ENDS PASS: 0 markers at line ends and corners (%s)" % counts)
PY
