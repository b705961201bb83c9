# Writes the broken case of the M4 line-end spacing check (scripts/drc_m4_gaps.drc) as a GDS: pairs of M4
# wires (24 nm wide, GDS layer 40/0) in rows 2 um apart. Run: klayout -b -r make_case.py -rd out=FILE.gds
# Rows 0 to 3 break the 40 nm horizontal spacing at line ends (M4.S.2), row 4 the 40 nm between line ends on
# adjacent tracks (M4.S.3); rows 5 to 9 keep both, and must give no marker. The check's bad case expects
# exactly five markers, at x 0.5 um and y 0, 2, 4, 6 and 8 um.
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_m4_gaps_bad")
m4 = layout.layer(40, 0)


def wire(x1, y1, x2, y2):
    top.shapes(m4).insert(db.Box(x1, y1, x2, y2))


rows = [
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
for row, wires in enumerate(rows):
    for x1, y1, x2, y2 in wires:
        wire(x1, y1 + 2000 * row, x2, y2 + 2000 * row)

layout.write(out)
