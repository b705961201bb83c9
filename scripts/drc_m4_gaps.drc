# M4 horizontal spacing at line ends and corners, over the whole layout (KLayout DRC).
#
# The rules are the kit's minimum horizontal spacing between M4 shapes, 40 nm (M4.S.2 in the flow's deck), and
# its 40 nm between line ends on adjacent tracks (M4.S.3), which the technology LEF gives the router as an
# end-to-end spacing of 40 nm between line ends (edges under 25 nm) within 40 nm of each other across the
# track. The flow's deck measures M4.S.2 with the projection metric, so it reads a gap only where the two
# facing edges overlap in y: line ends that meet corner to corner, or lie a few nanometres apart in y, give no
# M4.S.2 marker. Its M4.S.3 and M4.S.4 size the shapes by 48 nm across the track, which merges such ends with
# their neighbours' wires, and the sign-off counts those two rules as stock, broken by stock blocks, and does
# not judge them. This check pairs every two facing vertical M4 edges within the Euclidean reach of the rules
# and reports
#   M4.S.2  a pair under 40 nm apart in x whose shapes lie less than the 24 nm minimum vertical spacing apart
#           in y (so that they are not wires on separate tracks);
#   M4.S.3  any other pair of two line ends (vertical edges under 25 nm between two convex corners) less than
#           40 nm apart in y and under 40 nm apart (Euclidean), as the router's end-to-end rule reads them.
#
# Variables (klayout -b -r drc_m4_gaps.drc -rd input=GDS -rd top_cell=NAME -rd report=LYRDB):
#   input     the GDS
#   top_cell  its top cell (optional: the only top cell)
#   report    the marker database to write
#
# The M4 layer is GDS layer 40, datatype 0, as the platform's layer map streams it.

raise "drc_m4_gaps: no input given (-rd input=GDS)" unless $input
raise "drc_m4_gaps: no report given (-rd report=LYRDB)" unless $report
$top_cell ? source($input, $top_cell) : source($input)
report("M4 horizontal spacing at line ends and corners", $report)

dbu = source.layout.dbu
nm = lambda { |value| (value / 1000.0 / dbu).round }
min_gap = nm.call(40)         # horizontal spacing, and the end-to-end spacing
min_vertical = nm.call(24)    # minimum vertical spacing between M4 shapes
eol_width = nm.call(25)       # a line end is shorter than this
eol_within = nm.call(40)      # reach across the track of the end-to-end rule

m4 = input(40, 0)

# line ends of the merged shapes: vertical edges shorter than eol_width between two convex corners (KLayout
# runs a hull clockwise, so a convex corner turns right), by x
line_ends = Hash.new { |hash, key| hash[key] = [] }
m4.data.each do |polygon|
  points = polygon.each_point_hull.to_a
  count = points.size
  (0...count).each do |i|
    p0, p1, p2, p3 = (-1..2).map { |k| points[(i + k) % count] }
    next unless p1.x == p2.x && (p2.y - p1.y).abs < eol_width
    turn1 = (p1.x - p0.x) * (p2.y - p1.y) - (p1.y - p0.y) * (p2.x - p1.x)
    turn2 = (p2.x - p1.x) * (p3.y - p2.y) - (p2.y - p1.y) * (p3.x - p2.x)
    line_ends[p1.x] << [p1.y, p2.y].minmax if turn1 < 0 && turn2 < 0
  end
end
line_end = lambda do |edge|
  low, high = [edge.p1.y, edge.p2.y].minmax
  line_ends[edge.p1.x].any? { |l, h| l <= low && high <= h }
end

# facing parallel edges within reach of both rules (edges at 90 degrees are not paired, as in the space check's
# default)
reach = Math.sqrt(min_gap ** 2 + min_vertical ** 2).ceil
spacing = RBA::EdgePairs::new
end_to_end = RBA::EdgePairs::new
m4.data.space_check(reach, false, RBA::Region::Euclidian, nil, nil, nil).each do |pair|
  a = pair.first
  b = pair.second
  next unless a.dx == 0 && b.dx == 0
  dx = (a.p1.x - b.p1.x).abs
  a_low, a_high = [a.p1.y, a.p2.y].minmax
  b_low, b_high = [b.p1.y, b.p2.y].minmax
  dy = [a_low, b_low].max - [a_high, b_high].min    # negative where the edges overlap in y
  if dx < min_gap && dy < min_vertical
    spacing.insert(pair)
  elsif dy < eol_within && Math.sqrt(dx ** 2 + [dy, 0].max ** 2) < min_gap && line_end.call(a) && line_end.call(b)
    end_to_end.insert(pair)
  end
end
DRC::DRCLayer::new(self, spacing).output("M4.S.2", "M4.S.2 : Min. horizontal spacing between M4 : 40nm, at line ends and corners (facing edges less than 24nm apart in y)")
DRC::DRCLayer::new(self, end_to_end).output("M4.S.3", "M4.S.3 : Min. horizontal tip-to-tip spacing between two M4 line ends within 40nm across the track : 40nm (Euclidean)")
