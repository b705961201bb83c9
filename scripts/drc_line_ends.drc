# Spacing along the track at line ends and corners on the routing layers M4 to M7, over the whole layout
# (KLayout DRC).
#
# Each of these layers runs one way (M4 and M6 horizontal, M5 and M7 vertical). The kit gives 40 nm between two
# shapes of the layer along its track (M4.S.2 to M7.S.2 in the flow's deck) and 40 nm between line ends on
# adjacent tracks (M4.S.3 to M7.S.3), which the technology LEF gives the router as an end-to-end spacing of
# 40 nm between line ends within 40 nm of each other across the track. The flow's deck measures the S.2 rules
# with the projection metric, so it reads a gap only where the two facing line ends overlap across the track:
# line ends that meet corner to corner, or lie a few nanometres apart across the track, give no S.2 marker.
# Its S.3 and S.4 rules size the shapes by 48 nm in y, which is across the track on M4 and M6 only, and the
# sign-off counts S.3 to S.5 of these layers as stock, broken by stock blocks, and does not judge them.
#
# This check pairs every two facing line-end-side edges of a layer (edges across its track) within the
# Euclidean reach of the rules and reports
#   Mn.S.2  a pair under 40 nm apart along the track whose shapes lie less than the layer's minimum spacing
#           across the track (S.1) apart, so that they are not wires on separate tracks;
#   Mn.S.3  any other pair of two line ends (edges across the track shorter than the layer's end-of-line width,
#           between two convex corners) less than 40 nm apart across the track and under 40 nm apart
#           (Euclidean), as the router's end-to-end rule reads them.
#
# Layer  GDS   track       width  spacing across the track (S.1)  end-of-line width (technology LEF)
# M4     40/0  horizontal  24 nm  24 nm                           25 nm
# M5     50/0  vertical    24 nm  24 nm                           25 nm
# M6     60/0  horizontal  32 nm  32 nm                           37.5 nm
# M7     70/0  vertical    32 nm  32 nm                           37.5 nm
#
# Variables (klayout -b -r drc_line_ends.drc -rd input=GDS -rd top_cell=NAME -rd report=LYRDB):
#   input     the GDS
#   top_cell  its top cell (optional: the only top cell)
#   report    the marker database to write

raise "drc_line_ends: no input given (-rd input=GDS)" unless $input
raise "drc_line_ends: no report given (-rd report=LYRDB)" unless $report
$top_cell ? source($input, $top_cell) : source($input)
report("Spacing along the track at line ends and corners, M4 to M7", $report)

dbu = source.layout.dbu
nm = lambda { |value| value / 1000.0 / dbu }    # nanometres in database units (not rounded)
along_gap = nm.call(40)     # S.2 along the track, and the end-to-end spacing of S.3
eol_within = nm.call(40)    # reach across the track of the end-to-end rule

# name, GDS layer, vertical track, spacing across the track, end-of-line width
layers = [
  ["M4", 40, false, 24, 25],
  ["M5", 50, true, 24, 25],
  ["M6", 60, false, 32, 37.5],
  ["M7", 70, true, 32, 37.5],
]

# A vertical layer is mirrored at the diagonal (x and y swapped), so that every layer is measured as a
# horizontal one: its line ends are then vertical edges, and the markers are mirrored back.
swap = RBA::Trans::M45

layers.each do |name, gds_layer, vertical, across_nm, eol_nm|
  across = nm.call(across_nm)
  eol_width = nm.call(eol_nm)
  region = input(gds_layer, 0).data.merged
  region = region.transformed(swap) if vertical

  # line ends of the merged shapes: vertical edges shorter than the end-of-line width between two convex
  # corners, by x; a corner is convex when it turns the same way as the hull runs
  line_ends = Hash.new { |hash, key| hash[key] = [] }
  region.each do |polygon|
    points = polygon.each_point_hull.to_a
    count = points.size
    area2 = (0...count).sum { |i| points[i].x * points[(i + 1) % count].y - points[(i + 1) % count].x * points[i].y }
    (0...count).each do |i|
      p0, p1, p2, p3 = (-1..2).map { |k| points[(i + k) % count] }
      next unless p1.x == p2.x && (p2.y - p1.y).abs < eol_width
      turn1 = (p1.x - p0.x) * (p2.y - p1.y) - (p1.y - p0.y) * (p2.x - p1.x)
      turn2 = (p2.x - p1.x) * (p3.y - p2.y) - (p2.y - p1.y) * (p3.x - p2.x)
      line_ends[p1.x] << [p1.y, p2.y].minmax if turn1 * area2 > 0 && turn2 * area2 > 0
    end
  end
  line_end = lambda do |edge|
    low, high = [edge.p1.y, edge.p2.y].minmax
    line_ends[edge.p1.x].any? { |l, h| l <= low && high <= h }
  end

  # facing parallel edges within reach of both rules (edges at 90 degrees are not paired, as in the space
  # check's default)
  reach = Math.sqrt(along_gap ** 2 + [across, eol_within].max ** 2).ceil
  spacing = RBA::EdgePairs::new
  end_to_end = RBA::EdgePairs::new
  region.space_check(reach, false, RBA::Region::Euclidian, nil, nil, nil).each do |pair|
    a = pair.first
    b = pair.second
    next unless a.dx == 0 && b.dx == 0
    dx = (a.p1.x - b.p1.x).abs
    a_low, a_high = [a.p1.y, a.p2.y].minmax
    b_low, b_high = [b.p1.y, b.p2.y].minmax
    dy = [a_low, b_low].max - [a_high, b_high].min    # negative where the edges overlap across the track
    if dx < along_gap && dy < across
      spacing.insert(pair)
    elsif dy < eol_within && Math.sqrt(dx ** 2 + [dy, 0].max ** 2) < along_gap && line_end.call(a) && line_end.call(b)
      end_to_end.insert(pair)
    end
  end
  if vertical
    spacing = spacing.transformed(swap)
    end_to_end = end_to_end.transformed(swap)
  end
  way = vertical ? "vertical" : "horizontal"
  DRC::DRCLayer::new(self, spacing).output("#{name}.S.2",
    "#{name}.S.2 : Min. #{way} spacing between #{name} : 40nm, at line ends and corners (shapes less than #{across_nm}nm apart across the track)")
  DRC::DRCLayer::new(self, end_to_end).output("#{name}.S.3",
    "#{name}.S.3 : Min. #{way} tip-to-tip spacing between two #{name} line ends within 40nm across the track : 40nm (Euclidean)")
end
