# Writes the broken case of the line-end spacing check (scripts/drc_line_ends.drc) as a GDS: pairs of wires on
# M4 to M7 (GDS layers 40, 50, 60 and 70, datatype 0) in rows 2 um apart, each layer in a column of its own.
# Run: klayout -b -r make_case.py -rd out=FILE.gds
#
# M4 (24 nm wide, horizontal; column at x 0): rows 0 to 3 break the 40 nm spacing along the track at line ends
# (M4.S.2), row 4 the 40 nm between line ends on adjacent tracks (M4.S.3); rows 5 to 9 keep both.
# M5 (24 nm, vertical; column at x 10 um), M6 (32 nm, horizontal; column at x 20 um) and M7 (32 nm,
# vertical; column at x 30 um): row 0 breaks S.2 with line ends that meet corner to corner, 20 nm apart along
# the track and touching across it; row 1 breaks S.3 with line ends on adjacent tracks 20 nm apart along the
# track; rows 2 to 4 keep both. Vertical layers are the horizontal rows mirrored at the diagonal.
#
# The check's bad case expects exactly eleven markers: on M4 at x 0.5 um and y 0, 2, 4, 6 and 8 um; on M6 at
# x 20.5 um and y 0 and 2 um; on M5 at y 0.5 um and x 10 and 12 um; on M7 at y 0.5 um and x 30 and 32 um.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_line_ends_bad")

m4_rows = [
    # broken, M4.S.2: tip to tip on one track, 30 nm apart (the flow's deck also reads this one)
    [(0, 0, 500, 24), (530, 0, 1000, 24)],
    # broken, M4.S.2: line ends that meet corner to corner, 20 nm apart in x and touching in y
    [(0, 0, 500, 24), (520, 24, 1000, 48)],
    # broken, M4.S.2: line ends 30 nm apart in x and 6 nm apart in y
    [(0, 0, 500, 24), (530, 30, 1000, 54)],
    # broken, M4.S.2: line ends 30 nm apart in x and 6 nm apart in y, beside a wire on the next track that spans both
    [(0, 0, 500, 24), (530, 30, 1000, 54), (0, 78, 1000, 102)],
    # broken, M4.S.3: line ends on adjacent tracks (24 nm apart in y), 20 nm apart in x
    [(0, 0, 500, 24), (520, 48, 1000, 72)],
    # legal: tip to tip on one track, 40 nm apart
    [(0, 0, 500, 24), (540, 0, 1000, 24)],
    # legal: parallel wires on adjacent tracks
    [(0, 0, 1000, 24), (0, 48, 1000, 72)],
    # legal: a line end 40 nm from a wire that overlaps it in y by 12 nm
    [(0, 0, 500, 24), (540, 12, 1000, 36)],
    # legal: line ends on adjacent tracks 32 nm apart in x, 40 nm apart corner to corner
    [(0, 0, 500, 24), (532, 48, 1000, 72)],
    # legal: a line end beside a wire on the next track that runs past it
    [(0, 0, 500, 24), (0, 48, 1000, 72)],
]


def rows_for(width, pitch):
    """Rows of the other layers, drawn horizontal with the layer's width and pitch."""
    return [
        # broken, S.2: line ends that meet corner to corner, 20 nm apart along the track and touching across it
        [(0, 0, 500, width), (520, width, 1000, 2 * width)],
        # broken, S.3: line ends on adjacent tracks, 20 nm apart along the track
        [(0, 0, 500, width), (520, pitch, 1000, pitch + width)],
        # legal: tip to tip on one track, 40 nm apart
        [(0, 0, 500, width), (540, 0, 1000, width)],
        # legal: line ends on adjacent tracks 32 nm apart along the track (at least 40 nm corner to corner)
        [(0, 0, 500, width), (532, pitch, 1000, pitch + width)],
        # legal: parallel wires on adjacent tracks
        [(0, 0, 1000, width), (0, pitch, 1000, pitch + width)],
    ]


# layer, rows, column origin (nm), vertical
columns = [
    (40, m4_rows, 0, False),
    (50, rows_for(24, 48), 10000, True),
    (60, rows_for(32, 64), 20000, False),
    (70, rows_for(32, 64), 30000, True),
]
for gds_layer, rows, origin, vertical in columns:
    shapes = top.shapes(layout.layer(gds_layer, 0))
    for row, wires in enumerate(rows):
        for x1, y1, x2, y2 in wires:
            y1, y2 = y1 + 2000 * row, y2 + 2000 * row
            if vertical:
                x1, y1, x2, y2 = y1, x1, y2, x2
            shapes.insert(db.Box(x1 + origin, y1, x2 + origin, y2))

layout.write(out)
